Release 1.4
===========

Release 1.4 is release 1.3 with the error interrupt changed in metal only:
IRQ_STATUS bits [7:4] take ERROR_FLAGS bits [11:1], so a corrected header no
longer raises ``irq``. It is the layout that a clean checkout of commit
1f74fa7 builds. We cloned the commit beside the locked limits into an empty
folder with an empty build folder and ran ``make signoff`` once, with an
empty ``HOME`` and the installed tools only. It built both levels from the
RTL to GDS as release 1.3 does, applied the patches in ``eco/`` to copies of
the RTL and testbench, ran the ECO on the routed top, ran the project's checks
on the ECO's top, the whole sign-off runs of the partition and of the ECO's
configuration and wrote the hand-off views of the ECO's top, and ended with
exit 0 after 75 min 49 s.

The routed DEFs are those of release 1.3 byte for byte, partition
``434bb735669778b1`` and top ``10d93f60fbc15dcb`` (sha256 prefixes), so
``make`` still rebuilds release 1.3's databases. The ECO's DEF
(``88f5101d670f6639``) equals the main checkout's. The GDS files differ from
earlier builds only in their dates: the ECO's top of the release build and of
the main build have the same shapes on every layer of every cell
(``flow/scripts/mask_changes.py``, ``0 of 40 layers differ``).

Verdicts
--------

::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evreux_csirx_eco: 32 passed; not applicable: rebuilt, faults

Both levels are signed off, the top in the ECO's configuration
(``signoff/evreux_csirx_eco.toml``), which includes the top's locked limits
and the top's settings and adds the frozen check and its goals. Its frozen
check passes 12 of 12 items, and its goals 8 of 8: ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 8
(at most 8), power 148.69 mW (at most 170.0). ``signoff/pending`` is empty.

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top (ECO)
   * - setup, func slow / fast
     - +0.423 / +2.262
     - +0.367 / +1.917
   * - reset recovery, func slow
     - +1.955 (a lane reset)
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
   * - gate-level runs of the testbench
     - pass
     - pass, 24 of 24, with the patched testbench on the ECO's netlist
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules (extra rules left out by the configuration, run
       apart in ``top_extra_drc.rst``)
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
       from random start states, the elastic buffer, the FFT datapath after
       mid-chirp resets against the frozen RTL (``project-tests``)
     - pass; mutant 28 fails the FFT reset test, as it must
   * - four-state reset simulation of the patched RTL, and the scan shift
       through every chain of the ECO's routed top (``eco-tests``)
     - pass; 24,517 samples, 0 unknown; 8 chains, 0 mismatches
   * - scan shift through every chain of both placed levels, and the
       partition's shift with each clock gate's test enable tied low in turn
       (``scan-shift``)
     - pass; 17 of 17 faulted netlists fail the shift, as they must
   * - flat timing of the ECO's top, both modes and corners, each corner on
       its own wires (``flat-timing``)
     - pass; worst ``core_clk`` setup +0.311 ns slow and hold +0.072 ns
       fast; reset recovery +1.686 ns slow; ``scan_clk`` hold +0.118 ns slow
       and +0.067 ns fast
   * - Gray buses (``gray-bus-report``)
     - 32 pass, worst 0.578 ns and 0.216 ns slow, 0.226 ns and 0.078 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.299 to 3.702 ns, skew 0.404 ns block-wide, the
       top's own sinks 0.360 ns and each partition 0.226 ns (slow), 0.197 ns
       block-wide (fast); byte clocks 0.913 to 1.036 ns, at most 0.016 ns
       within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.623, placed 0.730, routed 0.787; die
       6.786 mm2
   * - TopMetal2 spacing (``tm2-spacing``)
     - pass at both levels
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, no miss pending; at the top 260 of 260 spare cells, 0 taken by
       the ECO, and 0 router violations in the ECO's report
   * - routed netlists against their RTL (``equiv-final-port``,
       ``equiv-final-top``, the latter the ECO's netlist against the patched
       RTL)
     - equivalent
   * - power tables (``power-table``)
     - the top's own cells 21.76 mW, partitions 31.73 mW each, as in
       release 1.3
   * - hand-off views (``handoff``)
     - 47 files of 1f74fa7 (clean), no fault in the manifest, the top's from
       the ECO's layout; the integration notes' tables and
       ``runs/gray_bus_report.rst`` are generated from it (``make
       handoff-tables``)
   * - register files against release 1.3, and the delay lines and core
       registers against release 1.2 (``rtl-proofs``, run in CI, not by
       ``make signoff``)
     - 22 of 22 (the run of ``runs/eco_1_4.rst``; CI runs it on every landing)

Release bars
------------

Both levels were run with the release bars on the release build itself,
after ``make signoff``, each into a folder of its own and side by side::

    signoff run signoff/csirx_port.toml -j 4 --release --out build/release_bars/csirx_port
    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

    signoff run signoff/evreux_csirx_eco.toml -j 6 --release --out build/release_bars/evreux_csirx_eco
    SIGNOFF PASS evreux_csirx_eco: 32 passed; not applicable: rebuilt, faults

The partition's run took 37 min 38 s and the top's 32 min 36 s. Both levels
pass the release bars, the ECO's frozen check and goals among them. Under the
bars the partition leaves the extra DRC rules out, which its run in ``make
signoff`` passes.

The aims of the release
-----------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Result
     - Record
   * - IRQ_STATUS bits [7:4] take ERROR_FLAGS bits [11:1]
     - the patched testbench passes on the ECO's netlist (sign-off's
       gate-level runs) and fails on release 1.3's; the patched RTL proved
       equal to release 1.3's but for the new rule; the ECO's netlist proved
       equal to the patched RTL
     - ``eco_1_4.rst``
   * - a metal-only change with no cell added, removed, moved or resized
     - 0 of each, 8 nets rerouted, frozen 12 of 12; seven masks change
       (Metal1 to Metal4, Via1 to Via3)
     - ``eco_1_4.rst``
   * - top sign-off setup >= +0.3 ns
     - +0.367 ns, met
     - this record
   * - hold no lower than release 1.3's floors (sign-off top +0.065 ns,
       flat +0.072 ns, ``scan_clk`` +0.067 ns)
     - +0.065, +0.072 and +0.067 ns, met
     - this record
   * - block power at the typical corner <= 170.0 mW
     - 148.69 mW, met
     - this record
   * - mutant survivor 28 gets its test
     - ``tests/fft_reset.sh`` fails on it and passes on the RTL
     - ``mutant_survivors.rst``
   * - the top's extra DRC rules on the release 1.4 top, outside ``make
       signoff``
     - pass, 129 min, every marker class with its cause
     - ``top_extra_drc.rst``

What moved against release 1.3
------------------------------

Nothing of the partition moved, and the top's sign-off figures are those of
release 1.3 to the picosecond (setup +0.367 ns, hold +0.065 ns, recovery
+1.699 ns, IR 0.367%, 148.69 mW). The ECO moved only these:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - Why
   * - error flag bit 0 to ``irq``
     - +3.153 ns (port 0, slow)
     - no path
     - the new rule
   * - flat reset recovery, slow
     - +1.687 ns
     - +1.686 ns
     - coupling of the rerouted nets
   * - ``phy_out`` setup, func fast (integration notes, Port budgets)
     - +2.641 ns
     - +2.591 ns
     - the same path and arrival (2.304 ns); the budget's reference register,
       picked among registers of equal arrival (8.040 ns), is now in
       ``u_port1`` in place of ``u_port0``, which gives 0.050 ns less
       common-path credit. A change of a picosecond in the arrivals from the
       rerouted nets' coupling decides such a tie.
   * - ``scan_out`` hold, shift slow
     - +0.857 ns
     - +0.824 ns
     - the same kind: the reference register among those of equal arrival
       (3.813 ns) is now ``u_bank_set1.data1_q[55]`` in place of a counter
       of ``u_port_status1``, with 0.033 ns less common-path credit
   * - surviving mutants, partition
     - 10, 13, 16, 28, 99, 109
     - the same draw; 28 now fails a project test
     - ``tests/fft_reset.sh``

On the way to this release, ECO runs failed and were fixed in the script
before this run (``eco_1_4.rst``): a layer range set for the ECO's global
route also set the detailed router's top layer, and the nearest ties of two
ports took a Metal5 jog.

Releases 1.0 to 1.3 stay buildable from their commits b37c606, 8daed9e,
1414ba5 and f84411d. Release 1.3's top is still signed off in its own
configuration, ``signoff/evreux_csirx.toml``, from its commit.

Not run or open
---------------

- The top's extra DRC rules ran on the main build's ECO GDS, whose shapes
  equal the release build's, not on the release build's file itself.
- ``make rtl-proofs`` is not a step of ``make signoff``; its figures come from
  the run of ``eco_1_4.rst``.
- The partition's start utilization of 62.3%, read as the specification's
  62% to the whole percent, and each partition's skew (0.226 ns) over its
  0.2 ns share of the block's budget, as in release 1.3.
- Seven mutants survive sign-off's testbench; 10, 16 and 28 fail tests of
  the project, four are proved or argued as before
  (``mutant_survivors.rst``).
- CI (``.ci/run``) ran on a clean clone of the record commit 2d62bfb, not of
  1f74fa7 itself: 29 of 29 steps passed in 23 min 17 s (``ci_time.rst``).
