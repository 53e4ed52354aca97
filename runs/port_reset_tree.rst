Partition reset tree
====================

Inside each partition the reset stage (``reset_stage_q``) and its bypass mux
clear 1,535 registers. The synthesized netlist drives all of them straight
from the mux. The timing-driven global placement then put 261 buffers on the
net, and on the release 1.2 layout it came out as 289 buffers up to 26 levels
deep. Its worst recovery in the flat timing kept +0.282 ns at the slow corner,
into ``u_port1``'s FFT 0 last butterfly.

Design
------

``flow/scripts/port_reset_tree.tcl`` builds the net's tree on the global
placement. ``port_place.tcl``, the partition's global placement hook, sources
it after the read registers have moved to their SRAM pins:

- The reset stage is found from ``core_rst_n``. It must be the one register
  that the raw reset clears, with D tied high, whose Q feeds a mux that takes
  the raw reset on its other data input. Any other count stops the flow.
- The buffers on the mux output are taken off, and their loads collected. An
  inverter on the net stops the flow.
- A region is one part of the SRAM stack: south of it, gap 2 between the
  stage-2 RAM and chirp RAM 1, or north of it. The part is counted by the
  SRAMs whose centre lies below the load, so it needs no names.
- Each region gets a tree of groups of at most eight, with buffers sized by
  their estimated load, as at the top (run record Core reset distribution).
- A trunk of one level joins the region roots. It stands at the centre of
  all loads, moved onto the nearest row, and the reset stage and its mux
  stand beside it.
- Every tree buffer and net is kept from repair.

On this netlist the regions hold 1,270 (south, four levels), 152 (gap 2,
three levels) and 113 loads (north, three levels). The trunk is at (322.1,
617.0) um, south of the stack, where most loads are. The tree has 225 buffers
(190 ``buf_4``, 27 ``buf_8``, 4 ``buf_16``, 4 ``buf_2``), five levels from
the mux. The scan chains and the spare cells are not touched. The reset
stage keeps its place on its chain.

The script stopped as it should on two bad inputs: on the top's placed
database (``the D input of reset stage u_core_reset_sync.stage_q[1] is not
tied high``) and on a copy of the partition with the stage's D disconnected.

Shift hold at the outputs
-------------------------

The first attempt at this tree missed the flat shift hold at ``scan_out[2]``
by 0.013 ns at the fast corner. On release 1.2 the same check read +0.026 ns
(``phy0_lane2_enable``), and on the first build of this change +0.035 ns
(``dsp_rsp_data[161]``). Every one of these paths was counted from the same
register::

    reference scan_clk u_axi_regs.address_held_q$_DFF_PP0_/CLK

``scan_out[2]`` is launched by a top register (its chain ends in
``u_core_regs.u_port_status3``), and the lane enables by ``u_port0``'s lane
registers. The reference takes ``scan_clk`` through the AXI clock mux and the
AXI tree's delay chain (four ``dlygate4sd3`` cells, 1.0 ns at the fast
corner).

The top's shift constraints choose this reference in a flat session as the
top register nearest the mean arrival of the top's own registers. The flat
session reads the constraints before it propagates the clocks, so every
register read an arrival of 0 and the first one found was taken. The sign-off
helper that the top's own sessions use propagates the clocks first once it is
told that the tree stands. The top's shift repair pass therefore padded the
outputs against the real mean, while the flat check counted them from an
AXI register that comes later:

.. list-table:: scan_clk arrivals in the flat session (ns, midway between early and late)
   :header-rows: 1

   * - Layout, corner
     - Mean of the top's registers
     - ``address_held_q``
     - Gap
   * - release 1.2, fast
     - 1.637
     - 1.691
     - 0.054
   * - release 1.2, slow
     - 3.916
     - 4.056
     - 0.140
   * - this change, fast
     - 1.601
     - 1.634
     - 0.034
   * - this change, slow
     - 3.775
     - 3.856
     - 0.081

The partition change moves this figure because the top is built again on the
new views (synthesized, placed, trees and repair). Its AXI tree then lands at
another distance from the mean, and the partitions' ``scan_clk`` pins move
with the top's buffering of that net (the mean of ``u_port1``'s registers
went from 3.515 to 4.020 ns at the slow corner). An output that the repair
had left just over its 0.07 ns margin could then miss.

``top_register_reference`` in the top's shift constraints now propagates the
clocks when the tree stands, and it stops where every register has one
arrival. That stop was seen on a flat session with ``clock_tree_built`` at 0.
The rule stays the same (the top register nearest the mean), and so do the
delays and margins. The flat session now counts from ``u_bank_set0.word_q[7]``
(fast) and ``u_bank_set0.data0_q[16]`` (slow). The top's own layout and
sign-off sessions do not call this procedure.

Results
-------

Both levels were built with ``make route-port`` and ``make route-top`` in this
worktree on four threads (partition 1 min 52 s, top 7 min 12 s with its
synthesis). The top was built again after the constraint change and came out
the same. The figures come from ``make flat-timing`` and ``make
clock-targets``, and a few from queries in the same flat sessions. Release
1.2 is the build of d84d64b, read again with the same scripts.

.. list-table:: Release 1.2 against the partition's reset tree (ns unless stated)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Reset tree
   * - flat recovery, worst of the asynchronous group, slow
     - +0.282, partition reset
     - +1.982, ``core_rst_n`` to ``u_core_reset_sync`` (3.0 ns bound)
   * - flat recovery of the partition reset, slow / fast
     - +0.282 / not read
     - +4.274 / +5.568
   * - flat removal, worst, slow / fast
     - +0.637 / +0.225
     - +0.675 / +0.233
   * - flat core_clk setup, slow
     - +0.398
     - +0.084, top (``u_bank_set7`` to ``u_read_port.output_data_q[208]``)
   * - flat core_clk setup inside the partitions, slow
     - +0.433
     - +0.325
   * - flat core_clk hold, fast / slow
     - +0.065 / +0.152
     - +0.052 / +0.206
   * - flat scan_clk hold at the outputs, fast / slow, old reference
     - +0.026 / +0.186
     - +0.035 / +0.219
   * - flat scan_clk hold at the outputs, fast / slow, reference on propagated clocks
     - +0.083 / +0.463
     - +0.128 / +0.384
   * - flat scan_clk hold, every endpoint, fast / slow, reference on propagated clocks
     - +0.071 / +0.186
     - +0.071 / +0.106
   * - block core_clk skew, slow / fast
     - 0.505 / 0.227
     - 0.483 / 0.229
   * - partition core_clk skew, slow
     - 0.169
     - 0.164
   * - partition cells, cell area (um^2)
     - 27,457, 474,119
     - 27,387, 477,447
   * - buffers on the partition reset, levels
     - 289, 26
     - 225, 5

Every flat check and both clock-target corners pass. The partition's recovery
is no longer the worst of its group. Its latest load, in the north region,
sees the release 1.77 ns after the reset stage's clock, and the mux and the
trunk's ``buf_16`` take 0.44 ns of that.

Open
----

- Flat ``core_clk`` setup fell from +0.398 to +0.084 ns. The worst path lies
  in the top, from ``u_bank_set7.data_valid1_q`` to the read port's output
  register, and a 0.08 pF net behind an ``a22oi_1`` there has 1.04 ns of
  slew. The partition's own worst setup is +0.325 ns. The top's rebuild on
  new views moves its own paths, as earlier top rebuilds did.
- The repair warns that switching neighbours could move the trunk's net
  (``port_reset_n_trunk_0_0``) by 0.75 of the supply. The top's reset nets
  carry the same warning. No noise check was run on it.
- The shift views and the flow's reports of the partition were rebuilt, but
  the hand-off and the integration notes were not.

Not run: sign-off at either level (so the partition's sign-off recovery is
not known), ``make signoff``, the scan shift simulation, the routed netlists'
equivalence, the flow checks, the Gray bus report and the pictures.
