Runs
====

Each row is one run of the layout flow that decided something. Timing is at the
slow corner (1.08 V, 125 C) with scan flops, clock gates, 5% OCV and the
constraints' uncertainties. At placement it is taken after setup repair on
ideal clocks, and hold is the worst before the clock tree, which repairs it.
Later stages have propagated clocks, and the routed layout has extracted
wires. Overflow is the global route estimate of the placed design
(``flow/scripts/route_estimate.tcl``) or, from global routing on, the tracks
over the adjusted capacity that the global route leaves. DRC is the router's
count. Area is standard-cell area, and utilization is that area over the rows
outside the macros and their keep-outs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, netlist
     - Stage
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Overflow
     - DRC
     - Area (um^2)
     - Utilization
   * - `port_first_placement <port_first_placement.rst>`_
     - partition, 2 datapaths
     - placement, no setup repair
     - -1.812
     - -98.18
     - -0.436
     - not run
     - not run
     - 692,331
     - 0.946
   * - `port_keepouts_and_side_gaps <port_keepouts_and_side_gaps.rst>`_, keep-outs by edge
     - partition, 2 datapaths
     - placement
     - +0.257
     - 0
     - -0.470
     - not run
     - not run
     - 693,768
     - 0.914
   * - same, read registers at the SRAM pins
     - partition, 2 datapaths
     - placement
     - +0.248
     - 0
     - -0.495
     - 6,927
     - not run
     - 694,073
     - 0.914
   * - same, side gaps without rows
     - partition, 2 datapaths
     - placement
     - -1.226
     - -57.79
     - not reported
     - 4,684
     - not run
     - 692,431
     - 0.941
   * - same, res0 to the east half
     - partition, 2 datapaths
     - placement
     - -6.013
     - -69.14
     - -0.400
     - 21,984
     - not run
     - 701,309
     - 0.953
   * - `port_one_datapath <port_one_datapath.rst>`_
     - partition, 1 datapath
     - placement
     - +0.245
     - 0
     - -0.436
     - 562
     - not run
     - 431,047
     - 0.535
   * - `port_route <port_route.rst>`_, netlist of c5632cf, flow of 1bbb79b
     - partition, 1 datapath
     - clock tree
     - +0.090
     - 0
     - +0.228
     - not run
     - not run
     - 461,001
     - 0.572
   * - same
     - partition, 1 datapath
     - global route
     - +0.533
     - 0
     - +0.216
     - 1
     - not run
     - 463,171
     - 0.575
   * - same
     - partition, 1 datapath
     - detailed route, extracted
     - +0.329
     - 0
     - +0.241
     - 1
     - 0
     - 463,215
     - 0.575
   * - `port_outline <port_outline.rst>`_, 777 x 1,440 um, netlist of 4a12630
     - partition, 1 datapath
     - detailed route, extracted
     - +0.018
     - 0
     - +0.186
     - 33
     - 0
     - 461,522
     - 0.573
   * - same, 777 x 1,179.18 um
     - partition, 1 datapath
     - placement
     - +0.237
     - 0
     - -0.372
     - 2,035
     - not run
     - 429,873
     - 0.711
   * - same
     - partition, 1 datapath
     - clock tree
     - +0.534
     - 0
     - +0.196
     - not run
     - not run
     - 457,760
     - 0.757
   * - same
     - partition, 1 datapath
     - global route
     - +0.233
     - 0
     - +0.176
     - 1
     - not run
     - 458,992
     - 0.760
   * - same
     - partition, 1 datapath
     - detailed route, extracted
     - +0.488
     - 0
     - +0.162
     - 1
     - 0
     - 459,020
     - 0.760
   * - `top_outline <top_outline.rst>`_, 10 um halos on every side
     - top, 2-datapath views
     - placement
     - -0.485
     - -39.17
     - not reported
     - not run
     - not run
     - 452,143
     - 0.851
   * - same, keep-outs by edge, no port buffers, read registers at pins
     - top, 2-datapath views
     - placement
     - -0.448
     - -2.19
     - not reported
     - 43,019
     - not run
     - 437,624
     - 0.671
   * - same, scan ports at 20%, TopMetal1 uncut
     - top, 1-datapath views
     - placement
     - +0.692
     - 0
     - -0.501
     - 28,399
     - not run
     - 441,356
     - 0.677
   * - same, channels of 21, 23 and 13 rows
     - top, 1-datapath views
     - placement
     - +0.637
     - 0
     - -0.509
     - 20,826
     - not run
     - 439,401
     - 0.674
   * - `top_congestion <top_congestion.rst>`_, channel groups, channel 1's SRAMs on C1
     - top, 1-datapath views
     - placement
     - +0.649
     - 0
     - -0.639
     - 24,546
     - not run
     - 444,161
     - 0.681
   * - same, per-SRAM read side and read select order in the RTL
     - top, 1-datapath views
     - placement
     - +0.623
     - 0
     - -0.680
     - 9,053
     - not run
     - 443,360
     - 0.680
   * - same, slots alternating on the north edge, west pins beside C0
     - top, 1-datapath views
     - placement
     - +0.676
     - 0
     - -0.680
     - 1,978
     - not run
     - 439,762
     - 0.674
   * - `port_outline <port_outline.rst>`_, die 3,200 x 1,924.18 um, no freed rows kept
     - top, 1-datapath views
     - placement
     - +0.693
     - 0
     - -0.554
     - 12,493
     - not run
     - 444,203
     - 0.681
   * - same, die 3,200 x 2,094.28 um, 45 rows kept
     - top, 1-datapath views
     - placement
     - +0.694
     - 0
     - -0.665
     - 149
     - not run
     - 440,934
     - 0.369
   * - same, die 3,200 x 2,185 um, 69 rows kept
     - top, 1-datapath views
     - placement
     - +0.604
     - 0
     - -0.682
     - 168
     - not run
     - 444,018
     - 0.299
   * - `top_route <top_route.rst>`_, flow of f49044e, constraints of 5ad747e
     - top, routed views of 30d2b5f
     - clock tree
     - +0.346
     - 0
     - +0.140
     - not run
     - not run
     - 504,802
     - 0.422
   * - same
     - top, routed views of 30d2b5f
     - global route
     - +0.055
     - 0
     - +0.120
     - 13
     - not run
     - 519,013
     - 0.434
   * - same
     - top, routed views of 30d2b5f
     - detailed route, extracted
     - +0.263
     - 0
     - +0.057
     - 13
     - 0
     - 519,094
     - 0.434
   * - `signoff_first_pass <signoff_first_pass.rst>`_, RTL of e791c3c, flow of c4cfea6
     - partition, 1 datapath
     - detailed route and repair round, sign-off
     - +0.179
     - 0
     - +0.294
     - 621
     - 0
     - 480,103
     - 0.794
   * - same
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.082
     - 0
     - +0.144
     - 127
     - 0
     - 527,257
     - 0.432
   * - `top_placement_legal <top_placement_legal.rst>`_, layout of c4cfea6
     - top, routed views of the same partition
     - sign-off placement check and row check only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 527,257
     - 0.432
   * - `stage_stamps <stage_stamps.rst>`_, flow of dd30807 with the new stamps
     - both levels, netlists of e791c3c
     - rebuild from the floorplan to the final stage
     - +0.179 / +0.082
     - 0
     - +0.294 / +0.144
     - 621 / 127
     - 0 / 0
     - 480,103 / 527,257
     - 0.794 / 0.432
   * - `port_chirp_path <port_chirp_path.rst>`_, pin channel of 8 rows, flow of 4e4d915
     - partition, 1 datapath
     - detailed route and repair round, sign-off
     - +0.478
     - 0
     - +0.117
     - 399
     - 0
     - 471,969
     - 0.781
   * - `core_clk_skew <core_clk_skew.rst>`_, RTL of e791c3c, flow of baba682
     - partition, 1 datapath
     - detailed route and repair round, sign-off
     - +0.051
     - 0
     - +0.260
     - 1,020
     - 0
     - 470,367
     - 0.778
   * - same
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.038
     - 0
     - +0.237
     - 297
     - 0
     - 534,992
     - 0.439
   * - `top_extra_drc <top_extra_drc.rst>`_, layout of c4cfea6
     - top, routed views of the same partition
     - sign-off DRC with the kit's extra rules, and a stricter antenna deck
     - not run
     - not run
     - not run
     - not run
     - 0 markers
     - 527,257
     - 0.432
   * - `shift_mode <shift_mode.rst>`_, RTL of e791c3c, flow of b7028ea
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.279
     - 0
     - +0.271
     - 169
     - 0
     - 528,615
     - 0.433
   * - `core_clk_skew <core_clk_skew.rst>`_ (copies sized), RTL of e791c3c, flow of 403a59f
     - partition, 1 datapath
     - detailed route and repair round, sign-off
     - +0.231
     - 0
     - +0.296
     - 735
     - 0
     - 475,454
     - 0.787
   * - same
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - -0.119
     - -0.12
     - +0.285
     - 147
     - 0
     - 543,632
     - 0.446
   * - `top_repair_chains <top_repair_chains.rst>`_, RTL of e791c3c, flow of 99b917f with pin buffers in the repair round
     - partition, 1 datapath
     - detailed route and repair round, sign-off
     - +0.231
     - 0
     - +0.296
     - 735
     - 0
     - 475,384
     - 0.787
   * - same
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.303
     - 0
     - +0.273
     - 147
     - 0
     - 528,306
     - 0.433
   * - `release_1_0 <release_1_0.rst>`_, clean checkout of b37c606
     - partition, 1 datapath
     - detailed route and repair rounds, sign-off
     - +0.441
     - 0
     - +0.204
     - not reported
     - 0
     - 474,714
     - 0.786
   * - same
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.286
     - 0
     - +0.255
     - not reported
     - 0
     - 530,351
     - 0.435
   * - `top_placement_legal <top_placement_legal.rst>`_, flow of 5d616b6 with whole strip rows, not kept
     - top, release views of the partition
     - global route, stopped on congestion
     - +0.286 (after the tree)
     - 0
     - +0.207 (after the tree)
     - 34,475
     - not reached
     - 512,508
     - 0.420
   * - `port_floorplan_1_1 <port_floorplan_1_1.rst>`_, RTL of e791c3c, 211 rows, clock balance after routing
     - partition, 1 datapath
     - detailed route and repair rounds, sign-off
     - +0.074
     - 0
     - +0.175
     - not reported
     - 0
     - 481,342
     - 0.781
   * - same
     - top, routed views of the same partition at each corner's wires
     - detailed route and repair rounds, sign-off
     - +0.061
     - 0
     - +0.271
     - not reported
     - 0
     - 549,123
     - 0.450
   * - `release_1_1 <release_1_1.rst>`_, clean checkout of 8daed9e
     - partition, 1 datapath
     - detailed route and repair rounds, sign-off
     - +0.074
     - 0
     - +0.175
     - not reported
     - 0
     - 481,462
     - 0.781
   * - same
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.061
     - 0
     - +0.271
     - not reported
     - 0
     - 550,772
     - 0.450
   * - `spare_cells <spare_cells.rst>`_, 28 spare groups of ten
     - partition, 1 datapath
     - detailed route and repair rounds, sign-off
     - +0.100
     - 0
     - +0.293
     - not reported
     - 0
     - 491,349
     - 0.798
   * - same, first top with 26 spare groups, scan_clk split at placement
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off slack
     - -0.233 (recovery -0.380)
     - -0.279
     - +0.228 (flow check)
     - not reported
     - 0
     - not reported
     - not reported
   * - same, spares inside the channel regions, not kept
     - top, routed views of the same partition
     - detailed route, did not close
     - not reached
     - not reached
     - not reached
     - 1,700
     - 3,355
     - not reported
     - not reported
   * - same, spares on every band, both clock muxes on the scan_clk port buffer
     - top, routed views of the same partition
     - detailed route and repair rounds, sign-off
     - +0.250
     - 0
     - +0.237
     - not reported
     - 0
     - 546,312
     - 0.447
   * - `core_reset_tree <core_reset_tree.rst>`_, the core reset's release through a planned tree
     - top, routed views of the release 1.1 partition
     - detailed route and repair rounds, sign-off
     - +0.281
     - 0
     - +0.194
     - not reported
     - 0
     - 530,605
     - 0.435
   * - same, rebuilt on the release 1.0 partition views
     - top, release 1.0 views
     - detailed route and repair rounds, sign-off
     - +0.196
     - 0
     - +0.242
     - not reported
     - 0
     - 533,865
     - 0.421
   * - `top_placement_legal <top_placement_legal.rst>`_, flow of 8eca97d with short rows at the east edge, not kept
     - top, release views of the partition
     - detailed route and repair rounds, sign-off layout, deck and timing checks
     - +0.191
     - 0
     - +0.255
     - 342
     - 0
     - 549,007
     - 0.444
   * - `port_floorplan_1_2 <port_floorplan_1_2.rst>`_, chirp RAM 1 into the channel, tree split by the parts of the stack, no balance
     - partition, 1 datapath
     - detailed route and repair rounds, sign-off
     - +0.340
     - 0
     - +0.287
     - not reported
     - 0
     - not reported
     - not reported
   * - `release_1_2 <release_1_2.rst>`_, partition of the release, with spare cells and the scan stitch fix
     - partition, 1 datapath
     - GDS, whole sign-off run
     - +0.386
     - 0
     - +0.226
     - not reported
     - 0
     - 474,119
     - 0.778
   * - `release_1_2 <release_1_2.rst>`_, top of the release
     - top, routed views of the release partition
     - GDS, whole sign-off run
     - +0.442
     - 0
     - +0.130
     - not reported
     - 0
     - 549,509
     - 0.450
   * - `power_1_3 <power_1_3.rst>`_, power of the release 1.2 layouts by group, unit and clock tree
     - both levels, sign-off folders of the release 1.2 run
     - power tables read from the whole sign-off run, no new layout
     - as release_1_2
     - as release_1_2
     - as release_1_2
     - not reported
     - as release_1_2
     - as release_1_2
     - as release_1_2
   * - `release_1_3 <release_1_3.rst>`_, partition of the release, banked delay lines and the reset tree
     - partition, 1 datapath
     - GDS, whole sign-off run
     - +0.423
     - 0
     - +0.276
     - not reported
     - 0
     - 485,120
     - 0.787
   * - `release_1_3 <release_1_3.rst>`_, top of the release, core registers gated
     - top, routed views of the release partition
     - GDS, whole sign-off run
     - +0.367
     - 0
     - +0.233
     - not reported
     - 0
     - 541,736
     - 0.438
   * - `port_reset_tree <port_reset_tree.rst>`_, the partition reset through a planned tree, flat figures
     - partition, 1 datapath, and the top on its views
     - detailed route and repair rounds, flat timing
     - +0.084 (recovery +1.982)
     - 0
     - +0.206
     - not reported
     - 0
     - 477,447 (partition)
     - 0.775 (partition)
   * - `eco_1_4 <eco_1_4.rst>`_, metal ECO of the release 1.3 top: bit 0 of ERROR_FLAGS out of the error interrupt
     - top, routed release 1.3 database, 8 nets rerouted
     - metal ECO to GDS, whole sign-off run of its configuration
     - +0.367
     - 0
     - +0.233
     - not reported
     - 0
     - 541,736
     - 0.438
   * - `release_1_4 <release_1_4.rst>`_, partition of the release, as release 1.3's
     - partition, 1 datapath
     - GDS, whole sign-off run
     - +0.423
     - 0
     - +0.276
     - not reported
     - 0
     - 485,120
     - 0.787
   * - `release_1_4 <release_1_4.rst>`_, top of the release, the metal ECO of release 1.3's
     - top, routed views of the release partition
     - metal ECO to GDS, whole sign-off run of its configuration
     - +0.367
     - 0
     - +0.233
     - not reported
     - 0
     - 541,736
     - 0.438
   * - `port_route_1_5 <port_route_1_5.rst>`_, run B: release 1.5 netlist, release 1.4 flow
     - partition, 1 datapath
     - global route, failed (GRT-0232)
     - +0.137 (placement)
     - 0
     - not reported
     - 11,362
     - not run
     - 452,265
     - 0.734
   * - same, run E: density bounds over the channel and the north rows
     - partition, 1 datapath
     - detailed route, final report
     - +0.08
     - 0
     - not read
     - 2,673 (before repair)
     - 0
     - not read
     - not read
   * - same, run G: an SRAM clocked late takes its clock one level up, bounds removed after global placement
     - partition, 1 datapath
     - detailed route, whole sign-off run
     - +0.595
     - 0
     - +0.269
     - 742 (before repair)
     - 0
     - 488,638
     - 0.793
   * - `release_1_5 <release_1_5.rst>`_, top on run G's partition, shift inputs repaired with 0.1 ns of margin
     - top, routed views of the release partition
     - detailed route, whole sign-off run
     - +0.186
     - 0
     - +0.149
     - not reported
     - 0
     - 543,220
     - not read
   * - `port_route_1_6 <port_route_1_6.rst>`_, run E: keep-outs of two rows (one at the stage-2 RAM), parts of the tree balanced
     - partition, 1 datapath
     - detailed route, sign-off timing checks
     - +0.264
     - 0
     - +0.187
     - 644 (before repair)
     - 0
     - 488,250
     - 0.778
   * - same, run G: read registers behind inverters at their pins
     - partition, 1 datapath
     - detailed route, sign-off timing checks
     - +0.477
     - 0
     - +0.232
     - not read
     - 0
     - not read
     - not read
   * - `release_1_6 <release_1_6.rst>`_, partition of the release (run H)
     - partition, 1 datapath
     - GDS, whole sign-off run
     - +0.457
     - 0
     - +0.283
     - 1,093 (before repair)
     - 0
     - 492,513
     - 0.785
   * - `release_1_6 <release_1_6.rst>`_, top of the release
     - top, routed views of the release partition
     - GDS, whole sign-off run
     - +0.320
     - 0
     - +0.236
     - not reported
     - 0
     - 547,619
     - 0.443
   * - `port_route_1_7 <port_route_1_7.rst>`_, run A: release 1.6's flow on the release 1.7 netlist
     - partition, 1 datapath
     - detailed route, sign-off timing checks
     - +0.199
     - 0
     - not kept
     - not read
     - 0
     - not read
     - not read
   * - same, run D: clock gates' taps beside their gates, setup repaired to 0.3 ns on the routed wires
     - partition, 1 datapath
     - detailed route, sign-off timing checks
     - +0.420
     - 0
     - +0.295
     - not read
     - 0
     - 493,530
     - 0.786
   * - `release_1_7 <release_1_7.rst>`_, partition of the release (run D), main build
     - partition, 1 datapath
     - GDS, whole sign-off run
     - +0.420
     - 0
     - +0.295
     - not read
     - 0
     - 493,584
     - 0.786
   * - `release_1_7 <release_1_7.rst>`_, top of the release, main build
     - top, routed views of the release partition
     - GDS, whole sign-off run
     - +0.334
     - 0
     - +0.263
     - not read
     - 0
     - 546,267
     - 0.442
