Top, clock trees and routing
============================

The top was taken from its placement through the clock trees, global and
detailed routing to its final report, on the routed views of the partition.
The netlists and partition views come from a pinned copy of commit 30d2b5f
(partitions of 777 x 1,179.18 um, die of 3,200 x 2,094.28 um), with the
partition placed, routed and abstracted by ``make place-port`` and
``make -f tools/tools.mk -f flow/flow.mk final-port views-port`` in that copy,
so the views are those of the routed partition (``6_final``). The last runs
use the functional and shift constraints of 5ad747e. The flow is that of
commits e88dec5, 584f11d, edd0cfa and f49044e, run on four threads with the
targets ``cts-top``, ``grt-top``, ``route-top`` and ``final-top``. Timing is at
the slow corner with 5% OCV and the constraints' uncertainties, from the
flow's reports (``report_stage.tcl``, ``top_clock_report.tcl``).

Clock trees
-----------

The first runs were on the earlier outline with partitions of 1,440 um
height, and the figures here are from the last run unless a run is named. The
core tree is one tree from the ``core_clk`` pin on the west edge, with the
clock mux right inside the pin. It reaches the four partitions, 4,915
registers, 38 clock gates and 16 SRAMs. The builder reads the latency of each
partition's inner tree from its timing view (about 1.6 to 1.8 ns at the pin's
slew), and the hooks then set three things that it left out:

- The SRAM clock pins leave the tree while it is built and join register leaf
  nets with room under the fanout limit after it. Left on the tree, the SRAMs
  were clocked 2.96 to 3.11 ns from the pin, against 3.13 to 3.31 ns at the
  registers. Leaf nets that also feed clock gates stand higher in the tree, and
  the first choice of leaf that allowed them put one SRAM at 2.42 ns.
- Buffers in front of each partition's ``core_clk`` pin bring the middle of its
  inner tree to the mean of the top's registers and SRAMs. The builder aligns
  the partitions' latest inner registers with the top's earliest, which in the
  first tree run (earlier outline) left their middles 0.26 ns before the top's
  mean.
- A chain of delay cells behind the AXI clock mux brings the ``axi_clk``
  registers to the mean arrival of the 230 core registers that they exchange
  data with. The builder's own AXI tree ended at 0.82 ns against 3.16 ns.

The builder also put a root buffer on each byte clock. A byte clock only runs
4 um from its PHY pin to its partition, so the buffer landed in the strip 1.2
mm away and delayed the clock by 1.1 to 1.4 ns against the PPI data, over
3.4 to 4.1 mm of wire with up to 1.16 ns of slew at the partition pin. The first
tree run (earlier outline) then found 1,686 endpoints short of hold, with the
lane inputs of all 16 lanes the worst.

The hook takes those 16 buffers out again and puts the PHY nets under
``dont_touch``, since a hold buffer on a lane enable had also gone into the
strip and cost that output 0.65 ns of setup.

.. list-table:: Core tree on the routed top, late arrival with the derate (ns)
   :header-rows: 1

   * - Sinks
     - Insertion
     - Spread
   * - partition ``core_clk`` pins
     - 1.451 to 1.564
     -
   * - partition registers (pin and view latency)
     - 3.045 to 3.319
     - middle 0.045 ahead of the top's mean
   * - top registers (4,915)
     - 3.026 to 3.344
     - 0.318
   * - SRAMs (16)
     - 3.088 to 3.346
     - within the registers
   * - all of the above
     - 3.026 to 3.346
     - 0.320
   * - ``axi_clk`` registers (91)
     - 3.136 to 3.148
     - mean 0.043 ahead of its core registers

The limits are 5.1 ns of insertion, 2.6 ns to a partition pin and 0.7 ns of
skew block-wide. The partitions' inner spread here is the view's, 0.17 ns.

Global routing
--------------

The first route after the tree, on the die of 3,200 x 2,185 um that the
partitions of 1,440 um height left, overflowed 25,625 tracks, nearly all
horizontal in C1 and C0. Lower adjustments on Metal3 and Metal5 and in the
gaps between SRAM columns brought it to 2,952, and repair on the global routes
then buffered some 800 nets and the incremental route overflowed 28,520
tracks. That outline was then replaced by the shorter partitions, and the runs
below are on the new one.

On the new outline what was left stood where no rows are: the 12.3 um gaps
between SRAM columns, the strip's ends and the gcells that an SRAM edge
crosses, and the SRAM pin rows. The hook ``top_global_route.tcl`` gives Metal2
a low adjustment outside the channels' rows beside each column, snapped to the
7.2 um gcells, and Metal4 and Metal5, which reach no signal pin in the top,
5%. The floorplan gives C1 at least 23 rows, since with 20 by cell area it
stayed a track or two short in places, and C2 had tracks to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - Tracks over the adjusted capacity
   * - new outline, Metal2 and Metal4 low in the gaps
     - 292
   * - regions snapped to gcells, SRAMs on ungated leaves (more hold cells at
       the SRAM inputs)
     - 739
   * - regions beside each column alone
     - 355
   * - also in the SRAM pin keep-outs (not kept)
     - 1,177
   * - Metal5 at 5%
     - 317
   * - Metal4 at 5%
     - 14
   * - TopMetal1 pair up each channel between partitions (power)
     - 72
   * - C1 at least 23 rows
     - 8
   * - shift hold repair and repair margins (last run)
     - 13
   * - Metal3 at 40% and Metal2 at 0 in the gaps (not kept)
     - 2

In the last run 13 gcell edges are one track over the adjusted capacity, and
every one of them has free tracks.

The row of Metal3 at 40% was not kept. Its repair on the global routes rebuilt
the read select behind ``u_bank_set1.data_valid1_q`` for an estimate of +0.050
ns, and the extracted top then missed core_clk by 0.709 ns on seven endpoints.

The final power check stopped the first complete run: the partitions'
TopMetal2 straps stood apart from the strip's grid, because no top TopMetal1
strap ran between the partitions, and VDD and VSS were both cut off at the
four partitions. A pair now runs up the middle of each channel between
partitions, 3.9 um from either partition, and on through the column gap above
it.

Detailed routing
----------------

The router had 5,978 violations after its first pass and none from its sixth
on, and after the antenna repair two, which its next pass cleared. The report
is empty. Antenna repair found 93 violations after global routing and one after
detailed routing, and left none. The partitions' LEF carries antenna areas for
their pins, so the flow's check sees their gates, and each partition input but
the lane pins also gets a diode beside it before global routing (84 in all).

Timing repair
-------------

The functional repair behind the tree inserts about 2,000 hold buffers, most in
front of the SRAM inputs, which ask 0.88 ns of hold at the slow corner, and the
repair on the global routes about 1,000 more. The shift constraints are read
once more after the tree's repair for a hold repair of the chains at 0.07 ns,
which the functional repair cannot see. Repair on the global routes
keeps 10% of each load limit and 0.2 ns of setup in hand, because extraction
put two result nets over 300 fF and two read-port paths 0.12 to 0.2 ns below
their global-route slack. With 0.1 ns the routed top missed by 0.084 ns::

    u_bank_set7.data1_q[54]$_DFF_PP0_/CLK -> u_read_port.output_data_q[182]$_DFF_PP0_/D
                                    -0.084   slack (VIOLATED)

Results
-------

.. list-table:: Last run (flow of f49044e, constraints of 5ad747e)
   :header-rows: 1

   * - Stage
     - core_clk WNS / TNS (ns)
     - axi_clk WNS (ns)
     - byte clocks WNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Utilization
   * - placement
     - +0.620 / 0
     - +1.364
     - +4.505
     - -0.688 / -0.286
     - 123 (estimate)
     - not run
     - 443,820
     - 0.371
   * - clock tree and repair
     - +0.346 / 0
     - +1.669
     - +5.264
     - +0.140 / +0.038
     - not run
     - not run
     - 504,802
     - 0.422
   * - global route and repair
     - +0.055 / 0
     - +1.617
     - +5.264
     - +0.120 / -0.101
     - 13
     - not run
     - 519,013
     - 0.434
   * - routed, extracted
     - +0.263 / 0
     - +1.776
     - +5.264
     - +0.057 / +0.034
     - 13
     - 0
     - 519,094
     - 0.434

The clock columns count the clocks' own path groups. The scan inputs' bound
of 5ad747e forms a group of its own, which sign-off reports below. Hold at the
global route is the estimate after its repair. The byte clocks reach no
register of the top, so their paths are the PPI inputs into the partitions.

Sign-off
--------

``signoff run signoff/evreux_csirx.toml --only slack,electrical -j 2 --out
build/signoff_top_slack -D netlist=... -D layout=... -D views=...`` on the last
run gives SIGNOFF PARTIAL, with slack and electrical open (signoff/pending
lists both). It took about 110 s on two cores.

Electrical passes but for ``port_buffers``: 220 ports meet logic with no
buffer, because the top places none (``DONT_BUFFER_PORTS = 1``). Slew,
capacitance and fanout pass in both modes at every corner. In timing, every
path of the clocks' own groups meets, and what fails is the scan inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func, core_clk
     - +0.023
     - +2.014
     - +2.483
   * - setup, func, axi_clk
     - +1.335
     - +3.344
     - +4.442
   * - setup, func, byte clocks (PPI into the partitions)
     - +5.264
     - +5.202
     - +5.175
   * - recovery, func
     - +0.424
     - +2.425
     - +2.614
   * - setup, func, ``scan_in`` to the first flop of each chain (8)
     - -2.731
     - -1.159
     - -0.255
   * - hold, func
     - +0.089
     - +0.050
     - +0.019
   * - hold, shift
     - +0.025
     - -0.007
     - -0.032

The worst core_clk path runs from a bank set's read valid flag
(``u_bank_set3.data_valid0_q``) to the read port's output register, across the
upper SRAM pair. The SRAM read path into its read stage has +0.188 ns.

Under the functional constraints of 5ad747e every scan input keeps a 3.0 ns
bound with ``-ignore_clock_latency``. A ``scan_in`` port's input delay counts
from the mean clock arrival of the registers (a reference pin over 3 ns into
the tree), which that option does not remove, so these eight paths
cannot meet it on any layout, and the constraints need a change. The register
to scan input paths under the same bound meet. The two shift-mode hold misses
also start at ``scan_in[6]``. The clocks' rows are the worst paths of their
path groups in sign-off's reports.

The first sign-off of the routed top, with the functional constraints of
30d2b5f and without the repair margins, had two result nets over 300 fF (320
and 305 fF), 48 shift-mode hold misses of up to 0.058 ns and a reset removal
miss in shift (-0.024 ns), all of which the later runs removed.

Not checked
-----------

- The top has no GDS yet, because the partition's views hold no GDS. DRC, LVS,
  antennas by the kit's deck, IR drop, metal fill, the TopMetal2 spacing rule
  and sign-off's ``clocks`` check were not run.
- The partition views are those of 30d2b5f's partition. Later RTL in the
  checkout was not taken.
- The stages are not in ``make ci``. ``make place-top`` in the official build
  folder was not run, since its netlists follow RTL edits in progress.

Run times
---------

A clean run of the flow of edd0cfa from the floorplan, on four threads with
other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
   * - ``place-top`` (floorplan, placement, estimate)
     - 26
   * - ``cts-top``
     - 22
   * - ``grt-top``
     - 15
   * - ``route-top``
     - 66
   * - ``final-top`` (extraction and report)
     - 10
