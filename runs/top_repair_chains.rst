Top repair chains
=================

The repair round after routing (``flow/scripts/route_eco.tcl``) runs at both
levels, first for hold in shift and then in the functional mode. Each round
repairs loads and slews, then setup and hold, and routes the touched nets
again, and a pass goes on for up to five rounds while anything misses. On the
flow of 99b917f (sized tree copies) the top lost its setup in these rounds.
The flat timing missed setup by 3.769 ns at
``u_bank_set4.u_ram1.u_sram/A_DIN[25]``, and the top's sign-off failed the
core reset recovery into ``u_bank_set0.data0_q[22]/RESET_B`` by 0.119 ns.

Cause
-----

Both passes at the top ran all five rounds and left slew misses at the
north-edge data inputs of ``u_bank_set4.u_ram1`` and ``u_bank_set6.u_ram1``
(fast-corner limit 0.38 ns). These pins face away from the logic that drives
them. Before the repair round, ``load_slew5873`` (buf_4 in the rows between
the SRAM pairs, at 1890, 1671 um) drove 1,415 um of wire to ``A_DIN[25]``,
which lies 292 um above it, because the route went round the stack. Load and
slew repair puts its buffers on the straight line through the SRAMs, and
legalization moves them back into the rows between the pairs, ahead of the
long route. Every round therefore left the miss in place and added another
stage to the net:

- The shift pass inserted 97 buffers for loads and slews in five rounds and
  the functional pass 105. The functional pass took setup from -0.14 ns
  (after the shift pass) to -4.23 ns in its own view.
- At the end ``A_DIN[25]`` sat behind 55 buffers in series, each with one
  load, going back and forth between x = 1527 and 2246 um.
- The session never applied ``DONT_USE_CELLS``, which every stock step sets
  itself, so 123 of these buffers were buf_1 although the top's configuration
  excludes it.

Fix
---

The repair round now:

- applies the level's dont-use list after loading the layout;
- gives a block input that misses its slew limit, and whose driver is more
  than 30 um away, a buf_2 of its own 3 um outside the nearest block edge,
  which the legalizer places in the first free row. The long route then runs
  into a standard-cell input (limit 2.5 ns) and the SRAM pin gets a short
  wire;
- takes out, before the next round's repair, the buffers that its own
  earlier load and slew repair put on a net that still misses. The names come
  from the instances that each repair_design call added, and the removal is
  refused when a name is not found, because ``remove_buffers`` with an empty
  or unmatched list strips every buffer of the layout.

Three pin buffers went in at the top, in the first round of the shift pass.
Both passes at the top then finished after one round, with no miss left.
The partition came out unchanged, since no block pin missed there and no
second round ran (the top's floorplan stamp, which hashes the partition's
views, did not change). The chain removal therefore did not run in this build.

Results
-------

Built with ``make route-top`` (``final-port final-top`` had nothing left to
do), then ``make -f tools/tools.mk -f flow/checks.mk layout-reports`` and
``signoff run ... --only slack,electrical,clocks`` at each level
(``build/so_robust_port``, ``build/so_robust_top``). The "before" column is the
flow of 99b917f with the repair round of f40a000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top repair rounds, shift and functional pass
     - 5 and 5
     - 1 and 1
   * - Flat timing, functional, slow: core_clk setup / hold (ns)
     - -3.769 / not read
     - +0.343 / +0.193
   * - Flat timing, functional, fast: core_clk setup / hold (ns)
     - not read
     - +2.248 / +0.068
   * - Flat timing, shift, slow: scan_clk hold (ns)
     - not read
     - -0.040 (36 ports)
   * - Flat timing, shift, fast: scan_clk hold (ns)
     - not read
     - +0.020
   * - core_clk skew, slow: partition / block (ns)
     - 0.154 / 0.464
     - 0.154 / 0.465
   * - Partition sign-off setup / hold (ns)
     - not run
     - +0.231 / +0.061
   * - Top sign-off setup / hold (ns)
     - -0.119 (recovery)
     - +0.303 / +0.070
   * - Router DRC, both levels
     - 0
     - 0

Partition sign-off and top sign-off passed slack, electrical and clocks. The
layout reports passed gray-bus, clock-targets and utilization.

Open
----

The flat timing still fails the shift mode at the slow corner: output hold
at 36 ports (``dsp_rsp_data[60]`` -0.040 ns, from
``u_read_port.output_data_q[60]``) against the top register that the shift
constraints choose as reference in a flat session. The same miss (-0.044 ns
at 47 ports) was recorded in ``runs/core_clk_skew.rst`` for the sized copies
before this change, and the repair round's shift pass reads these ports at
+0.07 ns or better against the mean arrival. Sign-off, which times the top on the partitions' shift views, reads the
shift hold at +0.222 ns at the slow corner. The flat miss was not addressed
here.

Not run: the whole sign-off runs, ``flow-checks`` and the equivalence checks.
Also, 99 buf_1 instances named ``load_slew`` remain in the top, inserted by
the stages before routing.

In the release flow
-------------------

The sized tree copies stay out of the flow (``runs/core_clk_skew.rst``), so
the change of the repair round was built once more on the flow of cb87117,
whose partition keeps the clone-only tree (commit d475bc2). The partition
came out byte for byte as before, since its round had nothing to repair. At
the top both passes ended after one round (the shift pass with 3 pins
missed, the functional one with none), and the layout reports and the
sign-off slack, electrical and clocks checks passed:

.. list-table:: Top, before (b71c80c) and after (d475bc2), ns
   :header-rows: 1

   * - Figure
     - b71c80c
     - d475bc2
   * - sign-off setup / hold
     - +0.279 / +0.066
     - +0.286 / +0.065
   * - repair rounds, shift and functional pass
     - 1 and 2
     - 1 and 1
   * - flat ``core_clk`` setup slow / hold fast
     - +0.279 / +0.044
     - +0.279 / +0.044
   * - flat ``scan_clk`` hold slow / fast
     - +0.006 / +0.065
     - +0.006 / +0.065
   * - ``core_clk`` skew block-wide / partition, slow
     - 0.504 / 0.176
     - 0.504 / 0.176

This is the flow of release 1.0 (``runs/release_1_0.rst``).
