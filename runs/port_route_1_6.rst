Partition layout of release 1.6
===============================

Release 1.6 changes the deskew merge three times, which in the end adds 38
registers and 3,312 um^2 to the partition over release 1.5 (389,026 um^2
synthesized).
Release 1.5 had left two partition figures behind release 1.4's: the start
utilization at 62.6% of 211 rows (release 1.4: 62.3%, the specification
62%) and the ``core_clk`` skew within a partition at 0.273 ns (release 1.4:
0.226 ns, the plan's share 0.2 ns). We laid the partition out eight times,
judged each at the routed database with the flow's final report, and read
the sign-off command's timing checks (``--only slack,clocks,electrical``)
on the runs that decided something. Run A had the first version of the
deskew change, runs B to G the second and run H the release's. Runs A, B, E,
G and H ran in the main build, runs C, D and F in a second build folder of
the same sources, all on four threads.

Utilization
-----------

The keep-out in front of each of the three SRAM pin edges was 10 um. The
stack is placed on the row grid, so each of them took three rows, and the
stack took 103 of the core's 314 rows. Two rows (7.56 um) in front of each
chirp RAM's pins and one in front of the stage-2 RAM's leave 215 rows. The
stage-2 RAM has a quarter of a chirp RAM's words. Global routing before its
repairs left 644 of overflow in run E and 1,093 in run H (release 1.5: 742),
and detailed routing no violation in either.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Rows
     - Start, release 1.6 netlist
   * - 10 um at every pin edge (release 1.5)
     - 211
     - 63.2% (release 1.5's own netlist: 62.6%)
   * - two rows at every pin edge (runs A, C)
     - 214
     - 62.3% (run A's netlist: 61.9%, run C's: 62.1%)
   * - two rows at the chirp RAMs, one at the stage-2 RAM (runs B, E, G, H)
     - 215
     - 62.0% (61.98%; runs B to G: 61.8%)

Skew
----

Run A (two-row keep-outs, SRAM clocks lifted through a buffer of their own)
gave 0.154 ns, and run B, the same flow on the second netlist and the
one-row keep-out, 0.244 ns. The builder's trees
differ from one netlist to the next, so we read each tree by part of the
stack (south, channel, north) on the placement's wires after the tree and
once routed::

    run          part     after the tree (median)   routed (median)   shift
    release 1.5  south    2.050                     1.987             -0.063
                 channel  1.948                     1.951             +0.003
                 north    2.061                     2.067             +0.006
    B            south    2.021                     1.943             -0.078
                 channel  1.871                     1.876             +0.005
                 north    2.041                     2.032             -0.009
    C            south    2.073                     2.002             -0.071
                 channel  2.059                     2.068             +0.009
                 north    2.136                     2.134             -0.002

The south part, 93% of the registers, comes 0.063 to 0.078 ns earlier once
routed than the estimate, the others within 0.01 ns, and the builder leaves
the parts up to 0.17 ns apart (run B's channel). The tree's repair hook now
gives each root tap whose registers' median, with 0.07 ns taken off in the
south, trails the latest tap by over half a lag buffer up to three
``sg13g2_buf_8`` lag buffers. Its first version (run D) took every buffer
held by the builder's nets' names for a tap and put 128 lag buffers into the
leaves (skew 0.707 ns). Its second chased a clock gate's tap that moves with
the tap above it, three rounds, and added 0.3 ns of insertion (0.206 ns). Its
third balances only the root taps, once, and gave 0.169 ns on run C's
floorplan and 0.156 ns on run E's.

Run E then read 0.264 ns of setup at sign-off, under the 0.3 ns goal of the
partition's configuration. The path runs from the stage-2 RAM's ``B_DOUT[14]``
through an inverter pair that the floorplan's repair had put there to
``stage2_line_q[14]``, south of the stack: ``flow/scripts/macro_registers.tcl``
followed buffers, not inverters, so global placement had left that one
register beside its other loads. It now follows both, and all 80 read
registers stand at their pins (run G). Run H is run G's flow on the
release's netlist.

Run F, kept out of the flow, timed each SRAM against its own read registers
and lifted it up to three levels: it took chirp RAM 0 and chirp RAM 1 two
levels up, 0.16 ns ahead, and the skew back to 0.239 ns.

.. list-table:: Partition runs, slow corner
   :header-rows: 1

   * - Run
     - Change
     - Skew, flow (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
   * - release 1.5
     - SRAM clock one level up
     - 0.264
     - +0.595
     - +0.068
   * - A
     - first deskew change, two rows, SRAM lift through a buffer (below 0.05 ns)
     - 0.148
     - +0.276
     - +0.076
   * - B
     - final netlist, one row at the stage-2 RAM, lift below 0.11 ns
     - 0.244
     - not run
     - not run
   * - C
     - as B with two rows
     - 0.212
     - not run
     - not run
   * - D
     - part balance, three versions (see above)
     - 0.707, 0.206, 0.169
     - not run
     - not run
   * - E
     - one row, part balance at the root taps
     - 0.156 (flat 0.164)
     - +0.264
     - +0.015 (shift, fast)
   * - F
     - E, SRAMs timed against their read registers
     - 0.239
     - not run
     - not run
   * - G
     - E, read registers behind inverters at their pins
     - 0.183
     - +0.477
     - +0.056
   * - H
     - G on the release's netlist
     - 0.166 (flat 0.172)
     - see ``release_1_6.rst``
     - see ``release_1_6.rst``
