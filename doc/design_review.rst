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
     - Run of the next stage: scan shift simulation through every chain at
       both levels, with the reset registers on the chains. Not run yet.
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
       the die over capacity). The row stays open until the global route of
       the routed flow shows no overflow.
   * - R9
     - A planned 0.4 ns SRAM clock lead uses most of the 0.7 ns block-wide
       skew, while the read paths close without it (about 0.55 ns of slack
       at the slow corner).
     - medium
     - No planned lead. Skew is split 0.35 ns inside a partition, 0.2 ns
       across the partitions and the top's sinks, and 0.15 ns of margin.
     - Run of the next stage: clock insertion and skew on the routed block
       at both levels. Not run yet.
   * - R10
     - Two byte clocks plus five core cycles exceed the 10-cycle latency at
       450 Mb/s (10.3 cycles), and the elastic buffer's data also crosses
       under the 3.0 ns bound.
     - medium
     - The sync search runs on the capture register and the buffer is
       written in the same byte clock, and lane read data is registered in
       the core domain. The bound from the pin, with the full 3.0 ns
       pointer path, is 7.0 cycles at 900 Mb/s and 9.6 at 450 Mb/s.
     - ``tests/frontend_latency.sh``: worst 6.39 core cycles at 900 Mb/s and
       9.10 at 450 Mb/s over 24 bursts with four byte times of skew. At 450
       Mb/s the bound keeps 0.4 cycles to the limit of 10. The test fails
       with its limit set to 5.
   * - R11
     - The top's core registers sit at about 4.6 ns of insertion and a short
       ``axi_clk`` tree at about 1 ns, so every AXI-to-core bit needs about
       3.7 ns of hold delay.
     - medium
     - The ``axi_clk`` tree is balanced to the ``core_clk`` insertion of the
       registers it exchanges data with, which are placed together at the
       west end.
     - Run of the next stage: flat timing of the ``axi_clk`` and
       ``core_clk`` paths at the slow and fast corners. Not run yet.
   * - R12
     - At ``FFT_DATAPATHS`` = 1 a port sustains half the rate, so the
       throughput goal of 995 cannot be met.
     - low
     - None in the goal, which states the specification's rate at two
       datapaths. The first synthesis (35,550 cells per partition at two
       datapaths, 21,440 at one) set ``FFT_DATAPATHS`` to 1, so the goal
       cannot be met and stays pending with this cause.
     - ``+test=workload`` gives 500 samples per kilocycle at one datapath
       (1000 at two from a package copy), listed pending with this cause.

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
