Timing views and flat timing at their own corners
=================================================

The kit ships nominal extraction rules only, so sign-off times the slow
corner on the nominal extraction with 1.12 times its wire capacitance and the
fast corner with 0.88 times. The hand-off's SPEFs and the repair round after
routing took the same factors. The partition's timing views did not. Every
corner of them was written on the flow's nominal ``6_final.spef``, and the
flat timing, the Gray-bus report and the clock targets read that same file at
both corners. The top's timing on the views, the flat timing and the
partition's own sign-off therefore each saw other wires at the same corner,
and the block had two skew figures (0.504 ns from ``make clock-targets``,
0.515 ns in the clock table of the integration notes).

Fix
---

- The factors stand once, in ``flow/corners.mk`` (slow 1.12, typ 1.0, fast
  0.88), with ``corner_spef``, which writes a SPEF scaled to a corner with a
  comment line below ``*SPEF`` that says so. The views, the layout reports,
  the hand-off and the repair round all take them from there.
- Each of the partition's six views is still written in a session of its own
  and without ``set_driving_cell``, now on ``6_final.spef`` scaled to its
  corner. The stock step falls back to placement estimates where it finds no
  SPEF, so the rule fails unless the session's log shows the read. Each view
  names its corner, factor and the sha256 of ``6_final.spef`` in a comment
  below its library line. The functional views got a content stamp like the
  shift views, so a change of the rule now writes them again.
- ``make flat-timing gray-bus-report clock-targets`` scale both levels'
  SPEFs to each corner into ``CHECK_REPORTS/spef`` and stop where that fails.
  Every flat session refuses a SPEF that is not scaled to its own corner, and
  the scaler refuses one that is already scaled.
- ``make handoff`` fails where its typical SPEF is not byte for byte the
  flow's ``6_final.spef``, where a report was not timed on the SPEF that it
  ships for that corner, where a partition view does not name its corner and
  the partition's extraction, and where a session of the top's views did not
  read its SPEF. The top's views name their SPEF in the same way.
- ``make view-timing`` times the top's routed netlist on the partition's
  views, each corner on the top's wires of that corner, and reports the slack
  into and out of the partitions. ``flow/scripts/liberty_arcs.py`` compares
  two views table by table.

Runs
----

Everything was run in this branch's build folder on the routed release 1.0
layouts of both levels, which were not rebuilt. The "before" views are a copy
of the release's views. The before figures of the layout reports come from
the checks of the parent commit (5d616b6), the after figures from this
branch::

    make -f tools/tools.mk -f flow/checks.mk flat-timing gray-bus-report clock-targets CHECK_REPORTS=build/before/reports
    make -f tools/tools.mk -f flow/flow.mk views-port -o build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/base/6_final.odb
    make -f tools/tools.mk -f flow/checks.mk flat-timing gray-bus-report clock-targets CHECK_REPORTS=build/after/reports
    make -f tools/tools.mk -f flow/checks.mk view-timing CHECK_REPORTS=build/before/view_reports VIEW_PORT_VIEWS=build/before/views
    make -f tools/tools.mk -f flow/checks.mk view-timing CHECK_REPORTS=build/after/view_reports
    python3 flow/scripts/liberty_arcs.py build/before/views/csirx_port_slow.lib build/csirx_port/views/csirx_port_slow.lib
    signoff run signoff/csirx_port.toml --only slack -j 4 --out build/so_slack_port
    signoff run signoff/evreux_csirx.toml --only slack -j 4 --out build/so_slack_top_before
    signoff run signoff/evreux_csirx.toml --only slack -j 4 --out build/so_slack_top
    make flow-checks-top
    make --eval 'flow-checks-top-before: ; $(call flow_checks,evreux_csirx,PORT_VIEWS=$(abspath build/before/views))' \
        flow-checks-top-before FINAL_CHECK_WORK=build/before/final_checks
    make handoff

The views took 27 s for all six, the three layout reports 67 s, each
``view-timing`` 16 s, and each sign-off slack run 55 to 75 s. Each view now
opens like this::

    library (csirx_port_shift_fast) {
      /* parasitics: fast corner, capacitance 0.88 times 6_final.spef of sha256 f6c48cf51bff81ad... */

and each flat session's log holds a line like::

    flat parasitics: top slow corner: capacitance 1.12 times 6_final.spef, partition slow corner: capacitance 1.12 times 6_final.spef

The typical views are the old ones but for that comment line, since a factor
of 1 leaves every value of the SPEF as written.

Partition views
---------------

The figures are the partition's own arcs as the views hold them (ns): the
clock latency and the fastest clock-to-output at zero input slew and the
least load, the slowest clock-to-output other than ``scan_out`` at the
largest entry of its table, and the largest setup and hold constraint over
the input pins.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``core_clk`` latency, late (func)
     - 1.729
     - 1.787 (+0.058)
     - 0.826
     - 0.794 (-0.031)
   * - ``core_clk`` latency, early (func)
     - 1.561
     - 1.615 (+0.054)
     - 0.731
     - 0.706 (-0.025)
   * - slowest output, ``sts_length_error`` (func)
     - 4.501
     - 4.612 (+0.111)
     - 1.979
     - 1.930 (-0.049)
   * - fastest output, ``res1_data[6]`` (func)
     - 2.117
     - 2.181 (+0.065)
     - 0.994
     - 0.960 (-0.034)
   * - largest setup / hold constraint (func)
     - 0.331 / 1.798
     - 0.332 / 1.835
     - 0.160 / 0.850
     - 0.157 / 0.833
   * - ``scan_clk`` latency, late (shift)
     - 2.993
     - 3.170 (+0.177)
     - 1.295
     - 1.220 (-0.075)
   * - slowest output, ``sts_length_error`` (shift)
     - 5.700
     - 5.928 (+0.228)
     - 2.423
     - 2.330 (-0.093)
   * - fastest output, ``res1_data[6]`` (shift)
     - 3.382
     - 3.565 (+0.183)
     - 1.464
     - 1.386 (-0.078)
   * - largest setup / hold constraint (shift)
     - 2.840 / 3.053
     - 2.817 / 3.214
     - 1.284 / 1.316
     - 1.294 / 1.253

Over all 127 clock-to-output arcs of a view, the largest entry moved by
+0.058 to +0.134 ns (func) and +0.175 to +0.251 ns (shift) at the slow
corner, and by -0.026 to -0.062 ns and -0.071 to -0.107 ns at the fast
corner. The shift mode moves more, because its tree from the ``scan_clk`` pin
is longer than the core tree. The byte clocks' latency moved by at most
0.017 ns.

Top on the views
----------------

``make view-timing`` with the top's wires scaled to the corner in both
columns, so that only the views differ (slack in ns, setup / hold):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Whole top
     - Into the partitions, before
     - Into the partitions, after
     - Out of the partitions, before
     - Out of the partitions, after
   * - func, slow
     - +0.246 / +0.252, both
     - +2.901 / +0.479
     - +2.797 / +0.475
     - +1.802 / +0.535
     - +1.679 / +0.603
   * - func, fast
     - +1.996 / +0.072, both
     - +4.313 / +0.169
     - +4.349 / +0.169
     - +2.743 / +0.278
     - +2.797 / +0.245
   * - shift, slow
     - +18.081 / +0.209, both
     - +23.637 / +0.360
     - +23.648 / +0.319
     - +26.513 / +0.360
     - +26.263 / +0.444
   * - shift, fast
     - +19.152 / +0.070, both
     - +27.171 / +0.171
     - +27.163 / +0.140
     - +28.589 / +0.171
     - +28.692 / +0.096

The top's worst paths lie in the top itself, so its worst slack did not move.
The paths that cross the partition edge moved by up to 0.25 ns at the slow
corner (shift setup out of the partitions), and the shift mode's hold out of
the partitions at the fast corner lost 0.075 ns. Top sign-off, which reads the partition's views, gave setup
+0.286 ns and hold +0.065 ns with both sets of views. The routed-layout check
of the top (``make flow-checks-top``, which still reads the top's nominal
wires) passes with both. Its shift hold at the fast corner went from
+0.063 ns (``s_axi_awready``) to +0.042 ns (``phy0_lane0_enable``), and its
other seven figures moved by at most 0.001 ns.

Flat timing and layout reports
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (nominal wires)
     - After (corner wires)
     - Moved
   * - func, slow: worst setup / hold (ns)
     - +0.279 / +0.095
     - +0.246 / +0.105
     - -0.033 / +0.010
   * - func, slow: ``axi_clk`` setup (ns)
     - +1.154
     - +0.673
     - -0.481
   * - func, fast: worst setup / hold (ns)
     - +1.966 / +0.044
     - +1.996 / +0.030
     - +0.030 / -0.014
   * - shift, slow: worst setup / hold (ns)
     - +18.045 / +0.006
     - +18.081 / +0.102
     - +0.036 / +0.096
   * - shift, fast: worst setup / hold (ns)
     - +19.175 / +0.065
     - +19.152 / +0.038
     - -0.023 / -0.027
   * - ``core_clk`` insertion, slow (ns)
     - 3.150 to 3.654
     - 3.253 to 3.768
     - +0.103 / +0.114
   * - ``core_clk`` skew block-wide / in each partition, slow (ns)
     - 0.504 / 0.176
     - 0.515 / 0.181
     - +0.011 / +0.005
   * - ``core_clk`` skew block-wide / in each partition, fast (ns)
     - 0.254 / 0.100
     - 0.250 / 0.093
     - -0.004 / -0.007
   * - byte clocks, insertion and largest skew in a lane, slow (ns)
     - 0.890 to 1.155, 0.013
     - 0.898 to 1.187, 0.014
     - +0.032 at the latest
   * - byte clocks, insertion and largest skew in a lane, fast (ns)
     - 0.389 to 0.517, 0.008
     - 0.386 to 0.502, 0.008
     - -0.015 at the latest
   * - Gray buses, worst delay / skew, slow (ns)
     - 0.460 / 0.061
     - 0.468 / 0.062
     - +0.008 / +0.001
   * - Gray buses, worst delay / skew, fast (ns)
     - 0.195 / 0.027
     - 0.191 / 0.026
     - -0.004 / -0.001
   * - partition sign-off setup / hold (ns)
     - +0.441 / +0.060
     - the same run
     -

Every check passes at both corners before and after. The flat functional
setup now equals the top's on the views (+0.246 ns), and ``axi_clk`` setup
equals it too (+0.673 ns), where the nominal wires had shown 0.48 ns more.
The flat shift hold at the fast corner is now +0.038 ns, at the output
``dsp_rsp_data[178]``, the same figure as the hand-off's port table. At the
slow corner the worst shift hold is at the same output and gained 0.096 ns. The clock figures are those of the clock table in the
integration notes, so the block has one ``core_clk`` skew, 0.515 ns at the
slow corner. It still fits the plan's split (0.181 ns inside a partition
against 0.2 ns, 0.334 ns for the rest against 0.35 ns), and leaves
0.185 ns of the 0.7 ns limit.

The partition's own sign-off reads only its own layout, so the change cannot
move it, and it was run once.

Hand-off
--------

``make handoff`` at ffcb59f (clean) wrote 47 files with no fault in the
manifest in 2 min 14 s. Both levels' typical SPEFs equal their
``6_final.spef`` byte for byte, the corner reports were timed on the shipped
corner SPEFs, and the clock and Gray-bus reports equal those of
``make clock-targets`` and ``make gray-bus-report`` but for their first
line. The committed tables of the integration notes and of the Gray
pointer buses record were not written again, since they come from the
release run and would only change the commit they name.

With the release's views in their place, the view check failed as it
should::

    FAIL csirx_port_slow.lib was not written on the partition's extraction at the slow corner: make views-port
    FAIL csirx_port_shift_slow.lib was not written on the partition's extraction at the slow corner: make views-port
    (the same for typ and fast)

The unit tests now fail a flat session given an unscaled SPEF, an input that
is already scaled and one that cannot be scaled, and check that each corner's
sessions read both SPEFs with that corner's factor.

Not checked
-----------

- The top was not rebuilt on the new views. Its tree was balanced against the
  old views, whose ``core_clk`` latency was 0.058 ns shorter at the slow
  corner, and its hold repair saw the old arcs. A rebuild will move both.
- The route stages of both levels run again after the repair round took its
  factors from ``flow/corners.mk``. That rebuild was not run here.
- The flow's own stage reports (``report_stage.tcl``) and the routed-layout
  checks (``flow_checks.tcl``) still read the nominal ``6_final.spef`` at both
  corners, and ``slow_rc.tcl`` keeps its own 1.12 for the wire estimates.
- The factors are taken as sign-off's. We did not compare the scaled SPEFs
  with sign-off's own parasitics.

Release 1.1
-----------

Release 1.1 builds the top on these views, and its route stages with the
factors of ``flow/corners.mk`` (``runs/release_1_1.rst``). Sign-off's own
corner extractions scale capacitance only, as the project does: their headers
read ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` with ``*R_UNIT 1 OHM``, with
the kit's rules and the LEF's cut resistances. The flow's extraction of the
1.1 partition holds 168.0 pF over its 28,429 nets against 159.7 pF in
sign-off's typical extraction, 5.2% more, so the flat timing and the views
read the wires a little slower than sign-off does (review finding D2). The
stage reports and the routed-layout checks still read the nominal extraction
at both corners.
