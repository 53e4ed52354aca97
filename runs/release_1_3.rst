Release 1.3
===========

Release 1.3 is the layout that a clean checkout of commit f84411d builds, on
the RTL frozen again at 4bee056 for power. It takes the block's
power from 179.2 to 148.7 mW at the typical corner, at the causes that
sign-off's power report named (``power_1_3.rst``), and keeps the margins of
release 1.2. We cloned the commit beside the locked limits into an empty
folder with an empty build folder and ran ``make signoff`` once, with an
empty ``HOME`` and the installed tools only. It built both levels from the
RTL to GDS, ran the project's checks and both whole sign-off runs and wrote
the hand-off views, and ended with exit 0 after 60 min 7 s. The routed DEFs
of both levels are byte for byte those of the main checkout's build of the
same inputs.

Verdicts
--------

::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evreux_csirx: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off, and ``signoff/pending`` is empty.

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.423 / +2.262
     - +0.367 / +1.917
   * - reset recovery, func slow
     - +1.955 (a lane reset; the partition's own reset +4.156)
     - +1.699 (the core reset pin to its synchronizer)
   * - hold, func slow / fast
     - +0.276 / +0.079
     - +0.233 / +0.072
   * - setup, shift slow
     - +18.687
     - +17.172
   * - hold, shift slow / fast
     - +0.303 / +0.094
     - +0.155 / +0.065
   * - static IR drop, VDD / VSS (limit 1.5% a level)
     - 0.074% / 0.040%
     - 0.367% / 0.123%
   * - line and branch coverage
     - 98.2% / 97.0%
     - 98.6% / 97.3%
   * - mutants caught, all and control
     - 86.7% / 90.0%
     - 96.7% / 100%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules (extra rules left out by the configuration)
   * - power, workload run at the typical corner (mW)
     - 31.73
     - 148.69, the partitions included (goal 170.0)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - front-end latency, register collisions, resets from four states and
       from random start states, the elastic buffer (``project-tests``)
     - pass
   * - scan shift through every chain of both placed levels, and the
       partition's shift with each clock gate's test enable tied low in turn
       (``scan-shift``)
     - pass; 17 of 17 faulted netlists fail the shift, as they must
   * - flat timing, both modes and corners, each corner on its own wires
       (``flat-timing``)
     - pass; worst ``core_clk`` setup +0.311 ns slow and hold +0.072 ns
       fast; reset recovery +1.687 ns slow; ``scan_clk`` hold +0.118 ns slow
       and +0.067 ns fast
   * - Gray buses (``gray-bus-report``)
     - 32 pass, worst 0.578 ns and 0.216 ns slow, 0.226 ns and 0.078 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.299 to 3.702 ns, skew 0.404 ns block-wide, the
       top's own sinks 0.360 ns and each partition 0.226 ns (slow), 0.197 ns
       block-wide (fast); byte clocks 0.913 to
       1.036 ns, at most 0.016 ns within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.623, placed 0.730, routed 0.787; die
       6.786 mm2
   * - TopMetal2 spacing (``tm2-spacing``)
     - pass at both levels
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, no miss pending, no dont-use cell, every spare cell in place
       with its inputs tied
   * - routed netlists against the RTL (``equiv-final-port``,
       ``equiv-final-top``)
     - equivalent
   * - delay lines and core registers against release 1.2 (``rtl-proofs``,
       run in CI, not by ``make signoff``)
     - 19 of 19: six delay-line miters and the core-register miter proved
       by k-induction, the covers reached, the four controls refuted
   * - hand-off views (``handoff``)
     - 47 files of f84411d (clean), no fault in the manifest; the integration notes' tables and ``runs/gray_bus_report.rst`` are generated from it (``make handoff-tables``)

The flat timing and clock figures were read on the main checkout's build,
whose DEFs equal the release build's, with ``make flat-timing`` and ``make
clock-targets``.

Release bars
------------

Both levels were run with the release bars on the release build itself,
after ``make signoff``, each into a folder of its own::

    signoff run signoff/csirx_port.toml -j 4 --release --out build/release_bars/csirx_port
    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

    signoff run signoff/evreux_csirx.toml -j 6 --release --out build/release_bars/evreux_csirx
    SIGNOFF PASS evreux_csirx: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 35 min 52 s beside the top's whole run of ``make
signoff``, and the top's 24 min. Both levels pass the release bars. Under
the bars the partition leaves the extra DRC rules out, which its run in
``make signoff`` passes.

The aims of the release
-----------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Result
     - Record
   * - block power at the typical corner <= 170.0 mW (a goal in the top's
       sign-off configuration)
     - 148.69 mW, met (partition 31.73 mW each, the top's own cells
       21.76 mW)
     - ``power_1_3.rst``
   * - delay lines clocked by need, equal to release 1.2 at their ports
     - banks that shift in turn (4, 4, 2 and 2 in stages 3 to 6), 8.21 to
       2.99 mW of flop power a partition; proved for every depth
     - ``rtl_freeze.rst``, ``make rtl-proofs``
   * - core registers gated, equal to release 1.2 at their ports
     - 608 flops behind 45 gates, 4.96 to 1.24 mW; proved
     - ``rtl_freeze.rst``, ``make rtl-proofs``
   * - clock trees sized to their sinks
     - leaf clusters of 80 um in the partition and 120 um at the top; tree
       buffers 906 to 850 in a partition and 1,882 to 1,255 at the top
     - ``power_1_3.rst``
   * - partition sign-off setup >= +0.3 ns
     - +0.423 ns, met
     - this record
   * - flat ``core_clk`` setup >= +0.2 ns at the slow corner's wires
     - +0.311 ns, met
     - this record
   * - hold no lower than release 1.2's floors
     - sign-off partition +0.079 ns (+0.060), top +0.065 ns (+0.039); flat
       +0.072 ns (+0.065), ``scan_clk`` +0.067 ns (+0.026); met
     - this record
   * - reset recovery inside the partitions >= +1.0 ns, flat and sign-off
     - +1.955 ns at the partition's sign-off, +1.687 ns flat (the block's
       worst recovery); met
     - ``port_reset_tree.rst``
   * - block ``core_clk`` skew <= 0.6 ns
     - 0.404 ns, met
     - this record
   * - the top's extra DRC rules, run once outside ``make signoff``
     - on the release 1.2 layout: pass, 109 min, every marker class with
       its cause
     - ``top_extra_drc.rst``

What moved against release 1.2
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Why
   * - partition power, typical corner
     - 38.02 mW
     - 31.73 mW
     - banked delay lines (flops 8.21 to 2.99 mW), their gated branches
   * - top's own power
     - 27.17 mW
     - 21.76 mW
     - core registers gated (4.96 to 1.24 mW), the top's clock network
       8.65 to 7.09 mW with larger leaf clusters
   * - block power
     - 179.24 mW
     - 148.69 mW
     - both of the above
   * - partition setup, sign-off
     - +0.386 ns (its reset)
     - +0.423 ns (an SRAM read)
     - the reset tree; no SRAM lag buffer where it led by under 0.25 ns
   * - partition reset recovery, flat
     - +0.282 ns
     - +4.2 ns or more (the block's worst recovery is the top's, +1.687 ns)
     - the partition's reset tree
   * - top setup, sign-off
     - +0.442 ns
     - +0.367 ns
     - a new top; SRAM clocks on a leaf copy where the nearest leaf with
       room was far
   * - block ``core_clk`` skew, slow
     - 0.505 ns
     - 0.404 ns
     - the partitions' lag aimed for the routed result
   * - partition ``core_clk`` skew, slow
     - 0.169 ns
     - 0.226 ns
     - a new tree with twelve delay-line gates in place of four
   * - partition start utilization
     - 61.9%
     - 62.3%
     - the banks' output multiplexers, turn counters and gates
   * - surviving mutants, partition
     - 9, 13, 28, 99, 109
     - 10, 13, 16, 28, 99, 109
     - a new draw; 10 and 16 fail tests of the project

On the way to this release, builds of it failed and were fixed in the flow
or the RTL before this run: sign-off's RTL check read one array written on
four gated clocks as an unmappable memory (each bank has its own array), the
top's SRAM clocks saw 0.44 ns of slew on leaves 450 um away (a leaf copy
beside the pin), a copied leaf's net had its instance's name (netlist reader),
the partition tree's split refused a lockup latch kept from repair, and the
random-start reset runs found FRAME_STATUS at its start value behind a closed
gate (the gates open through the reset, by a register of their own, and keep
their load conditions).

Releases 1.0, 1.1 and 1.2 stay buildable from their commits b37c606,
8daed9e and 1414ba5.

Not run or open
---------------

- The top's extra DRC rules on this layout (they ran on release 1.2's).
- The partition's start utilization of 62.3%, read as the specification's
  62% to the whole percent.
- Each partition's skew (0.226 ns) over its 0.2 ns share of the block's
  budget.
- Seven mutants survive sign-off's testbench; 10 and 16 fail tests of the
  project, four are proved or argued as before, 28 is open
  (``mutant_survivors.rst``).
- CI (``.ci/run``) was run once on a clean clone of the record commit
  8cd8ab5, not of f84411d itself: 26 of 26 steps passed in 15 min 46 s
  (``ci_time.rst``).
