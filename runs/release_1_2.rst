Release 1.2
===========

Release 1.2 is the layout that a clean checkout of commit 1414ba5 builds, on
the frozen RTL of e791c3c. It wins back the margin and the clock power that
release 1.1 gave away, distributes the core reset by plan, gives sign-off's
legality check its verdict on the top and adds spare cells at both levels.
We cloned the commit beside the locked limits into an empty folder with an
empty build folder and ran ``make signoff`` once, with an empty ``HOME`` and
the installed tools only. It built both levels from the RTL to GDS, ran the
project's checks and both whole sign-off runs and wrote the hand-off views,
and ended with exit 0 after 53 min 12 s. The routed DEFs of both levels are byte
for byte those of the main checkout's build of the same inputs.

Verdicts
--------

::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN evreux_csirx (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is its power goal (179.24 mW against 176.3 mW), which
``signoff/pending`` lists with its cause. Sign-off's legality check now gives
its verdict at the top and passes, so the ``tool:`` row of release 1.1 is
gone. The block is not signed off while the goal stands open.

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.386 / +1.888
     - +0.442 / +1.939
   * - reset recovery, func slow
     - +0.386 (the partition's own reset)
     - +3.499
   * - hold, func slow / fast
     - +0.226 / +0.060
     - +0.130 / +0.094
   * - setup, shift slow
     - +18.726
     - +17.407
   * - hold, shift slow / fast
     - +0.296 / +0.092
     - +0.159 / +0.039
   * - static IR drop (limit 1.5% a level)
     - 0.081%
     - 0.423%
   * - line and branch coverage
     - 98.2% / 97.0%
     - 98.6% / 97.3%
   * - mutants caught, all and control
     - 90.0% / 90.0%
     - 96.7% / 100%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules (extra rules left out by the configuration)
   * - power, workload run at the typical corner (mW)
     - 38.0
     - 179.2, the partitions included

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
     - pass; worst ``core_clk`` setup +0.398 ns slow and hold +0.065 ns
       fast; reset recovery +0.282 ns slow, inside the partitions;
       ``scan_clk`` hold +0.186 ns slow and +0.026 ns fast
   * - Gray buses (``gray-bus-report``)
     - 32 pass, worst 0.539 ns and 0.131 ns slow, 0.217 ns and 0.047 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.502 to 4.007 ns, skew 0.505 ns block-wide, the
       top's own sinks 0.342 ns and each partition 0.169 ns (slow), 0.227 ns
       block-wide (fast); byte clocks 0.945 to 1.131 ns, at most 0.017 ns
       within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.619, placed 0.719, routed 0.778; die
       6.786 mm2
   * - TopMetal2 spacing (``tm2-spacing``)
     - pass at both levels
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, no miss pending, no dont-use cell, every spare cell in place
       with its inputs tied
   * - routed netlists against the RTL (``equiv-final-port``,
       ``equiv-final-top``)
     - equivalent
   * - hand-off views (``handoff``)
     - 47 files of 1414ba5 (clean), no fault in the manifest; the integration notes' tables and ``runs/gray_bus_report.rst`` are generated from it (``make handoff-tables``)

The flat timing and clock figures were read on the main checkout's build,
whose DEFs equal the release build's, with ``make layout-reports``.

Release bars
------------

Both levels were also run with the release bars, in a clone of the same
commit whose build holds the same routed DEFs (its layouts were built from
0d31dba and bd5bcae, whose layout inputs equal those of 1414ba5), beside the
release run, on four cores each::

    signoff run signoff/csirx_port.toml -j 4 --release --out build/signoff/csirx_port
    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

    signoff run signoff/evreux_csirx.toml -j 4 --release --out build/release_evreux_csirx
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 179.24 (at most 176.3) [open: aim of release 1.2 missed ...]
    SIGNOFF FAIL evreux_csirx (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition passes the release bars. At the top every check passes but the
power goal, which is pending, and under the release bars an open item fails.

The aims of the release
-----------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Result
     - Record
   * - partition sign-off setup >= +0.3 ns (a goal in the partition's
       sign-off configuration)
     - +0.386 ns, met
     - ``runs/port_floorplan_1_2.rst``
   * - flat ``core_clk`` setup >= +0.2 ns at the slow corner's wires
     - +0.398 ns, met
     - this record
   * - core reset recovery >= +1.0 ns, flat and at sign-off, and far from
       zero on a rebuild from another input
     - the top's own release +3.499 ns at sign-off and +1.4 ns or more in
       the flat timing (+3.0 ns on a rebuild from the release 1.0 views);
       inside the partitions +0.386 ns at sign-off and +0.282 ns in the flat
       timing, not met
     - ``runs/core_reset_tree.rst``
   * - partition tree built to its share, no balance after routing
     - 0.118 ns at the tree, 0.169 ns routed at the slow corner, 506
       balance buffers fewer in each partition
     - ``runs/port_floorplan_1_2.rst``
   * - block ``core_clk`` skew <= 0.6 ns
     - 0.505 ns, met
     - this record
   * - block power at the typical corner <= 176.3 mW (a goal in the top's
       sign-off configuration)
     - 179.24 mW, not met; pending in ``signoff/pending`` (``goals:power_mw``)
     - this record
   * - the top's legality check gives its verdict
     - passes, 3 of 3 items; the ``tool:`` row is gone
     - ``runs/top_placement_legal.rst``

What moved against release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Why
   * - partition setup, sign-off
     - +0.074 ns
     - +0.386 ns
     - chirp RAM 1 faces the channel that holds its logic (review D1)
   * - partition hold, sign-off
     - +0.047 ns
     - +0.060 ns
     - a new layout, repaired to the same floors
   * - partition ``core_clk`` skew, slow, routed
     - 0.150 ns
     - 0.169 ns
     - the tree split by the parts of the stack, with no balance buffers
   * - clock buffers in a partition
     - 1,351
     - 911
     - no clock balance after routing
   * - block ``core_clk`` skew, slow
     - 0.627 ns
     - 0.505 ns
     - the core reset synchronizer is no longer clocked early
   * - flat ``core_clk`` setup, slow
     - +0.007 ns
     - +0.398 ns
     - the partition's worst paths gone; the top's worst is a read-port path
   * - top's core reset recovery, flat
     - +0.002 ns
     - +1.4 ns or more
     - the planned reset tree (``runs/core_reset_tree.rst``)
   * - partition power, typical corner
     - 39.6 mW
     - 38.0 mW
     - 506 balance buffers fewer
   * - block power, typical corner
     - 186.1 mW
     - 179.2 mW
     - the partitions' power and the top's reset tree
   * - top placement legality
     - no verdict
     - pass
     - a row at every row level (``runs/top_placement_legal.rst``)
   * - spare cells
     - none
     - 280 in each partition, 260 in the top
     - ``runs/spare_cells.rst``

On the way to this release three builds of the top rested with 2,674 to
3,197 router violations over the SRAM pairs (TopMetal1 spacing and Metal5
shorts), which global routing had not seen: TopMetal1's 1.64 um wires and
spacing fit two of the three 2.28 um tracks of a gcell. Global routing now
keeps a third of them, and the repair rounds route again the nets that the
incremental router leaves in violation. Whole runs of earlier builds of this
release also failed sign-off's crossing check in the partition (a scan chain's
part on one tree ended on a lane reset synchronizer's first stage), its clock
slew at the typical corner at the top (an SRAM clock pin on a leaf across its
pair) and its antenna check at the top (a partition input driven from 590 um
away); each was fixed in the flow before this run.

Releases 1.0 and 1.1 stay buildable from their commits b37c606 and 8daed9e.

Not run or open
---------------

- The top's extra DRC rules, which the top's configuration leaves out (they
  last ran on release 1.1 in 126 min, ``runs/top_extra_drc.rst``).
- The reset recovery inside the partitions (+0.386 ns at sign-off, +0.282 ns
  in the flat timing, against the aim of +1.0 ns).
- The block's power, 179.24 mW against the goal of 176.3 mW: the partitions
  take 152.1 mW and the top 27.2 mW. The clock balance buffers are gone; what
  remains above release 1.0 was not taken apart in this release.
- Six mutants survive without a test; three are proved unable to change the
  ports (``runs/mutant_survivors.rst``).
