Core clock skew
===============

The flat clock targets of the layout of 68f1a74 left little room for the
``core_clk`` skew: 0.658 ns against the specification's 0.7 ns block-wide,
and 0.329 ns against the 0.35 ns share of a partition. The records put it
down to the post-route repair round, because earlier layouts had given
0.511 ns and 0.167 ns. We found the cause in the partition's tree instead,
gave a few of its loads a tree buffer on their own side of the SRAM stack in
the tree's repair hook, and rebuilt both levels.

Every figure below comes from the layouts that ``make route-top`` builds
(partition, its views, then the top) in ``build/``, on four threads, read
with ``make -f tools/tools.mk -f flow/checks.mk clock-targets`` and
``layout-reports`` and with ``signoff run signoff/NAME.toml -j 4 --only
slack,electrical,clocks`` (``--out build/so_skew_port`` and
``build/so_skew_top``). The 68f1a74 figures were taken again with the same
commands on copies of that commit's layouts (``-D layout`` and ``-D views``)
and match its records.

Diagnosis
---------

The repair round was not the cause. We wrote the database before the round
(``5_3_route_before_eco.odb``) of both levels as netlist and extraction, as
the final stage does, and timed the block flat again. The round changed no
clock cell, master or place at either level, and added no load to a clock
net. It rerouted 3 leaf nets of the partition, whose registers the setup
repair had resized, and 17 of the top, each by about 1 um. The extremes
hardly moved:

.. list-table:: core_clk at the slow corner, 68f1a74 (ns)
   :header-rows: 1

   * - Region
     - before the round
     - after the round
     - earliest sink
     - latest sink
   * - block
     - 3.037 to 3.706, skew 0.669
     - 3.039 to 3.697, skew 0.658
     - ``u_read_port.skid2_q[144]``
     - ``u_port2/u_fft_array.u_fft0.tag_in_q[1]``
   * - each partition
     - skew 0.339
     - skew 0.329
     - ``u_lane_rx2.u_buffer.read_pointer_q[1]``
     - ``u_fft_array.u_fft0.tag_in_q[1]``
   * - top's own sinks
     - 3.037 to 3.416
     - 3.039 to 3.421
     - ``u_read_port.skid2_q[144]``
     - ``u_bank_set5.u_ram1.u_sram/A_CLK``

The 0.167 ns and 0.511 ns came from the partition of the flow before
c4cfea6, whose floorplan repair kept another margin, so its placement and
tree were not the ones of 68f1a74. The partition's own reports show where
the skew arises, at global routing::

    4_cts_report     clock core_clk sinks 3594 insertion_min 1.749 insertion_max 1.835 skew 0.085
    5_1_grt_report   clock core_clk sinks 3594 insertion_min 1.736 insertion_max 2.117 skew 0.381
    6_final_report   clock core_clk sinks 3594 insertion_min 1.595 insertion_max 1.923 skew 0.329

Of the 3,594 sinks of a partition, 3,576 lie within 0.15 ns (3.256 to
3.395 ns in ``u_port0``, flat). The other 18, the stage-2 delay line
registers ``stage2_line_q[0..15]`` and ``tag_in_q[0..1]``, arrive at 3.53
to 3.585 ns. All of them hang on one tree net, ``clknet_4_1__f__00232_``
in the branch behind the FFT's step clock gate. Its driver, a
``sg13g2_buf_8``, stands in the pin channel between chirp RAM 0 and the
stage-2 RAM (y = 873 um) and drives five leaves there and two leaves south
of chirp RAM 0 (y = 692 to 696 um), each of which clocks one ``tag_in_q``
register. The builder joined them by their straight distance. The router
took the net east along the channel on Metal5, down the east side gap on
Metal4 and back west under the RAM, 1,529 um in all, so the buffer's output
slew is 0.188 ns, the wire adds 0.057 ns and the leaves behind it take
0.225 ns where the others take 0.16 ns. At the fast corner the same 18
registers set the partition's 0.187 ns, and the rest span 0.06 ns. The block's
latest sink is one of them in ``u_port2``, whose clock pin the top reaches
0.11 ns after the other three partitions, and its earliest is a read port
register of the top.

Fix
---

After the tree is built, ``flow/scripts/cts_repair.tcl`` now looks for tree
nets with loads on the far side of the SRAM stack from their driver. Where
the net that feeds that driver comes from the loads' side, the loads get a
copy of the driver beside them, fed from the same net, so that they keep
their depth in the tree and none of their wires crosses the stack. In the
partition two buffers were copied::

    cts_repair: 1 loads of clknet_2_2_0__00232_ on a copy of clkbuf_2_2_0__00232_ beside them, fed from clknet_0__00232_
    cts_repair: 2 loads of clknet_4_1__f__00232_ on a copy of clkbuf_4_1__f__00232_ beside them, fed from clknet_2_0_0__00232_

The net in the channel is now 241 um long. The ``tag_in_q`` registers arrive
at 3.237 ns and ``stage2_line_q`` at 3.315 to 3.319 ns (``u_port0``, flat),
inside the rest of the tree, and the partition's reports give skews of 0.119,
0.176 and 0.152 ns at the tree, global routing and the final layout. The
repair round and the top's scripts are unchanged.

Results
-------

.. list-table:: Before (68f1a74) and after (flow of baba682), ns
   :header-rows: 1

   * - Figure
     - 68f1a74
     - baba682
   * - core_clk skew block-wide, slow / fast (limit 0.7)
     - 0.658 / 0.317
     - 0.406 / 0.195
   * - core_clk skew in each partition, slow / fast (share 0.35)
     - 0.329 / 0.187
     - 0.152 / 0.062
   * - core_clk skew over the top's own sinks, slow / fast
     - 0.382 / 0.120
     - 0.286 / 0.123
   * - core_clk insertion, slow (limit 5.1)
     - 3.039 to 3.697
     - 2.976 to 3.383
   * - core_clk insertion, fast
     - 1.347 to 1.664
     - 1.293 to 1.488
   * - partition setup, slow / fast (sign-off, recovery included)
     - +0.179 / +1.912
     - +0.051 / +1.918
   * - partition hold, slow / fast (sign-off, both modes)
     - +0.037 / +0.049
     - +0.083 / +0.054
   * - top setup, slow / fast (sign-off, recovery included)
     - +0.082 / +1.979
     - +0.038 / +1.953
   * - top hold, slow / fast (sign-off, both modes)
     - +0.128 / +0.017
     - +0.237 / +0.076
   * - partition setup / hold slow / hold fast (``6_final_report``)
     - +0.396 / +0.263 / +0.094
     - +0.369 / +0.223 / +0.083
   * - top setup / hold slow / hold fast (``6_final_report``)
     - +0.300 / +0.118 / +0.042
     - +0.388 / +0.222 / +0.083

Sign-off's slack, electrical and clocks checks pass at both levels, as do
``make flow-checks-port flow-checks-top``, ``equiv-final-port``,
``equiv-final-top``, ``tm2-spacing``, ``floorplan-check`` and
``tests/scan_shift.sh``. The router leaves no violation at either level.
The byte clocks stay at 0.891 to 1.120 ns with at most 0.026 ns within a
lane, and the Gray buses at 0.482 ns and 0.068 ns at worst (slow). Cell area
falls from 480,103 to 470,367 um^2 in the partition and rises from 527,257 to
534,992 um^2 at the top.

Margins lost
------------

Every figure above still meets its limit. These lost margin against 68f1a74:

- Partition setup, +0.179 to +0.051 ns, on ``u_chirp_buffer1.count_q[1]`` to
  ``u_chirp_buffer1.sum_output_q``, whose clock paths are those of 68f1a74.
  The output net of one OR gate on it was estimated at 0.187 pF at global
  routing and routed at 0.283 pF. At global routing the repair of this layout
  was taken back whole (``The repair is taken back (WNS -1.299 ...): timed in
  full, it ended worse than it began``), so the layout was routed with 100
  endpoints under the 0.2 ns margin. In 68f1a74 the same repair took on 78
  endpoints and passed, resizing 3,241 cells and adding 534 buffers. A rerun
  of this layout's repair alone with ``-skip_pin_swap`` closes at the margin.
  The repair round after routing repairs misses only, and there was none.
- Top setup, +0.082 to +0.038 ns, is the recovery of the core reset at
  ``u_core_regs.u_port_status2.frame_slot_q[1]``. The top's functional
  repair round ran all five rounds and ended 0.05 ns short of setup on its
  own extraction, where 68f1a74's had closed in three. From the second round
  on, the load repair at the start of each round left setup misses of 1.45
  to 4.48 ns (the core reset's recovery, then the address inputs of
  ``u_bank_set4.u_ram1``) for its setup repair to win back, and each reroute
  left a new miss.
- Partition hold at the fast corner in the functional mode, +0.081 to
  +0.066 ns, and the final reports' hold, at the chirp RAMs' data inputs,
  which the hold repair pads on estimates.
- Worst data slew at an SRAM input, 0.273 to 0.370 ns in the partition and
  0.271 to 0.411 ns at the top (limit 0.595 ns), and the top's worst clock
  slew, 77 to 106 ps at the typical corner (limit 150 ps). The latter is a
  leaf of the top's tree that took two bank SRAM clock pins 400 um away when
  the SRAMs were joined to the tree.
- Global route overflow, 621 to 1,020 tracks in the partition and 127 to 297
  at the top, all on edges with free tracks.
- The flat shift-mode hold at output ports, pending as ``flat_timing``, goes
  from -0.057 ns (52 endpoints) to -0.063 ns (80) at the slow corner and from
  -0.058 ns (3) to -0.075 ns (33) at the fast one. The worst are the PHY
  enables of ``u_port0``. They are judged against the mean ``scan_clk``
  arrival of the whole block, which the partitions' trees move, and the
  top's own run, against its own mean, passes them.

Not run: the whole sign-off runs, so neither DRC, LVS, IR drop nor the
antenna check was judged on these layouts. The tree of the top was not changed, although its own spread now
sets the block's earliest sink (``u_bank_set6.enable_q[1]``, 2.976 ns).

Copies sized for their loads
----------------------------

On 226dba6 the partition's pin channel is eight rows tall and the final
extraction gives the cut layers their resistance. ``make -f tools/tools.mk -f
flow/checks.mk clock-targets`` then read a ``core_clk`` skew of 0.176 ns in
each partition at the slow corner, over the 0.167 ns that we hold the
partitions to, and 0.504 ns block-wide. We traced every partition sink back
to the clock pin on ``6_final.odb`` and ``6_final.spef`` (slow corner) and
grouped the sinks by their tree buffers.

The early tail was the repair's own copy. The 34 sinks under
``clkbuf_5_20__f__00231_`` (``u_chirp_buffer1.read_q``, ``res0_data``, north
of chirp RAM 1) arrived at 1.717 to 1.734 ns, 0.03 ns ahead of the next
group, at every stage from the tree on. Their level-4 driver is the copy
``clkbuf_4_4_0__00231__far``, a ``sg13g2_buf_16`` that drives one 8 um net,
while the builder had balanced them behind the original buffer and a straight
wire across the stage-2 RAM and chirp RAM 1. The copy's output was 0.030 ns
ahead of the original's (1.431 against 1.461 ns). Sized as a ``sg13g2_buf_4``
in the same layout, the two differ by 0.004 ns and the partition's skew falls
to 0.151 ns.

The late tail is the net named in the diagnosis above,
``clknet_4_1__f__00232_``, which is still routed to 874 um round chirp RAM 0
for its one leaf south of it (``clkbuf_leaf_11__00232_``, four
``u_fft0.tw1_q`` registers at 1.893 ns). Its feeder stands in the channel
too, so the copy rule leaves it alone. The 38 butterfly 7 and 8 registers at
1.88 to 1.889 ns hang behind ``clkbuf_3_2_0__00232_`` on the east side gap,
which reaches them across the stage-2 RAM and chirp RAM 1.

Fix
~~~

``flow/scripts/cts_repair.tcl`` now sizes each copy after it is placed: it
tries the buffers of ``CTS_BUF_LIST`` and keeps the one whose loads arrive
nearest, on the placement estimate, to the loads left on the original driver.
All three copies of the partition came out as ``sg13g2_buf_4``::

    cts_repair: clkbuf_1_1__f__00231__far5441 as sg13g2_buf_4, its loads 0.044 ns from those of clkbuf_1_1__f__00231_
    cts_repair: clkbuf_3_2_0__00232__far5442 as sg13g2_buf_4, its loads 0.031 ns from those of clkbuf_3_2_0__00232_
    cts_repair: clkbuf_4_4_0__00231__far5443 as sg13g2_buf_4, its loads 0.021 ns from those of clkbuf_4_4_0__00231_

The sinks behind the copy of ``clkbuf_4_4_0__00231_`` now arrive at 1.757 to
1.834 ns. The partition's reports give 0.131, 0.151 and 0.154 ns at the tree,
global routing and the final layout (0.163, 0.208 and 0.176 ns before). Its
sinks span 1.742 ns (``u_fft0.tag_out_q[2]``) to 1.896 ns (``u_fft0.tw1_q[6]``,
the late tail above, unchanged).

Results
~~~~~~~

Both levels were rebuilt with ``make route-top`` and ``make -f tools/tools.mk
-f flow/flow.mk final-port final-top`` on four threads, and read with
``make -f tools/tools.mk -f flow/checks.mk clock-targets`` and ``signoff run
signoff/NAME.toml -j 4 --only slack,electrical,clocks`` (``--out
build/so_skew2_port`` and ``build/so_skew2_top``).

.. list-table:: Before (226dba6) and after (flow of this change), ns
   :header-rows: 1

   * - Figure
     - 226dba6
     - this change
   * - core_clk skew in each partition, slow / fast
     - 0.176 / 0.100
     - 0.154 / 0.114
   * - core_clk skew block-wide, slow / fast
     - 0.504 / 0.255
     - 0.463 / 0.285
   * - core_clk skew over the top's own sinks, slow
     - 0.362
     - 0.289
   * - core_clk insertion, slow
     - 3.150 to 3.654
     - 3.143 to 3.606
   * - partition setup / hold (sign-off, worst of all modes and corners)
     - +0.441 / +0.060
     - +0.231 / +0.061
   * - top setup / hold (sign-off, recovery included)
     - +0.285 / +0.068
     - -0.119 / +0.058

The skew targets are met, but both levels lost setup margin, and the top now
fails sign-off's slack check on one recovery path. Neither path passes
through a clock tree that this change touched:

- The partition's worst path is a 3.0 ns ``set_max_delay
  -ignore_clock_latency`` read of the lane 1 elastic buffer,
  ``u_lane_rx1.u_buffer.storage_q[1][3]`` to
  ``u_deskew_merge.head_entry_q[13]``. It has the same cells as the worst
  path of 226dba6 (``storage_q[5][5]`` to ``head_entry_q[15]``, +0.441 ns),
  including three hold buffers that the repair round after routing puts in
  front of ``head_entry_q``, but an ``o21ai_1`` on it drives 39.6 fF where
  that one drove 27.9 fF. The functional hold slack at that pin is +0.483 ns
  at the fast corner.
- The top's miss is the recovery of the core reset,
  ``u_core_reset_sync.stage_q[1]`` to ``u_bank_set0.data0_q[22]/RESET_B``,
  -0.119 ns through 40 buffers of the reset net (5.9 ns). The top's functional
  repair round ran all five rounds and left this miss. Its worst setup is
  +0.131 ns, at ``u_bank_set4.u_ram1`` ``A_DIN[25]``.

The margins above are those of one layout at each level, and every change
to the partition places, repairs and routes the top again. We did not
separate the share of this change from that of the rebuild.

Also tried
~~~~~~~~~~

Each was built to the final partition layout only, on top of the sizing:

- Moving a leaf buffer that sits across the stack from both its driver and
  the feeder onto the nearest net of the same level and branch on its own
  side. Unbounded, it moved 12 leaves, some by 260 um, and gave 0.197 ns.
  Limited to the 60 um span of a sink cluster, it moved three, among them
  ``clkbuf_leaf_11__00232_`` onto ``clknet_4_8__f__00232_`` (20 um), and
  shortened ``clknet_4_1__f__00232_`` from 874 to 147 um. The skew was
  nevertheless 0.200 ns, because ``clknet_5_14__f__00231_`` (538 um across
  chirp RAM 0, no routing rule) came out 0.07 ns later than before.
- The same with ``-apply_ndr full`` in ``CTS_ARGS``, so that every tree net
  but those at the registers gets the builder's non-default rule: 0.143 ns,
  but the worst path of the partition came out 0.077 ns worse than with the
  sizing alone on the flow's own extraction, so it was not built further.

Not run: the whole sign-off runs, ``flow-checks``, the equivalence checks
and the flat timing of the rebuilt layouts.

Outcome
-------

The sized copies were tried once more on the flow with the shift-mode
changes of ``runs/shift_mode.rst`` (commit b71c80c merged with 403a59f). The
partition's skew came out at 0.154 ns again and the block's at 0.464 ns, but
the flat timing of that layout (``make -f tools/tools.mk -f flow/checks.mk
layout-reports``) failed the functional mode at the slow corner on one
endpoint by 3.769 ns and the shift mode's output hold by 0.044 ns at 47 ports.
The sizing therefore stays out of the flow, and the layout of b71c80c keeps
the clone-only tree of baba682.

On that layout ``make clock-targets`` reads 0.504 ns block-wide (at most
0.511 ns) and 0.176 ns in each partition at the slow corner, and 0.256 ns and
0.100 ns at the fast corner. The partition's figure misses the 0.167 ns of
68f1a74 by 0.009 ns. Three attempts were made: copies of the tree buffers
across the SRAM stack (met, 0.152 ns, with vias read at 0.002 ohm), the same
copies sized for their loads (met, 0.154 ns with the vias' own resistance,
but the top lost its setup margin on the rebuild), and moving stray leaves to
a tree net on their own side of the stack (0.197 to 0.200 ns, and 0.143 ns
with double-width clock wires, which cost the partition's worst path
0.077 ns). The remaining cause is the late tail of the delay RAM channel's
tree net, which still runs round chirp RAM 0 to four ``u_fft0.tw1_q``
registers, and the butterfly 7 and 8 registers fed through the east side gap.
Note also that 0.167 ns was measured with the vias at 0.002 ohm, and the
layout of 68f1a74 reads 0.373 ns in each partition with the vias' own
resistance (commit 2bdac36).
