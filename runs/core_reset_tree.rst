Core reset distribution
=======================

The core reset's release leaves ``u_core_reset_sync`` through its bypass mux
and clears 4,962 registers of the top: the bank sets, the read port, the core
registers, each port edge's reset register and the AND into
``u_core_reset_axi_sync``. Until now the placement repair buffered that one
net, and on the release 1.1 layout it came out as a tree of 1,386 buffers up
to 49 deep, with its latest load 6.24 ns after the synchronizer's clock. The
recovery into ``u_bank_set1.data0_q[21]`` kept +0.002 ns in the flat timing
and +0.061 ns at sign-off, and it had moved from -0.235 to +0.978 to
+0.002 ns between rebuilds. The tree's repair hook held it by clocking both
synchronizer stages 0.3 ns early, which made them the block's earliest
``core_clk`` sinks and set the block's skew to 0.627 ns.

Design
------

The top's placement hook now builds the reset's tree itself, on the final
global placement (``flow/scripts/core_reset_tree.tcl``, sourced from
``top_place.tcl``):

- The mux's loads are split by channel and strip column into twelve regions,
  from 207 to 544 loads each. The channel is the load's placement group, or
  the channel rows nearest it.
- Within a region the loads are cut along their wider spread into groups of
  at most eight. Each group gets a buffer at its centre, and the buffers are
  grouped the same way up to one root, three or four levels in all.
- A trunk of two levels joins the twelve roots. The synchronizer and its mux
  move into C0 under the trunk's root, at x = 1,602 um.
- A buffer is sized by its estimated load (0.16 fF per um from the buffer to
  each load and 5 fF a pin), from ``sg13g2_buf_2`` to ``sg13g2_buf_16``.
- ``core_rst_n`` reaches its seven loads (both stages, the top's bypass mux
  and the four port edges' bypass muxes) through one such buffer at its port
  buffer.
- All 731 buffers and their nets are kept from repair.

The synchronizer's own early leaf in ``top_cts_repair.tcl`` is gone. Both
stages are ordinary sinks of the top's tree again.

The repair's own tree is not shallow even where each region has a driver of
its own. With the copies of the next section placed among their loads, it
built 6 to 11 levels under each copy, and at placement its latest load came
3.8 ns after the clock, against 3 or 4 levels and 1.5 ns for trees built by
the script. It also took apart the first trees that the script built and did
not keep from it: it buffers reset nets against crosstalk, and it chained
eight leaf buffers of one region in series.

Copies of the second stage, not kept
------------------------------------

The release asked for the second stage and its bypass mux copied once per
region, each copy placed among its loads. We built that first: eleven copies
made before the chains are stitched, so that the stitch put them on the
chains, each with its own tree. Routed, its recovery kept +4.27 ns or more in
the flow's extraction, ``equiv`` passed on 5,035 registers and ``rtl`` on
4,991, and the scan shift simulation shifted every chain of the placed top
without a mismatch, with 21 reset registers in the top. Sign-off's crossing
check failed it::

    fail reset/core_rst_n core_rst_n to u_core_reset_sync.stage_q[0]: stage 1 of 2
      (u_core_reset_sync.stage_q[0]) must feed one flip-flop of its own clock and
      nothing else, and feeds u_core_reset_sync.stage_q[1],
      u_core_reset_sync.stage_q[1]_C0_0, u_core_reset_sync.stage_q[1]_C0_1 and 9 more

A first stage of its own for each copy would pass that check, but the twelve
synchronizers would then resolve a release near the clock edge each on its
own, and the regions could leave reset one edge apart. One synchronizer with
one tree keeps the plan's release order exactly, and its recovery is far from
zero, so the copies were dropped.

In the first build with copies the placement repair split the net behind the
``scan_clk`` port buffer and left the core clock mux behind a slew buffer that
the AXI mux and ``u_port0`` did not pass. The shift pass of the repair round
then padded the lane enable outputs of ``u_port0`` by 1.9 ns, and their
functional setup missed by 0.245 ns. Keeping that net from repair at
placement cured it, but it moved the partitions' shift clock against the top's
and the flat shift timing missed hold at the lane enables by 0.065 ns, so that
change was not kept either. The final build below did not split the net.

Results
-------

The top was built with ``make route-top`` on copies of the current routed
partition and its views, and read with ``make flat-timing``, ``make
clock-targets`` and::

    signoff run signoff/evreux_csirx.toml --only slack,crossings,equiv,rtl -j 4 --out build/so_reset

Recovery and removal of the core reset are the worst paths that start at
``u_core_reset_sync.stage_q[1]``, read from the flat session and from
sign-off's ``sta.tsv`` of each corner. The release 1.1 figures are the same
queries on the release 1.1 layout.

.. list-table:: Core reset, release 1.1 against this change (ns)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Planned tree
   * - flat recovery, slow / fast
     - +0.002 / +3.659
     - +3.175 / +4.959
   * - flat removal, slow / fast
     - +0.748 / +0.243
     - +1.753 / +0.719
   * - sign-off recovery, slow / fast
     - +0.061 / +3.683
     - +3.278 / +4.998
   * - sign-off removal, slow / fast
     - +0.740 / +0.240
     - +1.662 / +0.682
   * - sign-off recovery item, slow (worst of every asynchronous path)
     - +0.061, the core reset
     - +1.903, ``core_rst_n`` to ``stage_q[0]`` against its 3.0 ns bound
   * - buffers on the release, levels from the mux
     - 1,386, 49
     - 730, 6
   * - latest load after the synchronizer's clock, flow extraction
     - 6.24
     - 2.64
   * - block ``core_clk`` skew, slow / fast
     - 0.627 / 0.313
     - 0.481 / 0.250
   * - earliest ``core_clk`` sink, slow
     - ``u_core_reset_sync.stage_q[0]``, 3.379
     - ``u_read_port.skid1_q[216]``, 3.442
   * - top's own ``core_clk`` sinks, slow
     - 3.379 to 4.006
     - 3.442 to 3.701
   * - top's cells and cell area (um^2), flow report
     - 26,531, 550,772
     - 24,446, 530,605
   * - ``make route-top`` from placement, four threads
     - not timed
     - 6 min 20 s

The recovery now spends 2.6 ns of the 6.666 ns cycle on the release, so it no
longer needs any clock lead.

Other checks on the same layout:

- Sign-off ``slack``, ``crossings`` (4 crossings of ``core_rst_n``), ``equiv``
  and ``rtl`` (5,023 registers each) pass.
- ``make equiv-final-top`` proves the routed netlist equal to the RTL.
- ``make flow-checks-top`` passes, and the router leaves no violation.
- ``tests/scan_shift.sh`` passes every chain of both levels, with 13 reset
  registers in each partition and 10 in the top.
- ``tests/reset_four_state.sh`` passes, 24,517 samples of the control outputs
  with none unknown. It runs on the RTL, which this change does not touch.
- ``make clock-targets`` passes at both corners.

Rebuilt on the release 1.0 partition
------------------------------------

The same flow built the top again from its floorplan on the partition views
of the release 1.0 build (run record Release 1.0), copied into
``build/r10_views``, with ``TOP_WORK=build/r10_top/pnr`` and
``PORT_VIEWS=build/r10_views`` on make's command line, in 9 min 50 s. The
flat timing read the release 1.0 partition's routed netlist and extraction,
and sign-off ran ``--only slack`` with ``-D layout`` and ``-D views``
(``build/so_reset_r10``). The tree came out with the same twelve regions,
730 buffers and 6 levels.

.. list-table:: Core reset on the release 1.0 partition views (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - flat recovery
     - +2.974
     - +4.865
   * - flat removal
     - +1.871
     - +0.780
   * - sign-off recovery
     - +3.084
     - +4.907
   * - sign-off removal
     - +1.847
     - +0.759
   * - block ``core_clk`` skew (``make clock-targets``)
     - 0.441
     - not read

Sign-off ``slack`` passed at every mode and corner on that layout, with
+0.196 ns of functional setup at the slow corner.

Open
----

- ``make flat-timing`` fails the shift mode on the final layout: hold at
  138 outputs at the slow corner (``dsp_rsp_data[50]`` -0.120 ns, from
  ``u_read_port.output_data_q[50]``) and at 225 at the fast corner
  (-0.059 ns). Release 1.1 passed with +0.126 and +0.053 ns. The flat session
  counts these outputs from an AXI register (``u_axi_regs.address_held_q``),
  and the AXI tree came out 0.330 ns after the core registers that it
  exchanges data with (0.225 ns in release 1.1), although the delay chain met
  its target within 0.02 ns before routing. In shift the AXI registers are
  then 0.22 ns after the mean of the top's registers (0.07 ns in release 1.1).
  The repair round's shift pass and sign-off count from that mean instead:
  sign-off's shift output hold is +0.423 ns at the same output, and the
  shift hold repairs padded 175 of the 256 ``dsp_rsp_data`` outputs against
  233 in release 1.1.
  The rebuild on the release 1.0 views missed the same way, by 0.019 and
  0.021 ns, and its functional flat hold missed by 0.009 ns at 35 ports at
  the fast corner. The functional flat timing of the final layout passes.
- The sign-off recovery item is now the bound of 3.0 ns from ``core_rst_n``
  to the first synchronizer stage, +1.903 ns, and no longer the release.
- The integration notes (Clocks) still give the release 1.1 skew of
  0.627 ns and the synchronizer as the earliest sinks. They go with the
  hand-off, which was not rebuilt.
- The constraints' comment on the reset inputs still places the
  synchronizers beside the west pins. Changing it would synthesize the top
  again, so it was left.

Not run: the whole sign-off run of either level, ``make signoff`` and the
hand-off, the partition (unchanged and not rebuilt), and sign-off's
``crossings``, ``equiv`` and ``rtl`` on the rebuild from the release 1.0 views.

The partition's reset, tried and not kept
-----------------------------------------

Inside each partition the reset register and its bypass mux clear 1,535
registers. Synthesis buffers that net, and on the release 1.2 layout of
commit 0d31dba the flat recovery into ``u_port0``'s FFT 0 last butterfly kept
+0.282 ns at the slow corner, behind 29 buffers and 5.4 ns, where the top's
own recovery keeps more than +1.4 ns. We built the partition's tree the same
way as the top's: synthesis's 261 buffers out, one tree for each part of the
SRAM stack under a one-level trunk, 225 buffers kept from repair. Rebuilt on
that partition, the flat timing gave:

.. list-table::
   :header-rows: 1

   * - Figure, flat timing, slow corner unless stated
     - 0d31dba
     - with the partition's tree
   * - recovery, worst
     - +0.282 ns
     - +1.643 ns
   * - core_clk setup
     - +0.113 ns
     - +0.043 ns
   * - scan_clk hold at the outputs, fast corner
     - passes
     - -0.013 ns at ``scan_out[2]``
   * - block core_clk skew
     - 0.503 ns
     - 0.463 ns

The recovery aim was met, but the rebuilt top missed the flat shift hold at
one scan output (counted from the top register nearest the mean arrival), and
there was no time left in this release to settle the top again, so the tree
was taken back out. The release keeps the partition's reset as synthesis
buffered it, and the aim of +1.0 ns of recovery in the flat timing stays
open at that figure.
