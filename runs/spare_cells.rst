Spare cells at both levels
==========================

Release 1.2 adds spare cells for the metal-only ECO that follows it: 28 groups
of ten in the partition and 26 in the top, each group with its own tie cells,
placed by ``flow/scripts/spare_cells.tcl`` after global placement. The design
plan (Spare cells) gives the mix and the reasons. This record shows what they
changed in the routed layouts.

Both levels were built with ``make route-port`` and ``make route-top`` on four
threads from the frozen RTL of e791c3c, starting from copies of the current
routed layouts, so that every stage from the floorplan on ran again. The
reference is the same flow without spares: the layouts of commit 0e699b7,
whose stage stamps equal this flow's for every stage after placement. The flow
is repeatable. The partition, placed and routed again from the same inputs,
gave a byte-identical DEF, netlist and timing views, so every difference below
comes from the spares. The sign-off figures without spares are those of the
whole runs on the reference layouts (their report names the same DEF), and
the spare layouts were judged by ``signoff run ... --only
slack,electrical,clocks,placement,routing,power,lvs,equiv,structure,constrained,crossings,grid,antenna
-j 4``.

Partition
---------

The partition took the spares at the first attempt. ``make flow-checks-port``
reports::

    ok   csirx_port spare cells: 280 of 280 planned spare cells, 0 taken by an ECO, 0 inputs of free spares not tied

The detailed placer moved the spare cells by 10.1 um on average and 51 um at
most from the places that the grid gave them. Every gate, mux and tie cell is
dont_touch in the routed database and no flop is. The partition's netlist
(``make equiv-final-port``) is proved equal to the RTL with the spares in:
EQUIVALENT (exit 0), registers free, ``scan_en`` held at 0, three SRAMs
compared at their pins.

.. list-table:: Partition, without and with spares
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - cells (sign-off's placement check)
     - 28,106
     - 29,087
   * - standard-cell area (um^2)
     - 481,462
     - 491,349
   * - utilization of the rows (sign-off)
     - 79.27%
     - 80.34%
   * - setup slack, func slow (sign-off)
     - +0.074 ns
     - +0.100 ns
   * - hold slack, func fast (sign-off)
     - +0.047 ns
     - +0.087 ns
   * - hold slack, shift fast (sign-off)
     - +0.085 ns
     - +0.068 ns
   * - worst hold slack, all modes and corners (sign-off)
     - +0.047 ns
     - +0.068 ns
   * - core_clk arrival at the port registers, slow
     - 2.054 ns
     - 1.722 ns
   * - clock skew at the port registers (sign-off)
     - 0.210 ns
     - 0.087 ns
   * - workload power
     - 39.59 mW
     - 39.64 mW
   * - wire length, vias
     - 1,036,032 um, 192,555
     - 1,049,450 um, 197,023
   * - router violations
     - 0
     - 0

The spares and ties add 392 cells and 5,690 um^2. The other 589 cells and
4,197 um^2 are repair and tree buffers that the moved placement asked for.
Each of the 13 sign-off items passed with spares as it had without them.
``make flow-checks-port`` passes every item, with the router's own timing on
the flow's extraction moving as follows:

.. list-table::
   :header-rows: 1

   * - Flow check
     - Without spares
     - With spares
   * - func slow setup
     - +0.378 ns
     - +0.344 ns
   * - func slow hold
     - +0.134 ns
     - +0.294 ns
   * - func fast hold
     - +0.070 ns
     - +0.092 ns
   * - shift fast hold
     - +0.087 ns
     - +0.080 ns

Top
---

The first top with spares (11, 6 and 8 groups on the open middle rows of C0,
C1 and C2, one in the PHY buffer rows) routed clean, but ``make
flow-checks-top`` and sign-off's slack failed::

    FAIL evreux_csirx func slow setup slack: -0.464 ns at phy0_lane3_enable
    FAIL evreux_csirx shift fast hold slack: -0.001 ns at u_core_regs.counter_clear_q[4]$_DFF_PP0_/D
    fail recovery/func/slow_1p08V_125C: -0.37995 ns (at least 0), u_core_reset_sync.stage_q[1]$_DFF_PN0_/Q to u_bank_set0.data0_q[56]$_DFF_PP0_/RESET_B; 249 of 5023 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.23259 ns (at least 0), u_port0/lane3_enable to phy0_lane3_enable

The cause was not a spare but the ``scan_clk`` net, which the setup repair
after placement split with an inverter pair (``rebuffer8409``,
``rebuffer8410``) in front of the core clock mux and ``u_port2``. In the
functional mode ``scan_clk`` is a data net with no timed path, and the tree's
repair hook keeps it from repair only from the tree on. The pair held the
core tree 1.28 ns (slow) behind the AXI tree and the partitions in shift, so
the shift hold repair after the tree found -1.39 ns (-0.10 ns without spares)
and the routed one -0.87 ns at ``phy1_lane0_enable``. Its delay cells, three or
four on each PHY enable output of ``u_port0`` and ``u_port1`` against one or
two before, then missed the functional setup of those outputs' 3.0 ns budget. The
layout without spares had split the same net at placement too, behind loads
where it did no harm.

``flow/scripts/top_scan_clock.tcl`` now runs after the load and slew repair
of placement (``POST_RESIZE_TCL``). It connects both clock muxes to the net of
the ``scan_clk`` port buffer and keeps every ``scan_clk`` net behind it from
repair. Keeping the nets alone was not enough: the load and slew repair had
already put a 0.78 ns buffer (``load_slew5131``) in front of the core mux, and
the shift hold after the tree was still -0.89 ns. With the muxes moved it was
-0.26 ns, and -0.05 ns on the routed wires.

A second attempt placed the top's groups only inside the channel regions, so
that the open rows stayed free for buffers. Its detailed route did not close
(11,655 violations at the first pass, 3,355 left when the router gave up, most
over ``u_bank_set5.u_ram1``), so the groups went back to every band of rows.

The final top routed with no violation. ``make flow-checks-top`` passes every
item::

    ok   evreux_csirx spare cells: 260 of 260 planned spare cells, 0 taken by an ECO, 0 inputs of free spares not tied

Its netlist (``make equiv-final-top``) is proved equal to the RTL, the
partitions as boxes: EQUIVALENT (exit 0). The top's figures also hold the
``scan_clk`` change, which was not run without the spares.

.. list-table:: Top, without and with spares
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - cells of the top (``make utilization``)
     - 26,228
     - 25,786
   * - standard-cell area, utilization of the rows
     - 549,123 um^2, 0.450
     - 544,706 um^2, 0.447
   * - func slow setup (flow check)
     - +0.082 ns
     - +0.280 ns
   * - func fast hold (flow check)
     - +0.087 ns
     - +0.095 ns
   * - shift slow hold (flow check)
     - +0.141 ns
     - +0.180 ns
   * - shift fast hold (flow check)
     - +0.048 ns
     - +0.047 ns
   * - core_clk block skew, slow (``make clock-targets``)
     - 0.589 ns
     - 0.700 ns, FAIL over 0.7
   * - flat shift fast hold (``make flat-timing``)
     - +0.053 ns
     - -0.031 ns, FAIL at 67 ports
   * - Gray buses, worst delay and skew, slow
     - 0.479 ns, 0.100 ns
     - 0.543 ns, 0.134 ns

Two layout reports now fail by small amounts, both from the top's tree. By
the top's clock report at the slow corner, its own registers came out 0.44 ns
earlier than without spares (2.830 to 3.417 ns against 3.270 to 3.859 ns, the
same 0.59 ns spread) and the partitions' registers only 0.28 ns earlier (up to
3.509 ns against 3.793 ns). The partitions' latest registers so stand past the
top's latest and widen the block's core_clk skew to the limit::

    core_clk             block       19324     40     2.951     3.651   0.700  ok FAIL

The flat shift timing takes its reference at an AXI register (1.656 ns at
the fast corner), 0.25 ns after the read-port output registers that drive
``dsp_rsp_data``, so those outputs miss hold by up to 0.031 ns. The flow's
own shift timing, on the partitions' views with the reference at the mean
arrival, passes them (+0.047 ns). Neither miss is listed in
``signoff/pending``, and neither is in CI's steps.

Sign-off on the final top, with the partition's views of this build:

.. list-table::
   :header-rows: 1

   * - Sign-off figure or item
     - Without spares
     - With spares
   * - setup slack, func slow
     - +0.061 ns
     - +0.250 ns
   * - hold slack, func slow and fast
     - +0.271 ns, +0.069 ns
     - +0.237 ns, +0.072 ns
   * - hold slack, shift fast (the worst of all)
     - +0.061 ns
     - +0.062 ns
   * - clock skew, port skew
     - 0.586 ns, 0.298 ns
     - 0.661 ns, 0.435 ns
   * - cells, utilization of the rows
     - 26,531, 85.23%
     - 26,081, 85.16%
   * - workload power of the top's own cells and SRAMs
     - 27.74 mW
     - 27.06 mW
   * - slack, electrical, clocks, routing, power, equiv, structure,
       constrained, crossings, grid, antenna
     - pass
     - pass
   * - placement
     - open (the placement tool's fault in ``signoff/pending``)
     - open (the same)
   * - lvs
     - pass
     - error on ``inside/csirx_port`` alone

The top's LVS compared 214,994 instances, 27,588 nets and 594 ports with no
open, short or port fault. Its one error says that nothing shows the new
partition GDS clean, since only a whole sign-off run of the partition on that
GDS does, and none was run. For the same reason the power without spares
counts each partition with the 39.59 mW of its own whole run, and the power
with spares counts none, so only the top's own share is compared.

Not run
-------

- No whole sign-off run of either level, so the partition's own DRC, IR drop,
  gate-level simulation and the top's ``inside/csirx_port`` LVS were not
  judged on the spare layouts. The GDS, macros, sdc, corners and parasitics
  checks were not run either.
- The ``scan_clk`` change was not run without the spares, so the top's
  figures show both together.
- No ECO was tried on the spares, so the steps in the integration notes
  (Spare cells) are untested.
- ``make clock-targets`` (core_clk block skew 0.700 ns against 0.7 ns) and
  ``make flat-timing`` (shift fast hold -0.031 ns at ``dsp_rsp_data``) fail
  on the final top and are not listed in ``signoff/pending``.

Checks that passed on the spare layouts: ``make flow-checks-port``, ``make
flow-checks-top``, ``make equiv-final-port``, ``make equiv-final-top``,
``make floorplan-check`` (8 chains of 537 to 559 stages hold all 4,372
registers, 28 spare flops left off; 8 chains of 625 to 629 at the top, 52
left off), ``tests/scan_shift.sh`` (every chain of both levels, 0 mismatches,
the same lengths as without spares), ``make gray-bus-report``, ``make
utilization`` and ``tests/test_flow_checks.sh``. The spare item of the flow
checks fails on the layouts without spares::

    FAIL csirx_port spare cells: 0 of 280 planned spare cells (0 sg13g2_buf_4 for 28; 0 sg13g2_inv_2 for 56; 0 sg13g2_mux2_2 for 28; and 4 more), 0 taken by an ECO, 0 inputs of free spares not tied

In release 1.2
--------------

The release layouts of both levels hold their spares: 280 in each partition
(28 of them flops) and 260 in the top (52 flops), every free input tied, and
the clock targets and flat timing that failed on the first spare layouts above
pass on the release layout (block skew 0.505 ns, flat shift hold +0.026 ns at
the fast corner), with the later changes of the release to the partition's
floorplan, tree and scan stitch and to the top's reset tree, global routing
and SRAM clock leaves (``runs/release_1_2.rst``).
