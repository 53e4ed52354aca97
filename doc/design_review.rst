Evreux-CSIRX design review
==========================

The plan was reviewed before design work, from the block implementation
specification and the plan alone, by working concrete cases through it. Every
finding below was shown with a failing case and is fixed in the plan. The
last column names the test or run that covers it. Testbench runs are named by
their ``+test=`` argument. Where the cover is a run of a later stage, the row
says so until the run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 774-byte chirp leaves 194 bytes on lanes 0 and 1 and 193 on lanes 2
       and 3. Popping all four lanes together never completes the last word,
       and the next packet's sync bytes are merged into it.
     - high
     - The merge pops with byte enables, and a lane whose end mark has been
       popped leaves later words. The packet ends on its word count, the CRC
       folds with byte enables, and every packet is its own burst starting
       lane-aligned.
     - ``+test=errors``: long packets of every length modulo 4 at the full
       four-byte skew.
   * - R2
     - A lane whose clock stops, whose enable clears, or whose sync byte is
       corrupted in mid-packet lets the other lanes' buffers fill in about
       140 ns, and only a core reset recovers.
     - high
     - A full buffer drops bytes and flags it. A lane empty past the skew
       window, a lane disabled, lanes that end out of order or a new start
       mark on a lane still in the packet aborts the packet, flushes every
       lane to its next start mark and counts one deskew error. A start mark
       that no other lane joins is dropped, and after an abort it counts no
       second error. A word short of a byte is a CRC error only when the
       burst ends after it.
     - ``+test=lanes``: a lane disabled, a lane clock stopped, sync bytes
       corrupted and a burst broken and started again on one lane, each
       followed by packets received correctly. It passes since the merge
       aborts on lanes that end out of order and drops a lone restart
       (commit 6da3a93).
   * - R3
     - At 512 cycles between chirps of one channel, the last difference
       write-back meets the next chirp's first write on port A, and one cycle
       of start latency puts a port B read and a port A write on address 255
       in one cycle. At one datapath the per-channel rule admits chirps that
       the shared datapath has not finished.
     - medium
     - Write-backs have priority through a holding FIFO in front of port A.
       The admission threshold is derived from the RTL's latencies, and at
       one datapath admission also follows the shared datapath.
     - ``+test=overrun``: chirps of each channel at the threshold and one
       cycle under it (overrun counted, no bin corrupted), at one datapath in
       CI and at two from a package copy, and seen to fail with the
       testbench's threshold moved by one either way. The ``one_address`` assertions of the chirp
       and stage-2 RAM wrappers, which were seen to fire with the threshold
       lowered, hold in every run.
   * - R4
     - Stages 2 to 8 step only on new samples, so the last 127 bins of a
       frame's last chirp stay in the FFT and its slot never completes.
     - medium
     - The datapath steps on zero input after the last chirp or when input
       stops, until every bin is out, and realigns its counters.
     - ``+test=errors`` (a one-chirp frame and frames of odd length) and
       ``+test=dsp`` (frames of four, one and two chirps), every last chirp
       read back.
   * - R5
     - A one-cycle core event launched on a core edge between two
       ``axi_clk`` edges is never sampled by the register file, so half of
       the events are lost while timing passes.
     - medium
     - Events become sticky flags and counters on ``core_clk``, read as
       levels on ``axi_clk``. A clear acts in one core cycle, and a set
       meeting a clear wins.
     - ``+test=registers``: events at random gaps, so on odd and even core
       cycles, counted exactly. ``tests/core_regs.sh``: a set and a clear,
       and a count and a clear, swept from three cycles before to four after
       each other, leave the flag and the counter at 1. It fails when the
       clear is made to win.
   * - R6
     - In scan shift the reset synchronizers and reset registers are on the
       chains, so the first 0 shifted through one resets its domain and the
       chains lose their load.
     - medium
     - In ``scan_mode`` the reset registers pass their pins, which the
       tester holds inactive, and the lane resets are forced off. Reset
       crossings get ``func``-only constraints.
     - ``tests/scan_shift.sh``: a walking one and random bits through every
       chain of the placed partition and the placed top, with the chain
       lengths traced from the netlists. Every reset register is on a chain
       (13 per partition, 10 in the top) and no load is lost. The script
       fails with a reset bypass forced to its register. Run again on the
       top whose chains end with its own registers behind ``u_port3``
       (``runs/signoff_first_pass.rst``): eight chains of 2,789 to 2,860
       stages, 0 mismatches.
   * - R7
     - 7,000 delay-line flops, 1,900 scan flops and tie cells need about
       0.68 mm^2 of standard cells in a partition against 0.56 mm^2 that fit,
       which makes the die about 7.7 mm^2.
     - high
     - Stage 2's delay moves into a ``RM_IHPSG13_2P_64x32_c2``, and
       utilization counts the core outside macros and halos. That did not
       suffice at two datapaths, so ``FFT_DATAPATHS`` is 1.
     - First synthesis and placement: at two datapaths 0.62 mm^2 before
       scan, 84% of the free core, and a first placement at 95% where repair
       does not converge. At one datapath 0.375 mm^2 before scan, 46% of the
       three-macro core, and a first placement at 54% with +0.245 ns of
       setup slack (``runs/port_one_datapath.rst``).
   * - R8
     - A bank column is 239 TopMetal1 tracks wide, but read data registered
       at each SRAM and selected in C2 needs at least 276 wires across the
       S3 and S4 rows.
     - medium
     - Read data is registered at each SRAM and selected by port within
       the channel it faces. Both of channel 1's SRAMs in a column face C1,
       so channel 1 never writes across a pair. The top's registers are
       placed in groups by channel, and the north pins alternate the two
       slots of a channel.
     - Top placement and route estimate (``runs/top_congestion.rst``). The
       data flow needs about 160 nets per column across the lower pair,
       because channel 0's write bus and ``res1_*`` cross too, and the SRAMs
       obstruct Metal4 entirely. The nets across S1/S2 and S3/S4 went from
       950 and 585 to 645 and 603, at most 197 in one column against about
       240 TopMetal1 tracks, and the overflow from 20,826 to 1,978 (4.0% of
       the die over capacity). The routed top (``runs/top_route.rst``) leaves
       13 gcell edges one track over the adjusted capacity in global
       routing, each with free tracks, and detailed routing ends with 0
       violations. The detours that remain round the SRAM pairs came out in
       sign-off as loads and slews over their limits, which the repair
       round on the routed wires now clears (``runs/signoff_first_pass.rst``,
       picture ``doc/images/evreux_csirx_routed.png``).
   * - R9
     - A planned 0.4 ns SRAM clock lead uses most of the 0.7 ns block-wide
       skew, while the read paths close without it (about 0.55 ns of slack
       at the slow corner).
     - medium
     - No planned lead. Skew is split 0.35 ns inside a partition, 0.2 ns
       across the partitions and the top's sinks, and 0.15 ns of margin.
     - Routed partition (``runs/port_outline.rst``, ``runs/port_route.rst``):
       core insertion 1.695 to 1.869 ns, skew 0.174 ns, and lane trees of
       0.82 to 0.94 ns with at most 17 ps of skew. Routed top
       (``runs/top_route.rst``): 3.026 to 3.346 ns over the top's registers,
       its SRAMs and the partitions' registers, a block-wide spread of
       0.320 ns against 0.7 ns. Flat on the routed block
       (``make clock-targets``, ``runs/signoff_first_pass.rst``): 3.039 to
       3.697 ns over 19,324 registers and 40 SRAM clock pins, 0.658 ns
       block-wide, 0.329 ns inside each partition and 0.382 ns over the
       top's own sinks.
   * - R10
     - Two byte clocks plus five core cycles exceed the 10-cycle latency at
       450 Mb/s (10.3 cycles), and the elastic buffer's data also crosses
       under the 3.0 ns bound.
     - medium
     - The sync search runs on the capture register and the buffer is
       written in the same byte clock, and lane read data is registered in
       the core domain. The bound from the pin, with the full 3.0 ns
       pointer path and the routed byte-clock insertion, is 7.1 cycles at
       900 Mb/s and 9.8 at 450 Mb/s.
     - ``tests/frontend_latency.sh``: worst 6.39 core cycles at 900 Mb/s and
       9.10 at 450 Mb/s over 24 bursts with four byte times of skew. At 450
       Mb/s the bound keeps 0.2 cycles to the limit of 10. The test fails
       with its limit set to 5.
   * - R11
     - The top's core registers sit at about 4.6 ns of insertion and a short
       ``axi_clk`` tree at about 1 ns, so every AXI-to-core bit needs about
       3.7 ns of hold delay.
     - medium
     - The ``axi_clk`` tree is balanced to the ``core_clk`` insertion of the
       registers it exchanges data with, which are placed together at the
       west end.
     - Routed top (``runs/top_route.rst``): the ``axi_clk`` registers sit at
       3.136 to 3.148 ns, their mean 0.043 ns ahead of the 230 core registers
       they exchange data with, and functional hold at sign-off is +0.089 ns
       slow and +0.019 ns fast. Flat timing across the hierarchy
       (``make flat-timing``, ``runs/signoff_first_pass.rst``) passes the
       functional mode at both corners, ``axi_clk`` hold +0.123 ns and
       ``core_clk`` hold +0.002 ns at the fast corner; its only misses are
       shift-mode holds at output ports counted from the flat mean arrival,
       listed in ``signoff/pending``.
   * - R12
     - At ``FFT_DATAPATHS`` = 1 a port sustains half the rate, so the
       throughput goal of 995 cannot be met.
     - low
     - The first synthesis (35,550 cells per partition at two datapaths,
       21,440 at one) set ``FFT_DATAPATHS`` to 1. The goal now states the
       rate that the specification accepts at one datapath, one sample every
       two cycles (at least 495).
     - ``+test=workload`` gives 500 samples per kilocycle at one datapath
       (1000 at two from a package copy), which the top's sign-off run
       judges against the goal.

Lower-severity points are also fixed in the plan. A DSP beat never pairs
chirps of different numbers, because the slot is shared by the channels of a
port. ``dsp_req_ready`` does not depend on the same cycle's address, because
requests are queued. The ports write in staggered phases and the drain
deadline is derived. In ``shift`` every output has an output delay on
``scan_clk``. The core's configuration copies are not reset by ``axi_rst_n``
alone. The 2P macro's read takes 5.3 ns at the slow corner. Plain delay flops
have no reset pin to tie. The top's channels have vertical straps for their
own cells.

A second review of the plan found four more cases that held:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A burst with an unreadable header moves no chirp number, so every
       later chirp of the frame shifts by one and chirps of different
       numbers pair in a valid beat.
     - high
     - Chirps are numbered from one position count per port since the frame
       start, which failed bursts also advance. The alternating order gives
       the lost chirp's channel and slot, and it is marked lost.
     - ``+test=errors``: uncorrectable headers, sequence skips and length
       errors in mid-frame, with the later chirps read back in their slots.
   * - S2
     - AXI writes are accepted and lost while only the core is in reset.
     - high
     - Ready is low while either reset is active and until the core
       registers have left reset. A write that a core reset interrupts is
       answered SLVERR.
     - ``+test=resets`` (a core reset alone in mid-traffic, and accesses in
       the first cycle after it) and ``+test=reset_sweep`` (a core reset in
       each core cycle of an AXI write), both also from three random start
       states (``tests/run_random_start.sh``).
   * - S3
     - With slots restarting at 0 in every frame, the drain time is gone
       unless frames hold a multiple of four chirps. A six-chirp frame
       rewrites slot pair 0 one packet after completing it.
     - medium
     - The slot ring continues across frames. Each frame starts at the slot
       pair after the last one used, reported in FRAME_STATUS.
     - ``+test=workload``: three six-chirp frames per port back to back with
       only frame end and frame start packets between them, every slot pair
       read back. ``+test=overrun`` overwrites full slots on purpose.
   * - S4
     - The top strip has no area budget. At 680 um the 16 bank SRAMs with
       10 um halos take 1.79 of 2.22 mm^2, and 18,000 cells of 21.8 um^2
       need 0.39 mm^2, about 90% of what is left.
     - medium
     - 20 um partition channels, a 3,200 um die and a 745 um strip (6.99
       mm^2, about 65% full). The outline is decided from the top's first
       synthesis area.
     - First synthesis of the top: 0.31 mm^2 before scan (0.38 with scan
       flops), 89% of the 680 um strip and 64% of the 745 um strip. The run
       record ``runs/top_outline.rst`` takes the 3,200 x 2,185 um die with
       19.80 um channels, where the top places at 67%.

Review of the one-datapath plan
-------------------------------

The plan at ``FFT_DATAPATHS`` = 1 was reviewed again in the same way. Findings
O14 to O18 are behaviour that the documents left undefined.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - HS trail bytes differ per lane. With lane 2 ending at the CRC word
       while lane 3 still carries a trail byte, the end-order rule aborts a
       good chirp at its last word.
     - high
     - The merge reads the header, so it knows which lanes owe a byte of
       each word, and checks the end order only for those. After the last
       word every lane drains to its end mark without a check, and an abort
       there neither pulses nor counts (commit 72480b9).
     - ``+test=trail``: 0 to 4 trail bytes chosen per lane, and the two
       orders of the case.
   * - O2
     - The lane enable outputs and the scan ports in ``func`` were said to
       miss their budgets by 1.2 to 1.8 ns, counting the full clock
       insertion against a fixed external delay.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       registers (``at_mean_arrival``), so the insertion cancels. The
       routed partition meets core_clk, lane enables included, by +0.488 ns
       (``runs/port_outline.rst``). On the routed top every core_clk path
       meets, lane enables and ``scan_out`` included, by +0.263 ns in the
       flow and +0.023 ns at sign-off (slow), with functional hold +0.089 ns
       (``runs/top_route.rst``). The ``scan_in`` paths failed there only
       under a crossing bound that commit 7307e42 limited to register-fed
       scan inputs. They have not been timed again since.
     - ``runs/port_outline.rst``, ``runs/top_route.rst``
   * - O3
     - A frame that ends on channel 0, followed at once by the next frame's
       channel 0 chirp, puts two chirps of channel 0 ``P + 2Q`` (672 cycles)
       apart, under ``THETA`` (775). The chirp is refused, and the drain
       deadlines for ``u`` = 1 and 3 described an overwrite that does not
       happen.
     - medium
     - No RTL change. The plan states that ``THETA`` holds across frames,
       so that chirp is refused as an overrun and reported lost, and that a
       transmitter must leave 157 cycles (1.05 us) after the frame start to
       keep it. The two deadline rows are recomputed (2,428 and 1,296
       cycles at 450 Mb/s).
     - ``+test=overrun``: port 3 ends a frame on channel 0 and sends the
       next frame's channel 0 chirp at once.
   * - O4
     - The front-end latency bound left out the byte-clock insertion. At
       the 2.7 ns that the budget allows it reaches 10.06 cycles at
       450 Mb/s.
     - medium
     - The latency table has an insertion row (0.94 ns routed, 0.14 cycles)
       and the capture and pointer registers have a budget of 2.0 ns. The
       bound is 9.8 cycles at 450 Mb/s, and the limit is met from about
       430 Mb/s up.
     - ``tests/frontend_latency.sh`` (zero-delay pointer paths) and the
       routed lane insertion of 0.82 to 0.94 ns (``runs/port_route.rst``).
       Latency on a netlist with delays has not been run.
   * - O5
     - The 16-cycle skew window holds four byte times only down to about
       340 Mb/s. At 300 Mb/s every packet with full skew is aborted, and no
       minimum lane rate was given.
     - medium
     - Window of 64 core cycles (commit 4e65261), which holds four byte
       times down to about 78 Mb/s. The minimum lane rate is 80 Mb/s.
     - ``+test=slow_lanes``: full skew at 300 Mb/s. 80 Mb/s itself has not
       been simulated.
   * - O6
     - An unreadable short packet took a chirp position. An uncorrectable
       frame end moved the next frame's base onto a full pair (a), an
       uncorrectable frame start paired chirps of different numbers (b),
       and one inside a frame renumbered every later chirp (c). Both
       channels of a chirp reaching one lane only lose their positions with
       no error (d).
     - medium
     - An unreadable burst takes a position only when it carries at least
       128 words, the length of a chirp, and the frame base follows the last
       position used (commit 72480b9). Cases a to c are fixed. Case d stays
       open.
     - ``+test=numbering``: an uncorrectable frame start, frame end and
       short packets inside a frame, with every later chirp in its slot.
       Case d: none.
   * - O7
     - A read that misses the drain deadline cannot be seen. Software clears
       the full flags, reads while the next chirp overwrites the pair, and
       no flag or overrun tells it the read was torn.
     - medium
     - A slot's full flag is cleared when the next chirp's first output
       reaches the top (``E + 3``), 2 to 5 cycles before its first SRAM
       write, and the slot overrun is counted there (``E + 4``) if the flag
       was still set (commit 5f3a302). Software reads the flags, the beats
       and the flags again, and a full bit still set proves an intact read.
     - ``+test=late_reader``: a reader that starts late sees the flag
       cleared and the overrun raised.
   * - O8
     - The partition outline, sized for two datapaths, started at about 47%
       of its rows, under the specification's 62%.
     - medium
     - The partition is 777 x 1,179.18 um, 207 rows for a 62.1% start
       (commit ad65df5). The top keeps 45 of the 69 freed rows in its strip
       and the die is 3,200 x 2,094.28 um, 6.702 mm^2 (commit 30d2b5f).
     - ``runs/port_outline.rst``: placed 0.711, routed core_clk +0.488 ns
       with 0 DRC, and the floorplan check, which fails on the old outline.
   * - O9
     - A write accepted just before an AXI reset was thought to be lost with
       the AXI slave, and a core reset falling shortly before the response
       edge could clear the core registers and still be answered OKAY.
     - medium
     - The first part holds as written, because the write's command and
       hand-off registers are cleared by the core reset only. For the
       second, the response is taken from a core register loaded with the
       write's decoded strobes (``write_taken_q``), so OKAY means the core
       registers took the write (commit 18f245a).
     - ``+test=reset_sweep`` (a core reset in each cycle of an AXI write)
       and ``+test=resets``.
   * - O10
     - The sustained-throughput figure can never reach 995 at one datapath.
     - medium
     - The goal states the one-datapath rate, at least 495, as for R12.
       The figure's value at 900 Mb/s lanes has not been measured.
     - ``+test=workload`` (500 at 450 Mb/s), judged by the top's sign-off
       run.
   * - O11
     - The 10-entry early end of the window lets a stopped lane push the
       others past 16 entries at 900 Mb/s, with spurious overflow flags.
     - low
     - The window ends at 7 visible entries (commit 4e65261). The leading
       lanes hold at most 4 while they wait at full skew.
     - ``+test=lanes``: with a lane clock stopped in mid-packet the fullest
       buffer reached 11 of 16 entries in a monitored run, and no overflow
       was flagged.
   * - O12
     - The plan gave ``irq`` as the OR of IRQ_STATUS and IRQ_ENABLE, the
       interface as their AND.
     - low
     - Both documents give the OR over the bits of IRQ_STATUS AND
       IRQ_ENABLE, which is what the RTL does.
     - ``+test=registers``: ``irq`` stays low with flags set and no enable.
   * - O13
     - The IR-drop split named 18 mV of 1.2 V at the typical corner, which
       is 3.3% of 1.08 V for both levels together.
     - low
     - Each level gets 1.5% of the supply of the corner at which it is
       measured.
     - IR-drop analysis has not been run.
   * - O14
     - The edge at which ``irq`` follows again after an AXI reset.
     - low
     - The 3rd ``axi_clk`` edge at which ``axi_rst_n`` is seen high.
     - ``+test=resets`` checks ``irq`` low during the AXI reset and high
       after it. A check of the exact edge: testbench run to be added.
   * - O15
     - The latency between a lane's ``enable`` output and its byte side
       leaving reset.
     - low
     - No RTL change. The interface states it: the byte side leaves reset 2
       byte-clock edges (3 if the first stage resolves late) after the
       ``enable`` rises, and bytes sampled before are ignored.
     - Testbench run to be added.
   * - O16
     - Lanes enabled in mid-traffic, with one lane finding its sync byte
       alone.
     - low
     - A lone start counts nothing while any lane is disabled and until the
       first burst received on all four lanes (commit e423f5d).
     - Testbench run to be added.
   * - O17
     - A virtual channel changed while a packet is in flight.
     - low
     - No RTL change. The packet keeps the channel of its header, and the
       change acts from the next header.
     - Testbench run to be added.
   * - O18
     - The minimum lane rate, and byte clocks stopped in LP.
     - low
     - 80 Mb/s minimum. A clock stopped in LP only leaves the write side's
       copy of the read pointer stale on the full side, current two byte
       clocks after the restart.
     - ``+test=slow_lanes`` (300 Mb/s). A byte clock stopped in LP:
       testbench run to be added.

Review of the closure changes
-----------------------------

Four changes of the closure work were reviewed in the same way, from the
requirements, the plan and the interface specification alone: the eight-row
pin channel in front of the stage-2 RAM, the copies of partition tree buffers
beside loads across the SRAM stack, the shift-mode reference at the pins with
the hold cuts on the partitions' shift views, and the shift-mode hold pass of
the partition's route repair round. The review recomputed the rows, the
macro positions, the skew shares and the boundary budgets on the layout of
commit b71c80c.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - C1
     - The skew split gives the top's own sinks no share. They span 3.150 to
       3.518 ns (0.368 ns), so the block's 0.504 ns overruns the 0.2 ns
       share by 0.128 ns, and a partition at its full 0.35 ns would leave
       0.022 ns of the 0.15 ns margin.
     - medium
     - The plan's split is now 0.2 ns inside a partition, 0.35 ns over the
       top's sinks and the partitions' pin offsets, 0.15 ns margin. The
       check holds the specification's 0.7 ns and reports each region.
     - ``make clock-targets``: 0.176 ns in each partition, 0.504 ns
       block-wide (``runs/core_clk_skew.rst``).
   * - C2
     - The copy rule leaves 26 loads on nets that cross the stack, among
       them ``clknet_4_1__f__00232_`` to the ``u_fft0.tw1_q`` registers,
       the partition's latest sinks. The root also crosses, and chirp RAM 1
       is placed by its origin, not its clock pins.
     - low
     - Release 1.1: the copy rule judges a load by its pin, so chirp RAM 1
       counts on the side of its clock pins, and gives each far side its own
       copy. Copies fed across the stack at every level were tried and put
       the skew to 0.632 ns, so 15 to 17 loads stay on crossing nets, and the
       repair round after routing balances the partition's leaves on the
       extraction instead: 0.154 ns in each partition.
     - ``runs/port_floorplan_1_1.rst``; ``make clock-targets``.
   * - C3
     - Flat timing takes ``u_axi_regs.address_held_q`` as the shift
       reference and sign-off ``u_bank_set1.data1_q[56]``. For
       ``dsp_rsp_data[178]`` shift hold is +0.006 ns flat and +0.218 ns in
       sign-off, and the interface gave no time in nanoseconds.
     - medium
     - The interface specification now gives the reference's arrival at
       each corner. The flat check keeps its nearest top register, whose
       reconvergence credit differs by 0.036 ns, and its margin is stated
       as thin.
     - ``make flat-timing`` and the top's sign-off run
       (``runs/release_1_0.rst``).
   * - C4
     - The partitions' shift clock was said to come 0.6 ns later on average.
       The run gives the block's mean 0.623 ns after the top's, which puts
       the partitions' about 0.80 ns after it.
     - low
     - The interface states the 0.623 ns of the run.
     - ``runs/shift_mode.rst``.
   * - C5
     - The partition's shift hold pass repairs holds at scan flops' D pins,
       which take their scan input in shift: 39 endpoints, worst
       -0.004 ns at ``head_entry_q[6]/D``, 196 hold buffers, some on the
       3.0 ns bounded elastic-buffer read.
     - medium
     - Release 1.1: the partition's shift constraints cut hold at every scan
       flop's D pin. The shift pass pads 6 ends with 60 buffers, none at a
       scan flop's D pin, and the top's pass keeps its guard.
     - ``runs/shift_hold_cut.rst``; ``tests/scan_shift.sh``.
   * - C6
     - The floorplan script counts the channel twice in the stack height
       (453.29 um against 413.05 um), so the stack is not where the cells
       above and below have equal density: 68.8% south, 31.6% north.
     - low
     - Release 1.1: the stack height is taken from the placed SRAMs and
       gaps, and the stack stands where the rows south and north come out at
       70.9% and 70.6%. The floorplan check fails where they differ by over
       10 points.
     - ``make floorplan-check``; ``runs/port_floorplan_1_1.rst``.
   * - C7
     - The frozen netlist's 381,340 um2 over the 207 rows start at 63.1%,
       not 62%, and the keep-out text did not give the 2 um back edge that
       the channel rows count on.
     - low
     - Release 1.1: four more rows, 211 in all, start the frozen netlist at
       61.9% (777 x 1,194.30 um, 0.928 mm2). The plan states the 2 um
       back-edge keep-out.
     - ``make utilization`` (0.619), ``make floorplan-check``.

The review found the rest to hold: the channel is exactly eight rows between
the 2 um back halo of chirp RAM 0 and the 10 um keep-out of the stage-2 RAM,
the partition keeps 207 rows, the pair gap and the top halo fit, insertion is
at most 3.654 ns, and every PPI, ``cfg_*``, ``sts_*`` and ``res*`` bit that
the hold cuts cover reaches only D pins of scan flops.

Review of the release 1.1 changes
---------------------------------

The changes of release 1.1 were reviewed in the same way, from the
requirements, the plan, the interface specification and the run records that
the plan cites: the partition's 211 rows, the stack placed by density, the
tree builder's bounds and the clock balance after routing, the shift hold cut
at scan flop data inputs, the views and layout reports at each corner's own
wires, and the dont-use list at every stage.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - D1
     - Chirp buffer 1's registers stand in the eight-row pin channel
       (y 899.64 to 929.88 um) while chirp RAM 1's pins face north at
       1,157.57 um, so each data net climbs a side gap. That path is now the
       partition's worst, ``u_chirp_buffer1.read_q[12]`` to ``A_DIN[25]``,
       +0.155 ns against +0.441 ns for release 1.0's worst, and the channel is
       the densest band (0.785).
     - medium
     - None in this release. The path meets setup at sign-off and in the
       flat timing (+0.046 ns, thin). Keeping chirp buffer 1 north needs more
       north rows and a region, which moves the stack and the tree again.
     - Sign-off's slack check; ``make flat-timing``.
   * - D2
     - The corner factors scale capacitance only (1.12 and 0.88), while
       sign-off's help speaks of max and min RC. The fast-corner hold margins
       of the flat timing and the routed-layout checks are of the size of
       the difference seen before (about 0.02 ns).
     - medium
     - Checked: sign-off's own corner extractions scale capacitance only
       (``*C_UNIT 1.12 PF`` and ``0.88 PF``, ``*R_UNIT 1 OHM``), with the same
       rules and cut resistances. The flow's extraction of the partition
       holds 5.2% more capacitance than sign-off's (168.0 against 159.7 pF
       over 28,429 nets), so its fast-corner hold reads slightly later. The
       release's hold figures are sign-off's own.
     - The whole sign-off runs (``runs/release_1_1.rst``).
   * - D3
     - The plan's exceptions table still listed only the cut to the
       synchronizer first stages in shift, and said that the table holds all
       exceptions. Review rows C5 to C7 were out of date.
     - low
     - The table now gives the cut at every scan flop's D pin with its proof,
       and C2, C5, C6 and C7 are closed with their runs.
     - ``tests/scan_shift.sh``; ``runs/shift_hold_cut.rst``.
   * - D4
     - The top's own sinks span more than their 0.35 ns share (0.368 ns in
       the closure review, 0.435 ns in release 1.1 at the slow corner), so
       the split cannot be met as written.
     - low
     - None. The plan states each region's span against its share. In
       release 1.1 the block's skew was 0.627 ns, set by the core reset
       synchronizer clocked 0.3 ns ahead. In release 1.2 that lead is gone,
       the top's own sinks span 0.357 ns and each partition's 0.198 ns, and
       the block's skew is 0.548 ns at the slow corner
       (``runs/release_1_2.rst``).
     - ``make clock-targets``.
   * - D5
     - The plan's area text still said that the shorter partitions freed 69
       rows and the die shrank by 24, the figures of release 1.0.
     - low
     - Restated for 1.1: 65 rows freed, 45 kept, the die shrinks by 20.
     - ``make utilization``.

The review found the rest to hold: 61.9% over 211 rows and the outline goals,
the 103-row stack with 197 rows south, 8 in the channel and 6 north as the
density report gives them, the boundary slack after the clock balance (hold
into the partitions about +0.08 ns in shift at the fast corner), the shift cut
reaching only scan flops with every SCD, delay-line D and lockup latch still
timed, and the dont-use swap keeping function and pins. It noted that the
clock balance judges a buffer's overshoot before the nets are routed again,
and does not judge it again on the new extraction.

Review of the release 1.2 changes
---------------------------------

The changes of release 1.2 were reviewed from the requirements and the plan
alone: the partition's SRAM stack with chirp RAM 1 facing the channel, the
partition's core tree split by the parts of the stack, and the core reset's
release distributed by region. The review worked each case on the first
routed layout of the new partition.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - E1
     - 6 of the 28 stage-2 read registers (``stage2_line_q[5]``, ``[8]``,
       ``[9]``, ``[10]``, ``[24]``, ``[27]``) stand south of chirp RAM 0, at
       y 722 to 737 um, while the stage-2 RAM's read pins face the channel.
       Their reads round the stack are the partition's six worst paths,
       +0.340 to +0.357 ns against +0.570 ns at the pins, and the +0.3 ns
       goal holds by 0.04 ns. With the spare cells the worst fell to
       +0.167 ns.
     - medium
     - Timing-driven placement had put a buffer between each of these pins
       and its register, so the step that moves read registers to their
       SRAM pins passed them by. It now follows a buffer to its register and
       moves both (78 registers moved, from 64).
     - Sign-off's slack check and its +0.3 ns goal; sign-off setup +0.336 ns
       on the layout with spare cells.
   * - E2
     - The builder joins the mux to the taps by a trunk that crosses the
       stack three times: the north tap, 15 um from the mux, is fed through
       the south and the channel, about 2.3 mm and 8 buffers. Six tree nets
       have driver and loads on both sides of an SRAM. The north port
       registers are clocked at up to 2.02 ns, over the plan's 2.0 ns
       partition share, and with no balance after routing nothing corrects a
       rebuild whose trunk detours.
     - medium
     - A trunk of our own down the west gap, with delay buffers inside the
       parts, was built and dropped: 2.2 to 2.4 ns of insertion and 0.40 ns
       routed (``runs/port_floorplan_1_2.rst``). The plan states that the
       builder balances the taps by its own trunk, and the partition's
       insertion of about 2.1 ns against its 2.0 ns share. The block's 5.1 ns
       limit and 0.7 ns skew are held by the clock target check.
     - ``make clock-targets``; sign-off's clock checks.
   * - E3
     - The planned copies of the synchronizer's second stage all take the
       first stage's output across the strip, about 2.0 ns to the far copy
       and 0.2 ns to the near one. A first stage that resolves late can be
       taken by the near copy and not by the far one, so two regions leave
       reset one edge apart, and a bank set then writes in the read port's
       phase, a read and a write in one cycle of a single-port SRAM. Sign-off's
       crossing check fails the built copies ("stage 1 of 2 must feed one
       flip-flop of its own clock and nothing else").
     - high
     - Not built so. One synchronizer drives a buffer tree that the
       placement hook builds by region and keeps from repair: recovery
       +3.278 ns at sign-off, removal +0.682 ns at the fast corner
       (``runs/core_reset_tree.rst``).
     - ``signoff run --only crossings``; ``make flat-timing``.
   * - E4
     - The channel is 83.4% full at placement and 92.4% once routed
       (26,987 um^2 of cells in 29,194 um^2 of rows), 15.8 points over the
       south, past the floorplan check's 15 points had it run on the routed
       layout. About 2,200 um^2 of free sites are left there for an ECO.
     - low
     - None. The rule judges the placement, before the tree and hold
       buffers that fill the channel, and the routed channel routes clean.
       The spare cells spread over every band of rows, the channel included,
       and an ECO in the channel takes them first.
     - ``make floorplan-check``; the spare-cell item of ``make
       flow-checks-port``.

The review found the rest to hold: 195, 10 and 6 rows with every keep-out
clear of the rows, 61.9% at the start, the side gaps' 154 tracks a layer
against at most 120 nets through them, chirp buffer 1 in the channel with
every net on chirp RAM 1's pins inside it, one clock gate with registers in
two parts and both its taps, the partition's clock checks in both modes, and
its reset recovery (+1.518 ns) and removal (+0.253 ns).

Release 1.2 also closes finding D1 (chirp buffer 1's write path is no longer
among the worst) and explains D2 (``runs/extraction_capacitance.rst``).


Review of the release 1.3 changes
---------------------------------

The plan's power recovery (delay-line banks, clock gates on the core
registers, the partition's reset tree) was read against the requirements
and broken with concrete cases before it was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1. The first draft kept the turn one-hot. An upset from 0001 to
       0101 in ``u_delay4`` stayed 0101/1010, so two banks took every word
       and ``dout`` was the OR of two tails. In a side-by-side simulation of
       the new and the release 1.2 FFT, 55,424 reported bins of the next
       300,000 cycles differed, until the next core reset. The release 1.2
       line flushes an upset word within ``D`` steps.
     - medium
     - The turn is a binary counter of ``log2 B`` bits, every value of which
       is a legal turn, so an upset disturbs only words that leave within
       ``D`` steps.
     - ``make rtl-proofs``: the miter of each line starts from any state
       with no reset assumed and proves ``dout`` equal after ``D`` steps.
   * - F2. Every bank's bit lines need their own scan head: 440 heads
       (120, 128, 64, 64, 32 and 32) against the 190 that the plan stated,
       about 3,600 um^2 more after scan, 0.6 points of the 211 rows.
     - low
     - The plan's area and scan sections count 440 heads. The placed
       utilization stays inside the floorplan check's range.
     - ``make utilization``, ``make floorplan-check``, the scan shift
       simulation.
   * - F3. Figures of the draft were wrong: 126 bits of four-input select
       (62 is right), 15 turn flops against 12 (6 once binary), 600 gated
       core-register flops (608), and the turn flops were counted among
       those clocked only at a step, although they are enabled flops on the
       free clock.
     - low
     - Corrected in the plan.
     - None beyond the plan text.
   * - F4. The plan cited a power record that did not exist yet and figures
       that named no run.
     - low
     - ``runs/power_1_3.rst`` takes sign-off's power report of the release
       1.2 run apart, and the plan's figures name that run or ``make
       utilization``.
     - ``make power-table`` and its test.
   * - F5. A turn bit drives the select of 30 or 32 bits and the gate
       decode. Synthesis's own estimate put the worst path from
       ``u_delay3.turn_q`` to a bank head, 0.03 ns worse than before.
     - low
     - Placement buffers the fanout. The path is judged on the placed and
       routed partition.
     - The partition's stage reports and sign-off's setup check.
   * - F6. Scan does not observe a gate's enable, since ``scan_mode`` holds
       the gate open in capture as well. The change adds 8 bank gates and 45
       core-register gates to the cones that scan does not reach; for
       example a stuck-at-0 on the slot-flag gate's enable would keep a full
       flag from clearing.
     - low
     - None in the design. Every gate of the block works so. The enables are
       covered by the miters and by sign-off's mutants.
     - ``make rtl-proofs``; sign-off's ``mutants``.
   * - F7. The area baseline mixed the frozen netlist of e791c3c (381,340
       um^2) with a synthesis of release 1.2 (381,231 um^2).
     - low
     - The plan states both. The change adds 2,259 um^2 over the same
       synthesis of release 1.2, and the 211 rows start at 62.3%.
     - ``make utilization``.

The review found the rest to hold: every depth with its bank count, a reset
in mid-line and in mid-chirp (the first ``D`` steps after a reset end before
each stage's position 0, so no stale word reaches a reported bin), a
side-by-side simulation of the new and the release 1.2 FFT over 8 seeds of
400,000 cycles with random initial contents, gaps of 0 to 2,000 steps,
back-to-back chirps and about 140 random resets (about 60,000 reported bins,
no difference), no step in the cycle of reset release, no glitch of a gated
clock at reset, the scan stitching of the bank heads and turn flops on one
tree, the four-state reset simulation with no unknown control output, and
each core-register enable against a clear meeting an event, saturation, a
write with strobes 0, a set meeting a clear and a lost position meeting a
full set.

Review of the release 1.4 ECO
-----------------------------

The new error-interrupt rule, the changed interface text and the ECO plan
(design plan, Release 1.4 metal ECO) were read against the requirements and
release 1.3's routed top netlist, and broken with concrete cases, before the
ECO script ran on the database.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1. The locked testbench fails on a correct ECO. In the registers
       run, ERROR_FLAGS is left at 0x001 with IRQ_ENABLE 0x10 and ``irq``
       must be high; in the resets run only corrected headers are set with
       IRQ_ENABLE 0xF0 and ``irq`` must be high after the AXI reset. Under
       the new rule both read low.
     - high
     - The testbench change is a patch in ``eco/``, applied to a copy. Both
       checks now read IRQ_STATUS under the new rule, and the ECO's
       configuration runs the patched bench.
     - ``eco/tb.patch``; the ECO's ``bench`` and ``gatesim``; both checks fail
       on release 1.3's routed netlist.
   * - G2. With G1's checks turned round, nothing in the bench raises
       IRQ_STATUS bits 5 to 7. A tie on the wrong gate of ports 1 to 3 would
       pass the bench.
     - medium
     - The patched bench's ``+error_irq`` checks every port: bit 0 alone,
       bit 0 with bit 1 and with bit 2, each cleared while bit 0 stays, and
       the first access after the AXI and the core reset. A set meeting a
       clear in one core cycle is not added: the flags' next-state logic is
       proved equal to release 1.3's, where ``tests/core_regs.sh`` checks
       that case.
     - ``+test=registers +error_irq`` on the patched RTL and the ECO's
       netlist; 34 errors on release 1.3's netlist.
   * - G3. A proof that only bounds where the designs may differ passes a
       wrong patch such as bits [11:2], and the ECO would be proved equal to
       that wrong reference. Dropping the read data from the miter would
       lose every register read.
     - medium
     - The proof keeps every output but IRQ_STATUS bits [7:4] at address
       0x008, ``irq_pending`` and ``irq``, and asserts that these follow the
       new rule exactly.
     - ``make rtl-proofs``: the unpatched file and bits [11:2] give
       counterexamples.
   * - G4. The equivalence check holds ``scan_en`` at 0 and does not see scan
       data pins, and the scan shift simulation read the placed netlist,
       which never holds the ECO. Bit 0's net drives a scan data pin on each
       port.
     - medium
     - The scan shift runs through every chain of the ECO's routed netlist.
       Sign-off's LVS runs on the ECO's GDS.
     - ``make eco-tests``: 8 chains, 0 mismatches; the ECO's sign-off
       ``lvs``.
   * - G5. The script takes each whole tie net and bit-0 net off and routes
       it again, SRAM pin access included, so each tie net grows to about
       150 um, which the plan had called close to the antenna limit for a
       spare tie.
     - low
     - Kept, since the router has no partial reroute of a net. The lengths
       were measured before and after, and ``check_antennas`` runs on the
       eight nets in the script.
     - ``runs/eco_1_4.rst`` (lengths 150.7 to 174.1 um); the script's
       antenna check; sign-off's ``antenna``, ``drc`` and ``lvs``.
   * - G6. "Every layer that none of the eight nets uses" cannot be fixed
       before the ECO runs.
     - low
     - The ECO's configuration freezes Via4, Metal5, TopVia1, TopMetal1,
       TopVia2 and TopMetal2 by name, and the script fails where a changed
       net reaches above Metal4.
     - Sign-off's ``frozen``, 12 of 12.
   * - G7. The interface text said that bit 0 counts in ECC_CORRECTED "as
       every other flag does". Other flags count in their own counters, and
       lane overflow, sequence and length in none.
     - low
     - The sentence now says that bit 0 is counted in ECC_CORRECTED.
     - None (text).

The review found the rest to hold: the four NOR gates and their loads as the
plan gives them, with bit 0's net on exactly five pins; the NAND output
shared by the IRQ_STATUS read path and ``irq_pending``, to both of which the
new rule applies; the error clock gate's enable, which takes the set events
and not the flags; the resets and the reset-open register, which the ECO does
not touch; the tie nets, whose SRAM BIST inputs are ignored while
``A_BIST_EN`` is tied low; and the requirements' clock, Gray-bus, IR and
TopMetal2 targets, which no changed wire reaches.

Review of the release 1.5 repairs
---------------------------------

The three repairs of release 1.5 (the AXI slave's readies and write command
across each reset alone, the lone start's skew window in the deskew merge,
and the readable term of the packet layer's class decodes) were read against
the requirements, the plan and the interface specification, worked cycle by
cycle, and run in simulations of their own, after the RTL was written and
before the layout.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - H1. The plan derives the AXI reset's minimum length from four stages
       (two synchronizer stages and two of the core reset's view), while the
       ready outputs also wait for the slave's sampling register, which
       releases them at the 5th edge.
     - low
     - The plan names the sampling register. The AXI reset clears it at
       once, so it adds a release edge but needs no longer pulse.
     - The bench's resets and reset_sweep runs at the minimum lengths;
       ``tests/axi_reset_race.sh``.

The review found the rest to hold. For the AXI slave: a write takes effect
at the edge at which ``s_axi_bvalid`` rises and its clears last one core
cycle, although address and data follow the bus again after the accepting
edge, because every core read of them falls before the next ``axi_clk``
edge; a core reset that falls before, at or after the accepting edge, or
between the address and the data, is answered SLVERR with every register at
its reset value; a read taken at the first edge of a core reset returns the
reset values, OKAY; an AXI reset can only flip the toggle with address and
data already consistent; the release times are unchanged. A simulation with a
master that changes the payload 0.01 ns after each handshake passed. For the
deskew merge: the window ends at ``4S + 8`` cycles from the start's arrival,
the spacing reads at least the byte time less one cycle and Gray-bit skew,
the arrival spread of about 1.45 cycles leaves 2.7 to 7 cycles of margin at
every rate from 80 to 900 Mb/s with ppm offsets, pointer steps cannot merge,
lane resets and enables give no spurious arrival, a second start ends the
lone state, and queued entries, trail bytes, a stopped byte clock, the
7-entry mark and a port enabled in mid-traffic behave as specified;
simulations with four byte times of skew at byte clocks of 13.465, 20.13 and
93.46 ns (60 of 60) and the broken-burst sweep at 13.33, 40 and 100 ns (144 of
144 each) passed. For the packet layer: the chirp, frame start and frame end
decodes are equal to before, and only the frame-start branch of stage 3
changes, which an uncorrectable header no longer takes.

The review read the deskew merge before its start arrival moved to the head
register (the storage-to-spacing path of the placement), which keeps the
same spacing by one cycle's shift and was run again in the directed runs and
``tests/lane_break.sh``, not by the review.

Review of the release 1.6 repairs
---------------------------------

The lone start's window in the deskew merge (each lane's spacing measured at
all times), the partition's keep-outs of two rows and the SRAM clock lift
through a buffer of its own were read against the requirements, the plan and
the interface specification, worked cycle by cycle, and run in simulations of
their own on the first version of the RTL change, after it was written and
before the layout of the release. F1, F2 and F6 changed the release.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1. At byte clocks of 87 to 96 ns, with trail bytes on the other
       lanes, the merge left the packet up to 31 cycles after the last
       ``rx_active`` fall, and the rest of a broken lane burst then waited
       its full 64 cycles (``S`` = 14), so the next packet, 50 cycles after
       the fall, joined it (1 to 7 of 80 cases at each clock).
     - medium
     - The start marks' window runs from the load of the first start mark
       outside the packet, also while the merge is still in the packet, in a
       counter of its own beside the wait for a missing lane. The margin is
       about ``42 + 2B - 4S`` cycles (design plan, rates).
     - ``tests/lane_break.sh``, rest_slow (80 to 95 Mb/s, the next chirp
       exactly 50 cycles after the last fall): 72 of 240 fail on release
       1.5, 48 of 240 on the first version of the change, none after.
   * - F2. Bytes with ``rx_valid`` low before the fall make the rest's last
       spacing 13 or 14 cycles, so its window stayed near 64 cycles and the
       next packet was lost (40 of 40 at 450 Mb/s with 4 such bytes).
     - medium
     - The window runs from the rest's load, before those bytes, a lane's
       spacing is the least of its arrivals since it last stayed idle for 48
       cycles, which reaches back over the break to the packet's bytes, and a
       waiting start's window only shrinks. At 160 Mb/s with 8 such bytes
       (60 cycles) on every lane 7 of 12 of the review's cases still lose
       the chirps, as in the first version of the change; listed in the
       README as open.
     - ``tests/lane_break.sh``, rest_hold (4 to 8 such bytes at 900 and 450
       Mb/s): 177 of 240 fail on release 1.5, 19 of 240 with the window from
       the load alone, none on the release's RTL.
   * - F3. Two lanes that break at once leave two start marks, which are no
       lone start, so they wait the full window and the next packet can join
       them (20 of 20 at 900 Mb/s before the F1 fix, 3 of 12 after).
     - low
     - None. The specification gives the outcome for one broken lane only.
     - The review's two-lane cases; listed in the README as open.
   * - F4. A lane that breaks just after its sync byte restarts during a
       pre-header abort's measurement, and its lone start ends the
       measurement at 27 bytes, so the chirp takes no position and the next
       chirp raises a sequence error. Release 1.5 does the same.
     - low
     - None in this release, which mends only the faults it was asked for.
     - Listed in the README as open.
   * - F5. A port enabled while a skewed chirp is starting counts a deskew
       error and a lost position when two or three lanes catch the sync
       byte (5 of 12 enable times at 100 ns). Release 1.5 does the same.
     - low
     - None in this release, as F4.
     - Listed in the README as open.
   * - F6. The lift was decided on the placement's wires, and routing moved
       the stack's SRAMs 0.055 to 0.06 ns later, so two SRAMs led their
       read registers by 0.003 ns and chirp RAM 1's read path kept 0.325 ns.
     - medium
     - SRAMs that lead by under 0.11 ns on the placement's wires are lifted,
       the parts of the tree are balanced, and every read register stands at
       its pin, also behind an inverter pair (``runs/port_route_1_6.rst``).
     - Partition sign-off setup +0.477 ns.
   * - F7. The plan's clock tree section still described the lift one
       level up and said that the SRAMs take no clock lead, and the README
       gave release 1.5's utilization and skew.
     - low
     - The plan and the README were written again for the release.
     - This review's reading.
   * - F8. The lane-break bench's four-byte-time check at 80 Mb/s compared
       the sync bytes' spread with lane 0's period, where the spread was
       built from another lane's period, so some seeds stopped it.
     - low
     - The check takes the period the spread was built from.
     - ``tests/lane_break.sh +test=skew80`` with seeds 1 to 5.

The review found the rest to hold: genuine packets with just under four byte
times of skew were received in 32 of 32 cases at each of 43 byte clocks from
8.888 to 100 ns (the same check failed at 4.6 and 5 byte times); the window
``4S + 8`` leaves 3 to 6 cycles over four byte times and the synchronizers'
spread; spacings across an LP gap or a reset read 14; queued entries cannot
shorten a spacing; the 7-entry mark still ends a wait; the floorplan gives
exactly the stated rows and keep-outs; hold into the SRAMs keeps 0.099 to
0.120 ns at the fast corner. It did not model metastability or Gray-bit
skew, ran no netlist simulation, and read core and lane resets in
mid-traffic without simulating them. The F1 fix was run again in the
review's simulations (every rate from 84 to 100 ns, genuine skew at twelve
byte clocks from 8.888 to 100 ns, the two-lane and ``rx_valid`` cases) and in
the project's tests, not by the review.

Review of the release 1.7 change
--------------------------------

The deskew merge's last word, which now waits only for the lanes that owe a
byte of it, and its trail, in which every lane now runs on to its end mark on
its own, were run in a testbench written for the review from the interface
specification. It drove one port of the top at a time at 80, 160, 300, 450
and 900 Mb/s with each lane on its own clock and phase, and read the port's
registers after every burst: 11 kinds of traffic, 10,300 bursts and 8,700
register checks for each version of the RTL, which it ran on the first two versions of
the change and on release 1.6. F3 changed the release.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1. A lane disabled in the trail of a packet that ends as a CRC error
       by the end-order rules (lane 3 or lane 1 one byte short) loses the
       CRC error: the packet layer counts a short packet's CRC error only at
       an end beat without the abort flag, and the abort after the last word
       counts nothing. The position is still lost (259 of 259 cases, every
       rate). Release 1.6 does the same.
     - low
     - None in this release, which mends only the fault it was asked for.
     - Listed in the README as open.
   * - F2. The merge counts an end mark at a lane's head as a lane that
       holds data, so a packet cut before its last word on every lane, whose
       lanes fall more than 64 cycles apart, is aborted with a deskew error
       where a strict reading of the interface specification gives a CRC
       error, and an uncorrectable header with unequal holds counts a deskew
       error beside the header error (102 cases, none at 900 Mb/s).
       Release 1.6 does the same.
     - low
     - None. The specification does not say which reading holds.
     - Listed in the README as open.
   * - F3. In the second version of the trail, a lane burst that broke right
       after the lane's share and carried a rest of 20 to 40 bytes overflowed
       the lane's buffer while another lane still held ``rx_valid`` low,
       since a start mark waiting outside the burst was dropped only after
       the merge had left it (60 of 60 cases at 80, 450 and 900 Mb/s).
     - medium
     - A lone start that waits outside the burst in the trail is dropped at
       the end of its window, as outside a packet.
     - ``tests/lane_break.sh``, trail_break: 72 of 72 fail on the second
       version and on release 1.6 (which loses the chirp), none after.
   * - F4. The first version's trail also ended when an enabled lane's
       buffer held 7 entries. The rest of a broken lane burst then counted a
       deskew error or none, by its length, since that end is an abort.
     - low
     - The second version left that end out, since it also kept the abort
       at a new start mark on a lane still in the burst from ever acting (a
       sign-off mutant of it survived). A lane that loses its end mark in
       the trail ends the burst by its next start mark.
     - ``tests/bench/mutant_checks.patch``: a short packet whose trail
       overflows, followed by a frame start alone.
   * - F5. Checks within 8 cycles of the skew window's end, or 3 cycles of a
       buffer's seventh entry, were not scored (34 to 37 of each run's
       checks), so the exact edge of the window is not checked.
     - low
     - None.
     - The review's runs.

The review found the rest to hold: with ``rx_valid`` low for 0 to 40 byte
clocks before every fall, on every lane or some, after 0 to 4 trail bytes,
every chirp and long packet of each ``N mod 4`` was received at every rate,
and the same traffic fails release 1.6 (316 of 1,600 checks at 80 to 450
Mb/s). Pauses in mid-packet, short packets, lone starts, bursts without a
sync byte and corrected headers matched the specification. It did not stop
byte clocks, reset the core, drive more than one port at once or check FFT
results. The release's RTL, with the F3 fix, was run again in the review's
testbench (the same 8,700 checks, with F1 its only mismatches, and the F3
cases) and in the project's tests, not by the review.
