Top, wiring across the SRAM pairs
=================================

The top strip holds one column of four bank SRAMs above each partition, in two
back-to-back pairs, with the channels C0, C1 and C2 between them. The SRAMs
block Metal1 to Metal4, so TopMetal1 is the only vertical layer over a pair,
about 240 tracks a column. The first placement overflowed its global route
estimate by 20,826 (15.5% of the die over capacity), mostly vertically over the
lower pair and horizontally in C0 and C1.

Cause
-----

The data flow needs little across the pairs. The results of a port arrive in
C0 and its read words leave at the north edge. Per column, channel 1's results
(43 wires) and one write bus of 75 wires cross the lower pair, one write bus
crosses the upper pair, and the merged read words add 64 bits across the lower
pair and 192 across the upper one for the whole strip. That is about 160 nets a
column, two thirds of TopMetal1.

The placement did not follow that flow:

- Nothing held the top's registers in a channel. Core registers, partition
  edge registers and read-port skid entries spread over all three channels, and
  their buses crossed the pairs (950 nets across S1/S2, 585 across S3/S4, by
  ``report_crossings.tcl``).
- C2 had 13 rows for the read port's 1,639 named cells, and 1,063 of them were
  placed in C1, as were 285 of the core registers' 774.
- The read merge of each SRAM position is an OR over four ports. Synthesis
  builds it as one gate on the first two ports with the other two joined before
  it, so channel 1's words ended beside ports 0 and 1 and then ran back east to
  their pins, two wires for each bit through the middle of C1.
- A bank set's read valid flag gated its data in two channels.
- Both slots of a channel take each bit from either SRAM, and the slots' pins
  lay 64 pins apart, so every read bit ran along C2 to two places.
- Half of the west pins stood above the lower pair, and their wires went
  through the 10 um gap west of the first column.

Fix
---

Floorplan (``flow/scripts/top_floorplan.tcl``):

- Channel 1's SRAMs of a column both face C1: from the south, bank set 2p's
  ``u_ram0`` (onto C0), bank set 2p+1's ``u_ram0`` and ``u_ram1`` (onto C1) and
  bank set 2p's ``u_ram1`` (onto C2). Channel 1 combines its writes in C1 from
  the raw results (43 wires) and never writes across a pair. Channel 0
  combines in C0, and its one write bus goes north to ``u_ram1`` on C2.
- Every named register joins a placement group of its channel. C0 holds the
  partition edges, channel 0's write side, the core registers and the AXI
  slave. C1 holds channel 1's bank sets. C2 holds the read port and the read
  side of channel 0's ``u_ram1``. Logic whose inputs all come from one channel
  follows them. A region is closed to other cells, so a fifth of each channel's
  rows, in its middle, stays open for the logic between channels and for repair
  buffers.
- C1 first gets 13 rows for its wiring along the strip, and C0 and C2 share the
  rest by cell area, the logic between channels counted by its loads. The rows
  are now 25, 12 and 17 (21, 23 and 13 before).
- The north pins alternate the two slots of a channel bit by bit
  (``dsp_rsp_data[i]`` beside ``[i+64]``), channel 0 in the west half and
  channel 1 in the east half. The west pins stay beside C0, alternating
  Metal3 and Metal5.

RTL:

- Each bank SRAM has its own read stage, valid flag and read clock gate, so
  channel 0's ``u_ram1`` keeps its read side in C2.
- ``csirx_read_select`` takes the ports by distance from the position's pins and
  joins the two nearest last. The synthesized tree follows that order, so
  channel 0's words end in the west half and channel 1's in the east half.

We tried placement regions before the RTL change. They removed the vertical
overflow over the pairs but left C1 overfull with channel 1's merge, and the
cross-channel valid flag missed core_clk by 0.364 ns. A minimum for C1's rows,
the RTL change, the pin orders and the row shares by cell area each brought the
estimate down, as the table shows.

Results
-------

Slow corner after placement and setup repair, ideal clocks, with the partition
views of the one-datapath partition. The overflow is the route estimate of
``route_estimate.tcl``, the crossings those of ``report_crossings.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows C0, C1, C2
     - Overflow
     - Die over 100%
     - Nets across S1/S2, S3/S4
     - core_clk WNS (ns)
     - axi_clk WNS (ns)
     - Hold slow, fast (ns)
     - Utilization
   * - first placement (before)
     - 21, 23, 13
     - 20,826
     - 15.5%
     - 950, 585
     - +0.637
     - +1.397
     - -0.509, -0.214
     - 0.674
   * - channel 1 on C1, groups, rows by group area
     - 26, 11, 17
     - 24,546
     - 12.6%
     - 775, 774
     - +0.649
     - +1.432
     - -0.639, -0.266
     - 0.681
   * - C1 at least 15 rows
     - 24, 14, 16
     - 15,765
     - 11.1%
     - 708, 481
     - -0.364
     - +1.645
     - -0.643, -0.268
     - 0.679
   * - per-SRAM read side, read select order (RTL)
     - 24, 14, 16
     - 9,053
     - 8.0%
     - 676, 379
     - +0.623
     - +1.041
     - -0.680, -0.283
     - 0.680
   * - slots alternating on the north edge
     - 24, 14, 16
     - 4,780
     - 8.1%
     - 667, 353
     - +0.615
     - +1.054
     - -0.681, -0.283
     - 0.677
   * - C1 at 13 rows, shares by cell area
     - 25, 12, 17
     - 4,598
     - 6.5%
     - 696, 590
     - +0.695
     - +1.420
     - -0.691, -0.287
     - 0.676
   * - west pins beside C0 (after)
     - 25, 12, 17
     - 1,978
     - 4.0%
     - 645, 603
     - +0.676
     - +1.133
     - -0.680, -0.283
     - 0.674

The byte clocks keep +4.204 ns or more in every run. The last run's estimate::

    Metal2           90889         40096           44.12%             0 /  8 / 730
    Metal3          151028        110842           73.39%             4 /  0 / 1000
    Metal4          245794         48364           19.68%             0 /  3 / 30
    Metal5          579205        202085           34.89%             2 /  0 / 218
    TopMetal1        81102         39947           49.26%             0 /  0 /  0
    Tightest area (2404.8, 1872.0) (2433.6, 1900.8) um: 136% of what detailed routing can fill; 4.0% of the die is above 100%.

and its crossings::

    pair S1/S2: column 0  152 column 1  197 column 2  137 column 3  159  total   645
    pair S3/S4: column 0  115 column 1  172 column 2  121 column 3  195  total   603

No column asks for more than 197 of its 240 TopMetal1 tracks. The crossing
count grows across S3/S4 in the last runs because a narrower C1 puts more of
its boundary logic in C0 and C2. Those nets pass the pairs over the SRAMs,
where TopMetal1 is half used. What overflows now is horizontal wiring in C1
beside the third column, where channel 1's words turn north, and in C0 at the
second column, and Metal2 in the 12.8 um gaps between columns, where a
TopMetal1 power pair takes the vertical tracks.

Checks
------

- The synthesized netlist of the new RTL is proved equal to the RTL (the
  equivalence job of ``make equiv-top``, run on that netlist).
- The testbench under signoff (``--only design,bench``) gives the same result
  before and after the RTL change: every run passes but ``test=lanes``, which
  signoff/pending lists. In the simulator (``make bench``) the same eight runs
  give the same result before and after: seven pass and ``test=lanes`` stays
  open.
- Verilator ``--lint-only -Wall`` on the top's sources shows the same 26
  warnings in rtl/ before and after.
- ``check_floorplan.tcl`` passes on the last placed DEF, and ``signoff --early``
  on it passes lock, exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not checked
-----------

- The runs used the flow's own steps and settings (the top's ``TOP_FLOW``
  commands of ``flow/flow.mk``, four threads) on our own synthesis of the top in
  a separate work folder, against the partition views already built. ``make
  place-top`` itself was not run, because it would also rebuild the partition
  from RTL that other work had changed in the same checkout.
- Clock tree, hold after the tree, detailed routing and its DRC are not run.
  Hold before the tree is 0.17 ns worse than in the first placement. The tree
  stage repairs hold.
- The remaining overflow (1,978) is not cleared. On the last placement we gave
  the 1,029 nets with pins on both sides of a pair the layers Metal5 to
  TopMetal1 (``set_net_routing``) and routed again: the overflow fell to 1,402
  but 6.9% of the die went above 100% (4.0% without), and Metal4 to TopMetal1
  gave 2,884. Neither is in the flow. Moving the TopMetal1 power pair out of
  the gaps between columns is the next step to try.
