Partition floorplan and core tree of release 1.2
================================================

Release 1.1 met timing at the partition with +0.074 ns of sign-off setup
slack. Its worst path ran from ``u_chirp_buffer1.read_q[0]`` to chirp RAM 1's
``A_DIN[11]`` through 17 cells in the pin channel south of the stack, while
the RAM's pins faced north (review finding D1). Its core tree left the
builder 0.297 ns wide and was pulled to 0.142 ns after routing by 506
``sg13g2_buf_4`` per partition (``runs/port_floorplan_1_1.rst``). This record
covers the floorplan and tree that replace both, on the frozen RTL of
e791c3c.

Every run below is ``make route-port`` in ``build/`` on four threads,
followed by ``signoff run signoff/csirx_port.toml --only
slack,electrical,clocks -j 4``. Skew is the partition's ``core_clk`` spread
on the flow's own reports (``4_cts_report``, ``5_1_grt_report``,
``6_final_report``), and sign-off figures are those of the slack run.

The stack
---------

At one datapath chirp buffer 1 feeds FFT 0, so its logic belongs with FFT 0's
stage 2, not north of the stack. The stack now reads chirp RAM 0 (pins
south), the stage-2 RAM mirrored onto its back (pins north), a channel, and
chirp RAM 1 facing down into the channel. Chirp buffer 1 and the stage-2
butterfly stand in the channel, each at the pins of its own RAM.

The first layout gave the north no rows, and global routing failed: 128 nets
to the north pins had 82 tracks over chirp RAM 1 (GRT-1285). The north keeps
six rows for the port registers and their wires, as in release 1.1.

The rows are shared by register area, since synthesis names registers by
their module but not the gates between them. A share by named cell area gave
the channel six rows, which the placer filled to 0.981. With the register
share the channel takes 10 rows. The placer draws logic from both sides into
the channel up to about its target density (0.772), whatever its size: it
came out at 0.83 with 9, 10 and 13 rows. The floorplan check now allows a
band to be sparser than the south, and at most 15 points denser::

    density south of the stack: 0.705 (401554 um2 of cells in 569277 um2 of rows)
    density gap 2 of the stack: 0.834 (24344 um2 of cells in 29194 um2 of rows)
    density north of the stack: 0.516 (9030 um2 of cells in 17516 um2 of rows)

The new rule was seen to fail on a copy of this placement with the north
rows' cells moved into the channel::

    density gap 2 of the stack: 1.143 (33374 um2 of cells in 29194 um2 of rows)
    FAIL density south 0.705 and gap 2 1.143 of the SRAM stack: gap 2 denser by over 0.15

Without timing-driven placement, the placer drew FFT 0's stages 7 and 8 into
the channel, towards the result registers north. The path from
``u_multiplier3.out_im[0]`` to ``u_delay7.line_q[0][15]`` then crossed the
stack through a 0.30 pF net and missed by 0.044 ns at sign-off. Timing-driven
placement is now on.

The core tree
-------------

On the new stack the builder's own tree came out 0.24 to 0.45 ns wide once
routed, and the clock balance after routing, which release 1.1 used, added
595 and 569 buffers in its two passes and still ended at 0.345 ns. We read
the routed sinks by position in each run. Every time the late sinks were a
group in the channel fed by a tree net that crossed the stack through a side
gap, which the builder estimates straight.

The mux's loads are now split by the part of the stack that they stand in,
and each part gets a tap buffer at the centre of its loads. The builder takes
each tap as the root of its part's tree and balances the parts against each
other. Two more causes showed up on the way:

- Left free, the builder moved the mux to the middle of the south logic and
  fed the channel and the north from there, by a 0.31 pF wire up the west
  gap. The mux and the taps are now held where they were put.
- FFT 0's step gate stands south but clocks the stage-2 registers in the
  channel, and its tree crossed the stack at 0.24 pF. A clock gate whose
  registers stand in more than one part now gets a tap for each other part.

Two other ways were tried and dropped. A planned trunk of buffers down the
west gap, with delay buffers in front of the early taps, took insertion to
2.2 to 2.4 ns with 16 delay buffers and still came out 0.43 ns wide at
global route. Feeding the channel's and the north's taps from higher up their
branch, to lead by 0.2 ns, took the tree to 0.59 ns at the tree itself.

.. list-table:: core_clk in the partition (ns) and sign-off slack
   :header-rows: 1

   * - Layout
     - Tree
     - Global routes
     - Final
     - Setup
     - Hold
   * - release 1.1 (balance after routing)
     - 0.297
     - 0.252
     - 0.142
     - +0.074
     - +0.047
   * - new stack, builder's tree, no balance
     - 0.151
     - 0.254
     - 0.240
     - -0.044
     - +0.093
   * - and timing-driven placement
     - 0.279
     - 0.462
     - 0.449
     - +0.050
     - +0.071
   * - and a tap per part, mux free
     - 0.152
     - 0.221
     - 0.199
     - +0.240
     - +0.060
   * - the same, rebuilt with the scan clock buffered
     - 0.152
     - 0.461
     - 0.398
     - +0.066
     - +0.092
   * - mux and taps held, a tap per part of each clock gate (release 1.2)
     - 0.118
     - 0.259
     - 0.153
     - +0.340
     - +0.056

The fourth layout failed sign-off's shift port skew (1.287 ns against 1.2),
because the scan clock's wire to the moved mux ran round the stack. With the
mux held at its pin that wire is short again, and every clock item passes.

Results
-------

.. list-table:: Release 1.1 against this layout
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - sign-off setup, worst (ns)
     - +0.074
     - +0.340
   * - sign-off hold, worst (ns)
     - +0.047
     - +0.056
   * - core reset recovery in the partition, sign-off (ns)
     - +1.286
     - +1.518
   * - core_clk insertion, slow corner, final report (ns)
     - 2.02 to 2.16
     - 1.91 to 2.07
   * - clock buffers (of them, balance buffers)
     - 1,351 (506)
     - 915 (0)

The worst setup paths are now the stage-2 RAM's reads into
``stage2_line_q``, +0.340 ns. Chirp buffer 1's write into chirp RAM 1, the
release 1.1 worst path, no longer appears among them. Insertion fell by about
0.1 ns with the balance buffers gone.

Not run here: the whole sign-off run, DRC and LVS, the scan shift simulation
and the top, which the release run makes.
