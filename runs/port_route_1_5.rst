Partition layout of release 1.5
===============================

The release 1.5 RTL (the deskew merge's lone-start window, the packet layer's
readable class decodes) adds 146 cells and 2,112 um2 to the partition's
netlist (22,190 cells and 385,602 um2 at synthesis, against 22,044 and
383,490). The floorplan, the SRAM stack and the flow settings were those of
release 1.4, and the partition no longer closed with them. Each row below is
one run of ``make route-top`` on the main build, in the order run.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - Change
     - Outcome
   * - A
     - RTL of 08cc641
     - placement WNS -0.245 ns at ``u_deskew_merge.spacing_q`` after repair,
       from ``u_lane_rx0.u_buffer.storage_q[14][9]`` (byte clock) through
       the new start-arrival logic (-0.175 ns against the 2.22 ns relation
       of a 900 Mb/s byte clock to ``core_clk``); stopped
   * - B
     - RTL of 73ba55f (the start arrival judged at the head a cycle later)
     - placement +0.137 ns; global routing failed, GRT-0232
   * - C
     - an inclusive region for FFT 0's registers south of the stack
     - floorplan failed, FLW-0024: global placement fences every other cell
       out of a region (uniform density 7.63 outside it)
   * - D
     - soft partial blockages at the netlist's own density (0.660) over the
       channel and the north rows
     - global routing failed, GRT-0116
   * - E
     - the same blockages at the placer's target density (0.810)
     - routed, DRC 0, setup +0.08 ns and hold +0.07 ns in the final report
   * - F
     - and an SRAM clocked late takes its clock one level up
     - routed, setup +0.33 ns, but the DEF could not be read
   * - G
     - and the blockages removed after global placement
     - routed, DRC 0, setup +0.60 ns and hold +0.07 ns; the top routes on it

Run B: the channel filled up. FFT 0's stage 8 (``u_butterfly8``, ``u_delay8``)
and its output register went north through the channel towards the result
registers on the north edge, which timing-driven placement had kept south
since release 1.2. The floorplan check read::

    density south of the stack: 0.730 (415447 um2 of cells in 569277 um2 of rows)
    density gap 2 of the stack: 0.927 (27076 um2 of cells in 29194 um2 of rows)
    FAIL density south 0.730 and gap 2 0.927 of the SRAM stack: gap 2 denser by over 0.15

and global routing reported 789 nets across the channel's edge with 388
tracks for them, an overflow of 1,212 tracks before the repair and 11,362
after it, whose buffers went into the crowded channel (WNS -2.57 ns at its
start).

Runs C and D: a region is a fence to the global placer, so it cannot hold one
group of registers south while leaving the rest free, and a bound at the
netlist's own density left too little room in the channel for chirp buffer
1's logic, which moved south, so that the west side gap overflowed (348 nets
across the south area's edge for 247 tracks). At the placer's target density
(run E) the channel holds its own logic and no more, stage 8 stays south and
the global route's overflow falls to 2,673 tracks before repair and 742 in
run G.

Run E: the stage-2 RAM's read path was the worst, 0.108 ns, with the RAM
clocked 0.29 ns after its read registers::

    2.181 ^ u_fft_array.u_fft0.u_stage2_ram.u_sram/B_CLK (RM_IHPSG13_2P_64x32_c2)
    7.718 ^ u_fft_array.u_fft0.u_stage2_ram.u_sram/B_DOUT[23] (RM_IHPSG13_2P_64x32_c2)
    8.503 ^ u_fft_array.u_fft0.stage2_line_q[23]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.108   slack (MET)

On the placement's wires the tree step had the RAM 0.02 ns after the
registers' median, where release 1.4's SRAMs led it by 0.02 to 0.11 ns. An
SRAM that leads by less than 0.05 ns now takes its clock from the input net
of its leaf buffer (``flow/scripts/cts_repair.tcl``). In run G that moved
chirp RAM 0, which led by 0.048 ns, and the partition kept +0.60 ns.

Run F: the layout tool writes a blockage that is both soft and partial, which DEF does
not allow, and the DEF reader refused the placed DEF (DEFPARS-6543). The
blockages bound global placement only, so the hook after global placement
removes them (``flow/scripts/port_place.tcl``), and run G's DEFs have none.

Run G at a glance (the flow's reports, slow corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G
     - Release 1.4's netlist, same flow
   * - placement WNS after repair
     - +0.588 ns
     - +0.139 ns
   * - global route overflow before repair
     - 742 tracks
     - 607 tracks
   * - final setup, hold
     - +0.60 ns, +0.07 ns
     - +0.42 ns, +0.08 ns
   * - start utilization, routed
     - 0.626, 0.793
     - 0.623, 0.787
   * - router DRC
     - 0
     - 0

The start utilization, 62.6% of the 211 rows, rounds to 63% and is over the
specification's 62%. The whole sign-off runs are in ``release_1_5.rst``.
