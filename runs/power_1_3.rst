Power of the release 1.2 layouts
================================

The block is 4 x partition plus the top's own cells. Every figure on this page
comes from the clean ``make signoff`` of commit 1414ba5 (the release 1.2 run),
from its power check at the typical corner (1.20 V, 25 C), mode func, with the
activity of the testbench's workload run (test=workload). Glitch power is left
out, because that activity comes from a run without cell delays. The SRAM
figures rest on the kit's typical SRAM models. We read each level's
``report.json``, ``power/instances.tsv``, ``power/clocks.log`` and
``layout/final.v`` and ran nothing new. The tables were made by::

    make power-table POWER_REPORTS=<release 1.2 run>/build/signoff POWER_RUN="clean make signoff of 1414ba5"

which writes ``build/power/csirx_port.rst`` and ``build/power/evreux_csirx.rst``
with the full tables. ``flow/scripts/power_table.py`` fails when its sums of
``instances.tsv`` and ``report.json`` differ by more than 0.5% on any figure.
Here they agree to within rounding on every figure at both levels.

Block total
-----------

.. list-table:: Block power, typical corner, workload run (mW)
   :header-rows: 1

   * - Part
     - mW
   * - partition (``csirx_port``, one copy)
     - 38.02
   * - 4 x partition
     - 152.07
   * - top's own cells (``evreux_csirx``)
     - 27.17
   * - block
     - 179.24

The top's power goal is 176.3 mW, so we need 2.94 mW back.

By group
--------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Partition
     - Top's own
     - Block
   * - sequential
     - 20.15
     - 13.55
     - 94.17
   * - clock network
     - 8.25
     - 8.65
     - 41.66
   * - combinational
     - 6.33
     - 2.24
     - 27.56
   * - SRAM (macros)
     - 3.28
     - 2.73
     - 15.86
   * - total
     - 38.02
     - 27.17
     - 179.24

Sign-off counts a cell as clock network when one of its outputs carries a
clock in the power run's mode. That covers the tree buffers, the clock gates,
the clock muxes and the tap, port and delay buffers on the trees. Macros are
counted as SRAM before registers. We traced the trees in ``final.v`` from each
clock pin through every cell input except selects, enables and resets. The
trace finds sign-off's clock cells exactly, plus the ``scan_clk`` input
buffers up to the clock muxes, which carry no clock in func mode:

- partition: 927 traced cells, 8.27 mW, against sign-off's 925 cells and
  8.25 mW (+0.16%), with ``input3058`` and ``rebuffer3680`` extra.
- top: 1,944 traced cells, 8.67 mW, against sign-off's 1,941 cells and
  8.65 mW (+0.25%), with ``input3685``, ``load_slew5284`` and
  ``scan_clk_port_buffer8944`` extra.

By unit, partition
------------------

Synthesis flattened most logic into cells without a hierarchy in their names,
so those cells stand in rows of their own. Flops are the timer's registers
(latches included). Other cells in a named unit are mostly tie cells and clock
gates.

.. list-table:: Partition by unit (mW, one copy)
   :header-rows: 1

   * - Unit
     - Flops
     - Flop mW
     - SRAM mW
     - Unit mW
   * - ``u_fft_array`` (all)
     - 2,837
     - 13.49
     - 3.28
     - 16.86
   * - ``u_fft_array.u_fft0.u_delay3``
     - 960
     - 4.06
     -
     - 4.07
   * - ``u_fft_array.u_fft0.u_delay4``
     - 512
     - 2.15
     -
     - 2.16
   * - ``u_fft_array.u_fft0.u_delay5``
     - 256
     - 1.08
     -
     - 1.09
   * - ``u_fft_array.u_fft0.u_delay6``
     - 128
     - 0.53
     -
     - 0.54
   * - ``u_fft_array.u_fft0.u_delay7``
     - 64
     - 0.27
     -
     - 0.28
   * - ``u_fft_array.u_fft0.u_delay8``
     - 32
     - 0.12
     -
     - 0.14
   * - ``u_fft_array.u_fft0.u_stage2_ram``
     - 0
     -
     - 1.59
     - 1.59
   * - ``u_fft_array.u_fft0`` multipliers 1 to 3
     - 295
     - 2.19
     -
     - 2.19
   * - ``u_fft_array.u_fft0`` butterflies 2 to 8
     - 218
     - 0.90
     -
     - 0.90
   * - ``u_fft_array.u_fft0``, its own registers and gates
     - 113
     - 0.56
     -
     - 0.60
   * - ``u_fft_array.u_chirp_buffer0`` and ``1``
     - 258
     - 1.62
     - 1.69
     - 3.31
   * - ``u_unpack``
     - 185
     - 1.39
     -
     - 1.39
   * - ``u_packet``
     - 196
     - 1.20
     -
     - 1.20
   * - ``u_deskew_merge``
     - 138
     - 0.88
     -
     - 0.88
   * - ``u_lane_rx0`` to ``u_lane_rx3``, each
     - 221
     - 0.58
     -
     - 0.58
   * - registers without hierarchy (ports, spares, lockups)
     - 166
     - 0.88
     -
     - 0.88
   * - clock network without hierarchy
     -
     -
     -
     - 8.14
   * - logic without hierarchy (synthesis, repair, scan)
     -
     -
     -
     - 6.33

The delay lines of stages 3 to 8 hold 1,952 flops and take 8.21 mW of flop
power, about 22% of a partition and 32.9 mW over the four. A flop there takes
about 4.2 uW, so the stage 3 line alone is 16 mW block-wide.

By unit, top
------------

.. list-table:: Top by unit (mW, own cells)
   :header-rows: 1

   * - Unit
     - Flops
     - Flop mW
     - SRAM mW
     - Unit mW
   * - ``u_core_regs``
     - 783
     - 4.96
     -
     - 4.96
   * - ``u_read_port``
     - 1,639
     - 1.94
     -
     - 1.96
   * - ``u_port_edge0`` to ``u_port_edge3``, each
     - 123
     - 0.83 to 0.84
     -
     - 0.83 to 0.84
   * - ``u_bank_set0`` to ``u_bank_set7``, each
     - 252
     - 0.35 to 0.40
     - 0.33 to 0.35
     - 0.70 to 0.76
   * - ``u_axi_regs``
     - 87
     - 0.27
     -
     - 0.27
   * - reset synchronizers and clock muxes
     - 6
     - 0.03
     -
     - 0.04
   * - registers without hierarchy (spares, lockups)
     - 54
     - 0.01
     -
     - 0.01
   * - clock network without hierarchy
     -
     -
     -
     - 8.51
   * - logic without hierarchy (synthesis, repair, scan)
     -
     -
     -
     - 2.24

Clock network
-------------

Tree buffers are the cells that the tree builder names ``clkbuf_*``.

.. list-table:: Clock tree buffers (mW)
   :header-rows: 1

   * - Cell
     - Partition count
     - Partition mW
     - Top count
     - Top mW
   * - ``sg13g2_buf_4``
     - 627
     - 4.49
     - 1,613
     - 5.46
   * - ``sg13g2_buf_8``
     - 222
     - 2.25
     - 167
     - 1.41
   * - ``sg13g2_buf_16``
     - 57
     - 1.23
     - 102
     - 1.52
   * - tree buffers
     - 906
     - 7.98
     - 1,882
     - 8.39
   * - clock gates (``sg13g2_slgcp_1``)
     - 9
     - 0.09
     - 38
     - 0.12
   * - clock muxes
     - 5
     - 0.03
     - 2
     - 0.01
   * - tap, port, lag and delay buffers
     - 5
     - 0.16
     - 19
     - 0.12

.. list-table:: Clock power by tree, from the trace (mW)
   :header-rows: 1

   * - Tree
     - Cells
     - mW
     - Sinks
   * - partition ``core_clk``
     - 773
     - 7.45
     - 3,590 registers, 3 SRAMs
   * - partition ``lane0_byte_clk`` to ``lane3_byte_clk``, each
     - 36 to 39
     - 0.20 to 0.21
     - 197 registers
   * - partition ``scan_clk`` (to the clock muxes)
     - 2
     - 0.01
     - none in func mode
   * - top ``core_clk``
     - 1,891
     - 8.19
     - 4,933 registers, 16 SRAMs, 4 partitions
   * - top ``axi_clk``
     - 34
     - 0.29
     - 92 registers
   * - top ``phy<p>_lane<l>_byte_clk``, each
     - 1
     - 0.01
     - one partition pin
   * - top ``scan_clk``
     - 3
     - 0.02
     - 4 partition pins

The 28 spare registers of the partition and the 52 of the top are on no tree.

Not checked
-----------

- The trace follows ``final.v`` by pin names (outputs ``X``, ``Y``, ``Q``,
  ``GCLK``). It was compared with sign-off's clock group and with nothing else.
- Logic without a hierarchy in its names (6.33 mW per partition, 2.24 mW at
  the top) is not given to a unit. We did not trace it to the registers that
  it feeds.
- The partition's figures are its own run's. The top counts each copy with
  them and does not rerun the partition with the activity of its position.

Changes for release 1.3
-----------------------

Each change was measured by sign-off's power check on the layout that it
gave (``signoff run ... --only power``, same workload, corner and mode). The
release 1.3 rows come from the whole sign-off runs of the release run
(``make signoff`` of a clean checkout of f84411d, ``release_1_3.rst``). The top's ``--only`` runs count the
partitions by their Liberty views, which carry no power, so their figure is
the top's own.

.. list-table:: Partition, one copy (mW)
   :header-rows: 1

   * - Step
     - Sequential
     - Clock network
     - Combinational
     - SRAM
     - Total
   * - release 1.2 (above)
     - 20.15
     - 8.25
     - 6.33
     - 3.28
     - 38.02
   * - banked delay lines, leaf clusters of 60 um (f69afe7)
     - 14.81
     - 6.77
     - 6.61
     - 3.28
     - 31.47
   * - leaf clusters of 100 um, with power recovery on paths of over 1 ns
       of slack (a trial, not kept)
     - 14.84
     - 7.27
     - 6.40
     - 3.28
     - 31.79
   * - leaf clusters of 80 um, before the reset tree (a trial)
     - 14.84
     - 6.41
     - 6.48
     - 3.28
     - 31.01
   * - release 1.3 layout (80 um, reset tree, SRAM clock rule)
     - 14.83
     - 7.08
     - 6.54
     - 3.28
     - 31.73

The banked delay lines did most of it. Their flops fell from 8.21 to 2.99 mW
(``u_delay3`` 4.06 to 1.10 mW, ``u_delay4`` 2.15 to 0.61, ``u_delay5`` 1.08
to 0.57, ``u_delay6`` 0.53 to 0.30; ``u_delay7`` and ``u_delay8``, one bank
each, 0.27 and 0.13 as before), and the clock branches under their gates now
switch at a quarter or a half of the step rate. The partition's clock
network moves by up to 0.7 mW between layouts of nearly the same netlist, as
the last two rows show (6.41 and 7.08 mW at the same cluster size), so the
cluster sizes were judged on trees of one netlist and the differences under
about 0.5 mW are within that spread. The release layout has 850 tree buffers
(471 ``sg13g2_buf_4``, 315 ``_8``, 64 ``_16``, 6.78 mW) against release
1.2's 906 (7.98 mW), and its ``core_clk`` tree takes 6.28 mW against 7.45.

The placer puts each bank gate among the registers that it clocks, since
before the tree its output net joins them directly. On the release layout
the 14 delay-line gates stand 6 to 28 um from the centre of their registers
(odb trace of the partition's ``6_final.odb``), whose spread is 130 to
400 um a side for a bank (708 um for one bank of stage 3), and each drives
8 to 47 tree buffers. No placement of our own was needed.

The power recovery (``repair_timing -recover_power`` after the tree's
repair, keeping every path with under 1 ns of slack as it was) resized 962
cells, 622 of them down, and took 0.21 mW off the combinational logic, while
the partition's setup at the layout's own report fell from +0.444 to
+0.383 ns against the +0.3 ns goal. It was not kept.

.. list-table:: Top's own cells (mW)
   :header-rows: 1

   * - Step
     - Sequential
     - Clock network
     - Combinational
     - SRAM
     - Total
   * - release 1.2 (above)
     - 13.55
     - 8.65
     - 2.24
     - 2.73
     - 27.17
   * - core registers gated, leaf clusters of 60 um
     - 9.70
     - 8.70
     - 2.26
     - 2.73
     - 23.40
   * - leaf clusters of 120 um, partition lag aimed 0.2 ns ahead (on the
       partition views of f69afe7)
     - 9.67
     - 6.98
     - 2.17
     - 2.73
     - 21.56
   * - release 1.3 layout (gates held open through the reset)
     - 9.69
     - 7.09
     - 2.26
     - 2.73
     - 21.76

``u_core_regs`` fell from 4.96 to 1.24 mW with 608 of its flops behind 45
gates (784 flops with the register that holds the gates open through the
reset). The top's tree went from 1,882 buffers in release 1.2, and 2,133
with the core-register gates at 60 um, to 1,255 at 120 um (893
``sg13g2_buf_4``, 241 ``_8``, 121 ``_16``, 6.71 mW).

.. list-table:: Block (mW)
   :header-rows: 1

   * - Release
     - 4 x partition
     - Top's own
     - Block
     - Goal
   * - 1.2
     - 152.07
     - 27.17
     - 179.24
     - 176.3
   * - 1.3
     - 126.93
     - 21.76
     - 148.69
     - 170.0

Hold buffers (cells that hold repair named ``hold*``), from the same whole
runs: in release 1.2 the partition had 2,008 (1,749 ``sg13g2_buf_1``) that
took 0.26 mW and the top 3,319 that took 0.38 mW. In release 1.3 the
partition has 1,676 (1,513 ``sg13g2_buf_1``, 0.12 mW) and the top 3,718
(1,705 ``sg13g2_buf_2``, 1,197 ``sg13g2_dlygate4sd3_1``, 0.39 mW). They are about 0.2% of the block's power, so no attempt was made
on them.
