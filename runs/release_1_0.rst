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

CI on the same tree
-------------------

``.ci/run`` on a clean clone of commit a84eb88, whose build inputs are those
of b37c606, with an empty ``HOME``,
passed all 25 steps in 28 min 34 s, while the release-bar runs below and
the DRC run took about ten of the fifteen cores.

Release bars
------------

Both levels were also run with the release bars, in the same checkout after
``make signoff``, one after the other on four cores each while other runs
went on beside them::

    signoff run signoff/csirx_port.toml -j 4 --release --out build/release_csirx_port
    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

    signoff run signoff/evreux_csirx.toml -j 4 --release --out build/release_evreux_csirx
    ERROR placement    2 of 3 items passed, 1223 s
            error legal: check_placement gave no verdict
    SIGNOFF FAIL evreux_csirx (not signed off): 30 passed; failed: placement; not applicable: frozen, rebuilt, faults

The partition passes the release bars, which leave its extra DRC rules out
although its own runs pass them. At the top every check passes but the
placement item that is pending as a tool fault, and under the release bars
an open item fails. The runs took 28 min 14 s and 28 min 28 s.

The kit's extra DRC rules at the top
------------------------------------

The extra rules were started on the release layout (the same DEF as the
clean build, from the main checkout's build folder) at 00:38 with the
configuration copy of ``runs/top_extra_drc.rst``
(``--out build/drc_extra/run3``). By 03:10 the main rules and five of the
six parts of the extra rules had ended with no marker in their databases.
The last part was still running, slowed by the release runs beside it, so
its result, and the run's verdict, are not known for this release. The wells part lists 4,128 ``NW.b1`` markers in its database in
every run at the top, the passing whole runs included, which the command
does not count as violations; they were not examined further.
