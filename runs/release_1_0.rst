Release 1.0
===========

Release 1.0 is the layout that a clean checkout of commit b37c606 builds. We
cloned that commit into an empty folder with an empty build folder and ran
``make signoff`` once, with an empty ``HOME`` and the installed tools only.
It built both levels from the RTL to GDS, ran the project's checks and both
whole sign-off runs, wrote the hand-off views, and ended with exit 0 after
49 min 10 s. The routed DEFs of both levels are byte for byte those of the
closure builds in ``runs/shift_mode.rst`` and ``runs/top_repair_chains.rst``.

Verdicts
--------

::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN evreux_csirx (not signed off): 30 passed; open: placement; not applicable: frozen, rebuilt, faults

The top's one open item is ``placement:legal``, where OpenROAD's
``check_placement`` stops on the top's split rows (``runs/top_placement_legal.rst``),
listed in ``signoff/pending`` as a fault of the command. The block is
therefore not signed off.

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.441 / +1.948
     - +0.286 / +1.998
   * - hold, func slow / fast
     - +0.204 / +0.072
     - +0.255 / +0.065
   * - setup, shift slow
     - +18.400
     - +18.036
   * - hold, shift slow / fast
     - +0.254 / +0.060
     - +0.225 / +0.066
   * - static IR drop, VDD / VSS (limit 1.5% a level)
     - 0.049% / 0.044%
     - 0.256% / 0.150%
   * - line and branch coverage
     - 98.2% / 95.8%
     - 98.6% / 96.4%
   * - mutants caught, all and control
     - 86.7% / 80.0%
     - 96.7% / 95.0%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules
   * - power, workload run at the typical corner (mW)
     - 37.4
     - 176.3, the partitions included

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
   * - flat timing, both modes and corners (``flat-timing``)
     - pass; worst ``core_clk`` setup +0.279 ns slow, hold +0.044 ns fast;
       ``scan_clk`` hold +0.006 ns slow and +0.065 ns fast
   * - Gray buses (``gray-bus-report``), flow's extraction
     - 32 pass, worst 0.460 ns and 0.061 ns slow, 0.195 ns and 0.027 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.150 to 3.654 ns, skew 0.504 ns block-wide and
       0.176 ns in each partition (slow); byte clocks 0.890 to 1.155 ns,
       at most 0.013 ns within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.631, placed 0.725, routed 0.786; die
       6.738 mm2
   * - TopMetal2 spacing (``tm2-spacing``)
     - pass at both levels
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, no miss pending
   * - routed netlists against the RTL (``equiv-final-port``,
       ``equiv-final-top``)
     - proved
   * - hand-off views (``handoff``)
     - 47 files, no fault in the manifest; Gray buses on the hand-off's
       corner SPEFs within 0.468 ns and 0.062 ns slow, 0.191 ns and
       0.026 ns fast (``runs/gray_bus_report.rst``)

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis and both levels to GDS, with the partition's six views
     - 7 min
   * - project checks, scan shift, layout reports, routed-layout checks and
       equivalence
     - 2 min
   * - partition sign-off run (``-j 6``)
     - 19 min
   * - top sign-off run (``-j 6``)
     - 19 min
   * - hand-off views
     - 2 min
   * - whole ``make signoff``
     - 49 min 10 s

Release bars
------------

@@RELEASE_BARS@@

The kit's extra DRC rules at the top
------------------------------------

@@EXTRA_DRC@@
