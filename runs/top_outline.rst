Top, outline and first placements
=================================

Outline
-------

The top's first synthesis has 12,011 cells with 4,990 registers and 311,280 um^2
of standard cells before scan, about 382,000 um^2 once the registers are scan
flops. The plan's die of 3,260 x 2,120 um puts a 680 um strip over the
partitions and 40 um channels between them. The review's alternative is 20 um
channels, a 3,200 um die and a 745 um strip.

We keep 10 um at SRAM pin edges and sides, 2 um between the backs of a pair and
2 um round each partition, and cut rows narrower than 20 um, which leaves none
between partitions, far from the strip's logic. The strip's rows are then:

.. list-table::
   :header-rows: 1

   * - Outline
     - Plan, 40 um channels
     - Taken, 19.80 um channels
   * - die (um)
     - 3,260 x 2,120
     - 3,200 x 2,185
   * - die area (mm^2)
     - 6.91
     - 6.992
   * - rows in the strip (um^2)
     - about 491,000 (computed)
     - 652,139 (placed design)
   * - 382,000 um^2 of cells at start
     - 78%
     - 59%
   * - placed utilization
     - not run
     - 0.674

The plan's strip starts at 78% and would end near 90% after repair and the
tree, so we take the review's outline. The channels between partitions are
19.80 um rather than 20 um, because 777 um is no whole number of 0.48 um sites
and 796.80 um of partition pitch keeps every partition on the site grid. The
partitions stand at x = 15.84 + 796.80 p, y = 4.20 um. Each bank column
is centred on its partition at x = 12.00 + 796.80 p, from the south: bank set
2p's u_ram0 (R0, pins onto C0), its u_ram1 (MX, onto C1), bank set 2p+1's
u_ram0 (R0, onto C1) and u_ram1 (MX, onto C2), at y = 1,538.46, 1,659.42,
1,886.22 and 2,007.18 um. The 57 rows left over go to C0, C1 and C2 as 21, 23
and 13 (see below). The die has 0.008 mm^2 left under the limit.

Placements
----------

.. list-table::
   :header-rows: 1

   * - Run
     - utilization
     - core_clk WNS / TNS (ns)
     - estimate overflow
   * - 10 um halos on every side, port buffers
     - 0.851
     - -0.485 / -39.17
     - not run
   * - keep-outs by edge
     - 0.690
     - -0.613 / -35.25
     - not run
   * - no port buffers
     - 0.679
     - -0.450 / -12.59
     - not run
   * - read registers at the SRAM pins
     - 0.671
     - -0.448 / -2.19
     - 43,019
   * - TopMetal1 power pairs at 132.8 um
     - 0.673
     - -0.534 / -2.33
     - 34,046
   * - scan ports at a 20% budget (constraints)
     - 0.675
     - +0.691 / 0
     - 35,995
   * - TopMetal1 uncut, Metal5 SRAM straps at 36 um
     - 0.677
     - +0.692 / 0
     - 28,399
   * - channels of 21, 23 and 13 rows instead of 19 each
     - 0.674
     - +0.637 / 0
     - 20,826

The PHY pins join partition pins 4 um above them, where the top has no rows, so
the port buffers landed in the strip 1.4 mm away::

    ^ u_port1/lane2_enable (csirx_port)     0.352 pF   2.063
    ^ output3969/X (sg13g2_buf_1)                      3.222
                                          -0.485   slack (VIOLATED)

The top now places no port buffers (``DONT_BUFFER_PORTS = 1``). The SRAM read
registers moved to their pins as in the partition. After that only the eight
scan outputs missed, on the 3 mm way from u_port3 to the west pins under a 60%
budget. The constraints then gave the scan data ports 20%, and every clock met.
In the last run core_clk has +0.637 ns, axi_clk +1.397 ns and the byte clocks
+4.204 ns or more. Hold before the tree is -0.509 ns (slow) and -0.214 ns
(fast).

Congestion is open. TopMetal1 is the only vertical layer over the SRAM rows, and
its 2.28 um pitch leaves three tracks in a 7.2 um global routing cell. The
0.15 adjustment cut that to one or two, so we give TopMetal1 no adjustment
(104.9% to 66% of its capacity). Metal5 over the SRAMs carries horizontal
wires, so the top's SRAM straps run at half the partition's density. The
horizontal overflow then sat in C0 and C1, with little in C2, so the channels
now take 21, 23 and 13 of the 57 free rows, which brought the estimate from
28,399 to 20,826::

    Metal2     90964     43512    47.83%    0 / 11 / 7623
    Metal3    151028    114283    75.67%    7 /  0 / 6310
    Metal4    245988     48173    19.58%    0 /  4 / 5983
    TopMetal1  81102     53347    65.78%    0 /  0 /    0
    Tightest area (1267.2, 1540.8) (1296.0, 1569.6) um: 313% of what detailed routing can fill; 15.5% of the die is above 100%.

About 640 nets cross the S1/S2 pair and 460 the S3/S4 pair, against the 192
read bits in the plan. Each bank set writes one SRAM on either side of a pair
(a 64-bit word with its address and controls). res1 crosses to C1, and the
port-edge and core-register wires run along C0 and C1. Most of what remains is
vertical over the S1/S2 pair on Metal2 and Metal4, where the SRAMs leave no
capacity, while TopMetal1 above them stays at 66%. Cutting Metal2 and Metal4 in
the 12.5 um gaps between bank columns made it worse (25,962). With Metal2 and
Metal3 cut by 0.5 and 0.3 instead of 0.65 and 0.5 (an earlier placement) the
estimate fell to 15,944, with 17.4% of the die still over. The RTL's write and
read structure decides most of this, and it went back to the top's author. The
routing stage has to steer the crossings onto TopMetal1.

Sign-off's early run on the placed DEF passed lock, constrained, exceptions and
sdc (SIGNOFF PARTIAL). Not checked: the clock tree, detailed routing, the
TopMetal2 spacing rule on the final layout and IR drop.
