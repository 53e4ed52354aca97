First whole sign-off runs
=========================

Both levels were run through the whole ``signoff`` command for the first
time, the partition first. Every run below is on the layout that the
committed flow builds, in ``build/``, with ``signoff run signoff/NAME.toml``
(six to ten jobs). Partial runs (``--only``) judged each change of the top in
between, in folders of their own.

Partition
---------

The first whole run, on the partition routed at af43991, failed five real
items:

- Setup at the slow corner missed by 0.461 ns on four stage-2 butterfly
  endpoints behind one chirp buffer register
  (``u_chirp_buffer0.stage1_q[0]``). Its net ran from the rows under chirp
  RAM 0 to the pin channel above it and was rerouted round the stack after the
  last repair at global routing: 0.07 pF placed, 0.19 pF routed, and 1.12
  times that at sign-off's slow corner, which the kit's nominal rules get.
  The flow's own final report already gave -0.233 ns, which CI did not check.
- Coverage was 81.9% of lines and 66.0% of branches. 192 of the twiddle
  ROM's 256 entries can never be read, because every multiplier reads it at
  ``{entry, zeros}`` and turns the other quarters by exchanging and negating.
- The six lockup latches were not listed, and the shift-mode reset crossing
  matched nothing, since sign-off searches crossings in the functional mode
  only.

The fixes: the ROM holds its first quarter only (8125776); every repair
estimates the slow corner with the same 1.12 factor (``slow_rc.tcl``) and
keeps 0.2 ns of setup in hand (659ff05); the latches are listed and the
shift-mode crossing row goes (2f2df26). The second whole run passed with
+0.305 ns of setup. The last run, on the layout of c4cfea6 with the repair
round of the routed wires, passed again.

.. list-table:: Partition, whole runs
   :header-rows: 1

   * - Figure
     - af43991
     - c4cfea6, with the repair round
   * - verdict
     - FAIL
     - PASS, 28 checks
   * - setup, slow (ns)
     - -0.461
     - +0.179
   * - hold, worst (ns)
     - +0.067
     - +0.037 (shift, slow)
   * - coverage, lines and branches
     - 81.9%, 66.0%
     - 98.2%, 95.8%
   * - power, workload at the typical corner (mW)
     - 36.9
     - 37.5
   * - static IR drop, VDD and VSS
     - pass
     - 0.071%, 0.041% (limit 1.5%)
   * - DRC, main and extra rules; LVS
     - pass
     - pass

Top
---

The first whole run of the top (on the partition's new views, with the top's
port buffers of ``top_closure.rst``) left these items, and each partial run
after a fix showed the next:

- ``structure``: ``s_axi_rresp`` is constant and 20 AXI inputs are unread.
  Both follow the interface specification, so they are listed with it.
- ``equiv`` and ``rtl``: the top's chains ran ahead of ``u_port0``, whose eight
  scan inputs then differed from the RTL. The top's registers now end the
  chains behind ``u_port3`` (e791c3c), and the net that kept the scan port's
  name after the port left it is renamed, since the netlist wrote it as the
  port and gave it two drivers. The partitions' scan outputs then met the
  3.0 ns scan-input bound across the strip (-1.18 ns), so those same-tree
  paths keep the ``core_clk`` period.
- ``electrical`` and ``slack``: every rerun left one or two new misses, a
  result net at 322 to 363 fF against 300 fF, an SRAM data input at 0.40 ns
  against the fast corner's 0.38 ns, or hold 0.6 ps short, because the router
  takes some nets round the SRAM pairs after the last repair. The route stage
  now ends with a repair round on the extracted wires (``route_eco.tcl``,
  b4463aa). Its first version missed the SRAM slew because the platform's
  wire table sets every via to 0.002 ohm, which the extraction reads. With
  the cuts at their LEF resistance the round converged at once: 29 buffers in
  26 nets, 85 hold buffers, 243 nets routed again, 0 router violations.
- A clean build then missed setup in the partition by 0.432 ns where the
  build in ``build/`` had passed. The floorplan's own setup repair reads
  ``SETUP_SLACK_MARGIN``, which the partition exported from its placement
  section, while the floorplan stamp hashed only the sections above it, so the
  kept floorplan came from before the margin; one cell of difference there
  moved the butterfly path by 0.9 ns. The floorplan stamps now take the whole
  configuration, the margin is set by the repair hooks, and the partition's
  route stage ends with the same repair round as the top's (c4cfea6).
- The repair round then learned three more things: loads and slews are judged
  with the scan ports free of case analysis (a held ``scan_en`` hid slews of
  2.7 ns at the end of its tree), the scan enable tree's loads are repaired
  while it stays kept from timing repair, and the top runs the round first on
  the shift constraints for hold (0.026 ns short at an AXI input) and then on
  the functional ones, whose recovery the shift pass had cost 0.010 ns.
- ``placement``: the legality check stops inside OpenROAD's
  ``check_placement`` (``vector::_M_range_check``, 117 >= 102). The top's rows
  resume above each SRAM pair after 71 rows without any, and in a copy with
  those gaps filled by rows the check gives its verdict. The router's own
  ``check_placement`` passes the layout and stands in
  (``make flow-checks-top``); the item is pending as a tool fault.
- ``drc``: the kit's extra rules run on one core over the flat top and had
  not ended after 80 minutes, so the top leaves them out, as a release run
  does above 10,000 cells. The partition passes them.

.. list-table:: Top, sign-off runs
   :header-rows: 1

   * - Figure
     - first whole run, earlier top flow
     - final whole run
   * - setup, slow (ns)
     - -0.611
     - +0.082
   * - hold, worst corner and mode (ns)
     - -0.446 (shift, slow)
     - +0.017 (func, fast)
   * - electrical misses
     - 247 ports without buffer, 3 slews
     - none
   * - static IR drop, VDD and VSS
     - pass
     - 0.304%, 0.149% (limit 1.5%)
   * - coverage, lines and branches
     - pass (86.7% and 72.8% in a coverage run before the ROM change)
     - 98.6%, 96.4%
   * - verdict
     - FAIL
     - OPEN: 28 checks pass; ``placement`` (tool) and the throughput goal open

.. list-table:: Slack of the final whole runs by mode and corner, setup / hold (ns)
   :header-rows: 1

   * - Level, mode
     - slow
     - typical
     - fast
   * - partition, func
     - +0.179 / +0.294
     - +1.579 / +0.157
     - +1.912 / +0.081
   * - partition, shift
     - +18.905 / +0.037
     - +19.231 / +0.051
     - +19.376 / +0.049
   * - top, func
     - +0.082 / +0.144
     - +1.480 / +0.072
     - +1.979 / +0.017
   * - top, shift
     - +17.632 / +0.128
     - +18.534 / +0.105
     - +19.019 / +0.062

No endpoint fails, so the total negative slack is 0 at every level, mode and
corner. The router leaves no violation at either level.

Project checks on the routed block
----------------------------------

``make layout-reports`` on the final layouts:

- Flat timing passes both corners of the functional mode, and setup in
  shift. Its misses are shift-mode holds at output ports alone (52 at the
  slow corner, 3 at the fast one, up to 0.058 ns), counted from the mean
  clock arrival over the whole block, partitions included. The top's own
  sign-off run passes them against the top's mean. They stand in
  ``signoff/pending`` as ``flat_timing``.
- Gray buses: all 32 pass, worst delay 0.486 ns and skew 0.070 ns slow,
  0.206 ns and 0.030 ns fast (limits 3.0 ns and 0.5 ns).
- Clock targets, slow corner: ``core_clk`` 3.039 to 3.697 ns over 19,324
  registers and 40 SRAM clock pins, 0.658 ns block-wide, 0.329 ns inside each
  partition and 0.382 ns over the top's own sinks (limits 5.1 ns and 0.7 ns);
  byte clocks 0.892 to 1.110 ns with at most 0.026 ns within a lane (limits
  2.7 ns and 0.5 ns). The block-wide skew keeps 0.042 ns to its limit and the
  partition's 0.021 ns to its 0.35 ns share, less than in earlier runs
  (0.511 ns and 0.167 ns before the repair round); the cause is not
  analysed yet.
- Utilization: the die is 3,200 x 2,105.62 um, 6.738 mm^2 against 7 mm^2; the
  partition starts at 63.1% of its rows (381,340 um^2 synthesized over
  604,310 um^2).

``make flow-checks-port flow-checks-top`` passes both levels but for the 160
PPI pins of the partitions in shift, whose views time them against byte
clocks that the shift mode does not define (pending). Both routed netlists
are proved equal to their RTL (``make equiv-final-port equiv-final-top``),
and the TopMetal2 spacing script finds 70 straps, all over 5 um wide, at least
24 um apart. ``tests/scan_shift.sh`` flushes all eight top chains of 2,789 to
2,860 stages with 0 mismatches. CI on a clean clone of c4cfea6 passed its 25
steps in 27 minutes and built the same final DEF of both levels as the runs
above.
