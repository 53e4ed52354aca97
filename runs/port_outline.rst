Partition outline at one datapath
=================================

The partition outline of 777 x 1,440 um was sized for two FFT datapaths. At
one datapath the partition started at 46% of its rows and placed at 0.536,
far under the specification's starting utilization of 62%. We sized the
outline again for a 62% start and gave most of the height saved to the top's
strip, whose channels were congested.

Derivation
----------

We count utilization as the synthesized standard-cell area, before scan and
before the floorplan's timing repair, over the area of the rows. The rows
leave out the SRAMs and their keep-outs, and the keep-outs reach both sides
of the core, so the side gaps beside the stack hold no rows and count for
nothing. A full row is 772.32 x 3.78 um (2,919.37 um^2).

- The synthesized netlist of commit 4a12630 has 21,366 cells and
  375,408 um^2 of standard cells.
- The three-macro stack with its keep-outs takes 103 rows across the whole
  width. The five rows of the pin channel between chirp RAM 0 and the delay
  RAM stay.
- 62% asks for 375,408 / 0.62 = 605,497 um^2 of rows, 207.4 rows. We take
  207 rows (604,310 um^2, a start of 62.1%). With the stack the core holds
  310 rows (1,171.80 um), and with 3.78 um below the core and 3.60 um above
  it the partition is 777 x 1,179.18 um.

The review's estimate of about 1,175 um left the side gaps in the free area,
which is why it came out 4 um shorter. The width, the site and row grid, the
stack and its orientations, and the pin sides and order stay as they were.
The floorplan script places the stack from the new core without a change::

    port_floorplan: cell area south 379667 um2, north 13840 um2, stack 430.61 um, south rows 715.1 um
    port_floorplan: u_fft_array.u_chirp_buffer0.u_ram.u_sram R0 at (36.96, 729.54) to (739.79, 866.51)
    port_floorplan: u_fft_array.u_fft0.u_stage2_ram.u_sram R0 at (36.96, 899.64) to (739.79, 974.51)
    port_floorplan: u_fft_array.u_chirp_buffer1.u_ram.u_sram MX at (36.96, 979.02) to (739.79, 1115.99)

Partition results
-----------------

Both outlines were run on the same netlist (commit 4a12630) with the flow's
own targets (``place-port``, ``final-port`` and ``views-port``, four threads).
The first column is the routed run of ``port_route.rst``, on the netlist of
c5632cf. The flow is deterministic: a second run of the new outline gave the
same final report.

.. list-table::
   :header-rows: 1

   * - Partition
     - 777 x 1,440 um, c5632cf (before)
     - 777 x 1,440 um, 4a12630
     - 777 x 1,179.18 um, 4a12630 (after)
   * - rows (um^2)
     - 805,746
     - 805,746
     - 604,310
   * - start, synthesized cells over rows
     - 0.466
     - 0.466
     - 0.621
   * - placed utilization
     - 0.535
     - 0.536
     - 0.711
   * - placement, core_clk WNS (ns)
     - +0.245
     - +0.307
     - +0.237
   * - placement, route estimate overflow
     - 562
     - 2,134
     - 2,035
   * - clock tree, core_clk WNS (ns)
     - +0.090
     - +0.405
     - +0.534
   * - clock tree, hold slow / fast (ns)
     - +0.228 / +0.100
     - +0.176 / +0.100
     - +0.196 / +0.100
   * - global route, core_clk WNS (ns)
     - +0.533
     - +0.240
     - +0.233
   * - global route, overflow
     - 1
     - 33
     - 1
   * - routed, core_clk WNS / TNS (ns)
     - +0.329 / 0
     - +0.018 / 0
     - +0.488 / 0
   * - routed, lane clocks worst WNS (ns)
     - -0.749 (scan input)
     - +3.560
     - +3.242
   * - routed, hold slow / fast (ns)
     - +0.241 / +0.097
     - +0.186 / +0.070
     - +0.162 / +0.067
   * - routed core_clk insertion and skew (ns)
     - 1.480 to 1.715, 0.235
     - 1.746 to 2.141, 0.396
     - 1.695 to 1.869, 0.174
   * - router DRC
     - 0
     - 0
     - 0
   * - routed cell area (um^2), utilization
     - 463,215, 0.575
     - 461,522, 0.573
     - 459,020, 0.760

The shorter partition times better than the old outline on the same netlist.
Its routed core tree has 0.174 ns of skew, where the old outline's grew to
0.396 ns, over the partition's 0.35 ns. The lane clocks no longer show the
scan-input paths, which the constraints of 4a12630 cut. Hold at the fast
corner is 0.03 ns lower than in the recorded run, and the old outline on the
same netlist loses the same, so that comes from the netlist and not from the
outline. Global routing leaves one track over the adjusted capacity on one
gcell edge, as before::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

Antenna repair after global routing found 32 violations and left none.

Top
---

The top's strip does not change with the partitions' height, and the top
floorplan takes the partitions' height from their abstract. The partitions
now end at y = 1,183.38 um, which frees 260.82 um, exactly 69 rows of the
top. Shrinking the die by all of it gives 3,200 x 1,924.18 um (6.157 mm^2).
We placed the top with 0, 24, 35, 45 and all 69 of those rows left in the
strip. The top floorplan shares them among C0, C1 and C2 by its own rule (C1
at least 13 rows, the rest by cell area). The netlist is the top of 4a12630,
synthesized against the routed views of the new partition, and each run
used the flow's ``place-top`` steps with its route estimate and crossings.

.. list-table::
   :header-rows: 1

   * - Rows kept
     - Die (um)
     - Die (mm^2)
     - Rows C0, C1, C2
     - Utilization
     - Overflow
     - Die over 100%
     - Nets across S1/S2, S3/S4
     - core_clk, axi_clk WNS (ns)
     - Hold slow, fast (ns)
   * - 0
     - 3,200 x 1,924.18
     - 6.157
     - 25, 12, 17
     - 0.681
     - 12,493
     - 9.8%
     - 629, 592
     - +0.693, +1.499
     - -0.554, -0.232
   * - 24
     - 3,200 x 2,014.90
     - 6.448
     - 36, 15, 27
     - 0.470
     - 2,247
     - 4.6%
     - 626, 316
     - +0.690, +1.315
     - -0.690, -0.287
   * - 35
     - 3,200 x 2,056.48
     - 6.581
     - 41, 18, 30
     - 0.410
     - 470
     - 2.7%
     - 610, 563
     - +0.693, +1.611
     - -0.531, -0.222
   * - 45 (taken)
     - 3,200 x 2,094.28
     - 6.702
     - 45, 20, 34
     - 0.369
     - 149
     - 3.4%
     - 635, 298
     - +0.694, +1.827
     - -0.665, -0.277
   * - 69
     - 3,200 x 2,185
     - 6.992
     - 56, 25, 42
     - 0.299
     - 168
     - 2.4%
     - 623, 514
     - +0.604, +1.261
     - -0.682, -0.284

With the old strip (0 rows kept) nearly all the overflow is horizontal, on
Metal3 (9,818 tracks), mostly in C1 and the rest in C0. It falls steeply
with the first rows and has left Metal3 by 45::

    Metal2          134106         45402           33.86%             0 /  6 / 130
    Metal3          232656        114739           49.32%             1 /  0 / 10
    Total          1551773        430266           27.73%             2 /  8 / 149

Beyond 45 rows nothing more is gained (168 at 69). What is left is
vertical, on Metal2 in the gaps between bank columns and over the SRAM pairs,
which more channel rows do not relieve. The strip therefore keeps 45 rows and
the die shrinks by 24 rows (90.72 um) to 3,200 x 2,094.28 um, 6.702 mm^2,
0.29 mm^2 under the old die. The strip is 906.96 um high. No change to the
top floorplan script was needed.

The estimate scatters widely between placements. With the old strip it was
1,978 in ``top_congestion.rst`` and 12,493 here. A run of the committed tree
from a clean export (``make place-top``, which places the top on the placed
rather than the routed partition views) gave 527 and 3.7% of the die over
100% at 45 rows. Both runs at 45 rows stay under about 530 with Metal3
almost clear, and the choice does not hang on one placement.

Checks
------

``flow/scripts/check_floorplan.tcl`` now holds the partition to the new
die and to a placed utilization between 0.66 and 0.75. Placement adds about
9 points to the 62% start (scan flops, port and repair buffers, scan enable
buffers, lockup latches). On the old outline's placed DEF the check fails
as it should::

    FAIL die is 777.0 x 1440.0 um, not 777.0 x 1179.18
    FAIL utilization 0.536 under 0.66 (431769 um2 of cells in 805746 um2 of rows)

On a clean export of commit 30d2b5f, ``make place-top`` and ``make
floorplan-check`` pass at both levels (partition 0.711, top 0.370 and
6.702 mm^2). ``make early-port`` and ``make early-top`` fail there in
``constrained``: sign-off finds no bound on the crossings into SCD pins
(for example ``core_clk`` to ``lane0_byte_clk`` at
``u_lane_rx0.u_buffer.storage_q[5][9]``). The old outline's placed DEF fails
the same way, so this comes from the false path to every SCD pin that the
functional constraints of 4a12630 added, and not from the outline.

Not checked
-----------

- Sign-off's slack and electrical checks were not run on the new routed
  partition. The figures above are the flow's own reports.
- The top was only placed. Its clock tree and routing were not run on the
  new die.
- The floorplan script still counts a second front gap in the stack height
  at one datapath (430.61 um against the 406.45 um that the stack and its
  keep-outs take). This leaves 13 rows north of the stack where equal density
  would give about 7. We left it as it is.
- The official build folders were not used. The runs stand in
  ``build/outline``, from a pinned export of 4a12630.
