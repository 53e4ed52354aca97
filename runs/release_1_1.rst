Release 1.1
===========

Release 1.1 is the layout that a clean checkout of commit 8daed9e builds. The
RTL is that of e791c3c, as in release 1.0. We cloned the commit into an empty
folder with an empty build folder and ran ``make signoff`` once, with an empty
``HOME`` and the installed tools only. It built both levels from the RTL to
GDS, ran the project's checks and both whole sign-off runs, wrote the hand-off
views, and ended with exit 0 after 60 min 23 s. The routed DEFs of both levels
are byte for byte those of the main checkout's build of the same inputs, on
which the top's extra DRC rules were run (``runs/top_extra_drc.rst``).

The clone stood beside the locked limits, so the lock check ran and passed at
both levels. A checkout without them reports that check as not applicable and
one check fewer as passed, as CI does.

Verdicts
--------

::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN evreux_csirx (not signed off): 30 passed; open: placement; not applicable: frozen, rebuilt, faults

The top's one open item is ``placement:legal``, where OpenROAD's
``check_placement`` stops on the top's rows (``vector::_M_range_check``, 321
>= 105), listed in ``signoff/pending`` as a fault of the command
(``runs/top_placement_legal.rst``). The block is therefore not signed off.

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.074 / +2.189
     - +0.146 / +1.771
   * - recovery, func slow
     - +1.286
     - +0.061
   * - hold, func slow / fast
     - +0.175 / +0.047
     - +0.271 / +0.069
   * - setup, shift slow
     - +18.808
     - +17.264
   * - hold, shift slow / fast
     - +0.279 / +0.085
     - +0.156 / +0.061
   * - static IR drop, VDD / VSS (limit 1.5% a level)
     - 0.089% / 0.063%
     - 0.377% / 0.202%
   * - line and branch coverage
     - 98.2% / 97.0%
     - 98.6% / 97.3%
   * - mutants caught, all and control
     - 90.0% / 90.0%
     - 96.7% / 100%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules (extra rules: ``runs/top_extra_drc.rst``)
   * - power, workload run at the typical corner (mW)
     - 39.6
     - 186.1, the partitions included

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - front-end latency, register collisions, resets from four states and
       from random start states (``project-tests``)
     - pass
   * - scan shift through every chain of both placed levels (``scan-shift``)
     - pass
   * - flat timing, both modes and corners, each corner on its own wires
       (``flat-timing``)
     - pass; worst ``core_clk`` setup +0.007 ns slow (chirp buffer 1's write
       data, review finding D1), core reset recovery +0.002 ns slow,
       ``core_clk`` hold +0.054 ns fast; ``scan_clk`` hold +0.126 ns slow and
       +0.053 ns fast
   * - Gray buses (``gray-bus-report``)
     - 32 pass, worst 0.479 ns and 0.100 ns slow, 0.195 ns and 0.039 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.379 to 4.006 ns, skew 0.627 ns block-wide and
       0.150 ns in each partition (slow), 0.313 ns and 0.128 ns (fast); byte
       clocks 0.955 to 1.168 ns, at most 0.025 ns within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.619, placed 0.712, routed 0.781; die
       6.786 mm2
   * - TopMetal2 spacing (``tm2-spacing``)
     - pass at both levels
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, no miss pending, no dont-use cell at either level
   * - routed netlists against the RTL (``equiv-final-port``,
       ``equiv-final-top``)
     - equivalent
   * - hand-off views (``handoff``)
     - 47 files, no fault in the manifest; every corner's views on that
       corner's wires; Gray buses on the hand-off's corner SPEFs as above
       (``runs/gray_bus_report.rst``)

The block's ``core_clk`` skew of 0.627 ns leaves 0.073 ns of the
specification's 0.7 ns. Its earliest sinks are the two stages of the core reset
synchronizer, which the top clocks ahead of the rest for the reset's recovery.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and the partition to GDS, with its views
     - 1.5 min
   * - the top to GDS
     - 9 min
   * - project checks, scan shift, layout reports, routed-layout checks and
       equivalence
     - 3 min
   * - partition sign-off run (``-j 6``)
     - 21 min
   * - top sign-off run (``-j 6``)
     - 22 min
   * - hand-off views
     - 2.5 min
   * - whole ``make signoff``
     - 60 min 23 s

The top's extra DRC rules ran beside it on the same layout in the main
checkout, and the CI trial below ended as it began.

CI on the same inputs
---------------------

``.ci/run`` on a clean clone of commit abe3a9d, whose build inputs are those
of 8daed9e (the later commit changed only ``runs/``), outside the folder of
the locked limits and with an empty ``HOME``, passed all 25 steps in 33 min 21
s. The top's sign-off run with ``--record``, the extra DRC rules and this
release run went on beside it.

Release bars
------------

Both levels were also run with the release bars, in the release clone after
``make signoff``, side by side on four cores each::

    signoff run signoff/csirx_port.toml -j 4 --release --out build/release_csirx_port
    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

    signoff run signoff/evreux_csirx.toml -j 4 --release --out build/release_evreux_csirx
    ERROR placement    2 of 3 items passed, 441 s
            error legal: check_placement gave no verdict
    SIGNOFF FAIL evreux_csirx (not signed off): 30 passed; failed: placement; not applicable: frozen, rebuilt, faults

The partition passes the release bars, which leave its extra DRC rules out
although its own runs pass them. At the top every check passes but the
placement item that is pending as a tool fault, and under the release bars an
open item fails. The runs took 30 min 23 s and 32 min 12 s, beside the top's
extra DRC rules.

What moved against release 1.0
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Why
   * - partition outline, start utilization
     - 777 x 1,179.18 um, 0.631
     - 777 x 1,194.30 um, 0.619
     - four more rows (``runs/port_floorplan_1_1.rst``)
   * - die
     - 6.738 mm2
     - 6.786 mm2
     - the taller partitions
   * - partition ``core_clk`` skew, slow, each corner's wires
     - 0.181 ns
     - 0.150 ns
     - the tree builder's bound and the balance after routing
   * - block ``core_clk`` skew, slow
     - 0.515 ns
     - 0.627 ns
     - the core reset synchronizer clocked ahead of the top's registers
   * - partition setup, sign-off
     - +0.441 ns
     - +0.074 ns
     - chirp buffer 1's logic in the pin channel (review finding D1)
   * - top setup (recovery included), sign-off
     - +0.286 ns
     - +0.061 ns
     - the core reset's recovery across the strip
   * - partition / top hold, sign-off
     - +0.060 / +0.065 ns
     - +0.047 / +0.061 ns
     - a new layout; repaired to the same floors
   * - flat ``core_clk`` setup, slow
     - +0.279 ns (nominal wires)
     - +0.007 ns (slow corner's wires)
     - the partition path above, and the slow corner's capacitance
   * - partition shift pass, hold buffers
     - 196
     - 83
     - the shift hold cut (``runs/shift_hold_cut.rst``)
   * - dont-use cells in the top's routed layout
     - 2,598
     - 0
     - the list at every stage (``runs/dont_use.rst``)
   * - mutants caught, partition all / control
     - 86.7% / 80.0%
     - 90.0% / 90.0%
     - new bench cases (``runs/mutant_survivors.rst``)
   * - mutants caught, top all / control
     - 96.7% / 95.0%
     - 96.7% / 100%
     - the same
   * - power, block, typical corner
     - 176.3 mW
     - 186.1 mW
     - 396 clock balance buffers in each partition, the larger cells in
       place of the dont-use ones
   * - IR drop, top VDD
     - 0.256%
     - 0.377%
     - the higher power

Release 1.0 stays buildable from its commit b37c606.

Not run or open
---------------

- The top's ``placement:legal`` (a fault of the command, pending).
- The flat ``core_clk`` setup and core reset recovery margins are thin
  (+0.007 ns and +0.002 ns), and rest on the flow's extraction, which holds
  about 5% more capacitance than sign-off's.
- Six mutants survive without a test, each with its reason
  (``runs/mutant_survivors.rst``).
