Partition, chirp buffer to butterfly
====================================

At 68f1a74 the partition signed off with +0.179 ns of setup at the slow corner,
and its worst path ran from the stage-1 register of chirp buffer 0 to the
stage-2 butterfly of FFT 0. Sign-off's report of the layout built at that
commit (``signoff run signoff/csirx_port.toml --only slack,electrical --out
build/so_chirp_base``) shows the heavy nets on it::

         3  120.4685    0.3350    0.6307    2.3738 v u_fft_array.u_chirp_buffer0.stage1_q[16]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
         3   72.6212    0.9355    0.9292    3.3029 ^ _17770_/Y (sg13g2_nor2_1)
    ...
         1  119.4678    0.1172    0.2322    7.5814 ^ rebuffer11800/X (sg13g2_buf_8)
                                            0.1785   slack (MET)

Timed on each stage's database as the flow's report script times it, the path
had +0.665 ns at placement and -0.542 ns at global routing, where it was the
worst path, before the repair round on the routed wires brought it back.

Diagnosis
---------

At placement the stage-1 register stands 30 um under the pin edge of chirp
RAM 0, next to the logic that feeds it. The butterfly's adders stand in the
five-row pin channel between chirp RAM 0 and the delay RAM, drawn there by the
delay RAM's write pins and the read registers that
``macro_registers.tcl`` puts at its read pins. The output register stands south
of chirp RAM 0 again, next to multiplier 1 (lower left corners, um)::

    u_fft_array.u_chirp_buffer0.stage1_q[17]$_DFFE_PP0P_/Q (225.6, 699.3)
    _17779_/B (114.2, 873.2)  ...  _28333_/B1 (333.6, 873.2)
    u_fft_array.u_fft0.u_butterfly2.out_im[13]$_DFF_PP0_/D (340.8, 661.5)

The path thus crosses chirp RAM 0 twice. The placement's wire estimate runs
straight over the macro, while the router has to take the side gaps, since
the SRAMs block Metal1 to Metal4.

The channel holds 14,597 um^2 of rows and was 70% full at placement. Besides
the butterfly the placer puts logic there that passes between the rows south
and north of the stack (registers of chirp buffer 1 and of FFT stages 7 and 8).
The butterfly's logic (about 400 cells from its output registers back to the
first registers) did not fit whole, so 11 to 18 of its cells and the stage-2
position counter (``stage2_q``) landed south of chirp RAM 0. Which cells fell
out changed with every floorplan change, and with them the nets that run round
the stack. With the stack one row higher the counter's path to the delay RAM's
write data missed sign-off by 1.351 ns after five repair rounds.

Ideas judged
------------

Each idea was one change to a copy of the flow of 68f1a74, run in a folder of
its own under ``build/variants`` (``make -f tools/tools.mk -f
build/variants/NAME/flow/flow.mk place-port cts-port grt-port PORT_WORK=...
PORT_CONFIG=... LAYOUT_SCRIPTS=...``) and read at placement and global
routing. The router counts 247 tracks across the lower edge of the stack. At
68f1a74 about 210 nets have pins on both sides of that edge at placement, and
the counts below are the router's own at global routing.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - channel fenced for the delay RAM's read registers and input ties
     - butterfly and chirp buffer 1 logic pushed north of the stack, 364 nets
       across the lower edge, global routing fails
   * - chirp RAM 0 and the delay RAM swapped, delay RAM onto FFT 0
     - chirp buffer 0's logic fills the channel, placed WNS -2.634 ns; with the
       channel fenced, 362 nets across the lower edge, global routing fails
   * - butterfly with its logic fenced into the channel
     - 57 to 93% full, 475 to 655 nets across the lower edge, global routing
       fails
   * - stage-1 and output registers fixed at their bit's delay RAM pins
     - channel 97% full, placed WNS -2.271 ns
   * - registers of the crossing nets moved to the mouths of the side gaps
     - global-route WNS -0.715, -4.962, -0.054 ns over three floorplans
   * - placement repair on global-route parasitics
     - global-route WNS +0.546, -3.015, -0.075 ns over three floorplans
   * - channel of 8 rows
     - butterfly whole in the channel, global-route WNS +0.481, +0.410,
       +0.450 ns
   * - channel of 11 rows
     - chirp buffer 0's registers move in too, global-route WNS +0.535,
       +0.494, +0.262 ns

Every fence kept the butterfly together but moved the logic that the channel
had relayed across the stack, and the side gaps cannot take the extra nets.

Fix
---

The pin channel in front of the delay RAM now has eight rows
(``channel_rows`` in ``port_floorplan.tcl``, 4e4d915). The butterfly and its
counter stay whole in the channel (1 to 4 cells of about 365 outside it), and
203 to 210 nets have pins on both sides of the stack's lower edge at
placement. The stack now starts five rows lower and ends two rows lower, since
the floorplan script counts the channel twice in its share of the height. The
partition keeps its 207 rows (604,310 um^2), so the start stays at 62.1%::

    port_floorplan: u_fft_array.u_chirp_buffer0.u_ram.u_sram R0 at (36.96, 710.64) to (739.79, 847.61)
    port_floorplan: u_fft_array.u_fft0.u_stage2_ram.u_sram R0 at (36.96, 892.08) to (739.79, 966.95)
    port_floorplan: u_fft_array.u_chirp_buffer1.u_ram.u_sram MX at (36.96, 971.46) to (739.79, 1108.43)

Results
-------

Each channel was also run with the stack one row (3.78 um) higher and with
the die one row taller, through routing to sign-off. The
layouts as built come from ``make route-port`` at 68f1a74 and at 4e4d915,
signed off with ``signoff run signoff/csirx_port.toml --only
slack,electrical`` (``--out build/so_chirp_base`` and ``build/so_chirp``), the
variants with ``-D layout=build/variants/NAME/pnr/results/ihp-sg13g2/csirx_port/base``.
Placed and global-route figures come from ``flow/scripts/report_stage.tcl``,
and the path's slack from ``report_checks -from`` the stage-1 registers of
chirp buffer 0 on each stage's database, timed as that script times it. Hold
is the worst of both modes and all corners.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 5 rows, 68f1a74
     - stack up
     - die taller
     - 8 rows, 4e4d915
     - stack up
     - die taller
   * - placed core_clk WNS
     - +0.264
     - +0.248
     - +0.313
     - +0.300
     - +0.313
     - +0.252
   * - placed, path from chirp buffer 0
     - +0.665
     - +0.706
     - +0.967
     - +0.775
     - +0.833
     - +0.730
   * - global route, core_clk WNS
     - -0.542
     - +0.125
     - +0.505
     - +0.481
     - +0.410
     - +0.450
   * - routed, path from chirp buffer 0
     - +0.396
     - -0.961
     - +0.674
     - +0.884
     - +1.007
     - +0.947
   * - sign-off setup, slow
     - +0.179
     - -1.351
     - +0.457
     - +0.478
     - +0.530
     - +0.461
   * - sign-off setup TNS, slow
     - 0
     - -6.741 (14 endpoints)
     - 0
     - 0
     - 0
     - 0
   * - sign-off hold, worst
     - +0.037
     - -0.028
     - +0.061
     - -0.004
     - -0.015
     - +0.063
   * - sign-off hold, functional, fast
     - +0.081
     - +0.087
     - +0.075
     - +0.015
     - +0.078
     - +0.088

A one-row change now moves the placed path by +0.058 and -0.045 ns and the
placed WNS by +0.013 and -0.048 ns, where the five-row channel moved the path
by up to 0.302 ns and sign-off setup by 1.53 ns. The worst setup paths at
sign-off are now the chirp RAMs' reads into their read registers. Global
routing leaves 399 tracks over the adjusted capacity on 288 gcell edges, all
with free tracks (621 on 415 before), the router leaves no violation, and the
routed cell area is 471,969 um^2 (utilization 0.781, 0.794 before).

Hold
----

The fix does nothing for hold. Hold in the shift mode misses in one of the
three layouts of the five-row channel and in two of the eight-row one, at the
elastic buffers' reads into ``u_deskew_merge`` and at the PPI inputs' capture
registers. In the shift mode ``scan_clk`` reaches the five clock muxes through
one buffered data net. At 68f1a74 a repair buffer fed the lane muxes about
0.9 ns after the core mux at the slow corner. At 4e4d915 one buffer drives all
five, so the core tree's clocks come 0.39 ns after the lane trees' at the fast
corner, against 0.33 ns of data from the elastic buffers::

    fail hold/shift/fast_1p32V_m40C: -0.004366 ns (at least 0), u_lane_rx1.u_buffer.storage_q[12][9]$_DFFE_PP0P_/Q
    to u_deskew_merge.head_entry_q[19]$_DFFE_PP0P_/D; 2 of 6945 endpoints miss, by 0.008315 ns in all

The partition's flow repairs hold in the functional mode only. In a
throw-away run whose route stage first ran the repair round on the shift
constraints, as the top's does, hold in shift came to +0.082 ns fast and
+0.283 ns slow with setup unchanged, and the worst hold was the functional
mode's +0.015 ns at the fast corner, from ``hold_data_q[20]`` into chirp RAM 0.
That run changed ``flow/flow.mk`` and is not part of this change.

The placed partition passes the floorplan check (``make floorplan-check``,
utilization 0.723), the routed one the flow checks (``make flow-checks-port``)
and the equivalence proof against the RTL (``make equiv-final-port``), and
``signoff run --early`` passes on its placed DEF. ``tests/scan_shift.sh``
flushes every chain of both levels with no mismatch.

Top
---

The top, synthesized and routed again on the new partition views
(``make route-top``), passes sign-off's slack and electrical checks
(``--out build/so_chirp_top``) with +0.208 ns of setup and +0.036 ns of hold,
against +0.082 and +0.017 ns at 68f1a74.

Not checked
-----------

- No whole sign-off run was made at either level, so DRC, LVS, IR drop and
  the other checks were not run on the new layout.
- The layout reports (flat timing, Gray buses, clock targets) were not run.
- The macro positions in the plan's floorplan section still give the five-row
  channel.
