Partition floorplan of release 1.1
==================================

The block implementation specification asks for a starting utilization of
62% in the partitions. The frozen netlist's 381,340 um^2 of synthesized cells
started at 63.1% over the 207 rows of release 1.0 (review C7). Release 1.1
gives the partition four more rows, places the SRAM stack anew and balances
the core tree on the routed wires. The RTL is that of e791c3c.

Every figure below comes from ``make route-port`` in ``build/`` on four
threads, the partition's final report (``6_final_report``), ``make
floorplan-check`` and ``make utilization``, and ``signoff run
signoff/csirx_port.toml --only slack,electrical,clocks -j 4 --out
build/so11_port_timing``. Release 1.0 figures were taken with the same scripts
on a copy of the release layout.

Outline and rows
----------------

The die grows from 777 x 1,179.18 um to 777 x 1,194.30 um (927,971 um^2,
under the 933,000 um^2 goal). Of the core's 314 rows, the stack and its
keep-outs take 103 and 211 are left. The synthesized cells start at

.. math::

   381{,}340 / (211 \times 772.32 \times 3.78) = 0.619

``make utilization`` reports 0.619 at the start, 0.712 placed and 0.781
routed. The top's outline grows by the same 15.12 um to 3,200 x 2,120.74 um
(6.786 mm^2, goal 6,808,000 um^2, limit 7 mm^2).

The SRAM stack
--------------

The floorplan script summed the stack's height with two pin channels, where
the single-datapath stack has one channel and a back-to-back pair (453.29 um
against 413.05 um, review C6). It now takes the height from the SRAMs and the
gaps that it places, 417.79 um over the keep-outs with the rows snapped.

The rows outside the stack are shared between south and north in proportion to
the synthesized cells on each side (lanes, packet layer, unpack and FFT south,
chirp buffer 1 and the port registers north), which gave 7 of the 203 free
rows to the north. Placed, those 7 rows came out at 0.640 against 0.710
south, since the placer puts part of chirp buffer 1 into the pin channel, so
the north takes one row less than its share. ``make floorplan-check`` now
reports the density south of, between and north of the stack, and fails where
south and north differ by more than 10 points::

    density south of the stack: 0.709 (407589 um2 of cells in 575116 um2 of rows)
    density gap 1 of the stack: 0.785 (18335 um2 of cells in 23355 um2 of rows)
    density north of the stack: 0.706 (12363 um2 of cells in 17516 um2 of rows)
    ok   density south 0.709 and north 0.706 of the SRAM stack

The check was seen to fail on a layout of this session with five north rows::

    FAIL density south 0.708 and north 0.821 of the SRAM stack differ by over 0.10

On the release 1.0 placement the same check gives 0.722 south and 0.720
north, over 15 north rows. The review's 68.8% and 31.6% were the floorplan's
intended shares of the cell area, not placed densities.

The core tree
-------------

Every new floorplan gave the core tree another shape, and the partition's
``core_clk`` skew on the final report ranged from 0.174 to 0.407 ns over five
floorplans of this session, against 0.176 ns in release 1.0. We read each layout's sinks by their leaf buffer and found three
causes:

- The tree builder's bound of 0.25 ns was set when the partition's share of
  the block's skew was 0.35 ns. It left a branch of about 300 registers
  0.23 ns ahead of the rest. The partition's bound is now 0.12 ns (the top
  keeps 0.25 ns).
- The SRAM clock buffers put chirp RAM 1 0.13 ns behind the registers once
  routed, where the placement's estimate had it 0.063 ns ahead. An SRAM now
  gets its clock buffer only where it leads by more than the buffer's own
  delay, and none of the three did.
- Tree nets that take loads across the stack, such as the leaf of the
  ``u_fft0.tag_in_q`` registers south of chirp RAM 0 driven from the channel,
  are routed round it and arrive up to 0.25 ns late. The copy rule of
  ``cts_repair.tcl`` now judges a load by its pin, so chirp RAM 1 counts on the
  side of its clock pins, and gives each far side its own copy. A wider rule,
  copies fed across the stack at every level, put the partition's insertion
  up by 0.6 ns and its skew to 0.632 ns at the tree, and was dropped. 15 to
  17 loads still stay on nets that cross the stack (review C2).

The remaining spread is set by the routes, which the builder does not see. The
repair round after routing (``route_eco.tcl``) now balances the partition's
core tree on the extraction first (``flow/scripts/clock_balance.tcl``): every
leaf whose earliest sink leads the partition's latest sink by more than
0.12 ns gets a ``sg13g2_buf_4`` in front of it, and a buffer that would put
its leaf behind the latest sink comes out again. Two passes, each routed and
extracted again, kept 124 and 272 buffers on the release layout. Balancing on the global routes
instead was tried and dropped, because the incremental routes moved the
latest sink after each pass.

.. list-table:: core_clk in the partition, slow corner, final report (ns)
   :header-rows: 1

   * - Layout
     - Tree
     - Global routes
     - Final
   * - release 1.0
     - 0.163
     - 0.208
     - 0.176
   * - 62% start, bound 0.25 ns
     - 0.251
     - 0.396
     - 0.345
   * - bound 0.12 ns, five north rows
     - 0.143
     - 0.179
     - 0.174
   * - bound 0.12 ns, six north rows, no balance
     - 0.297
     - 0.252
     - 0.270
   * - the same with the balance after routing
     - 0.297
     - 0.252
     - 0.176
   * - the same, shift hold cut from the registers (release 1.1)
     - 0.297
     - 0.252
     - 0.142

On the release layout ``make clock-targets``, at each corner's own wires,
gives 0.150 ns in each partition at the slow corner and 0.128 ns at the fast
one, against 0.181 ns and 0.093 ns for release 1.0 on the same extraction
(``runs/corner_views.rst``).

Results
-------

.. list-table:: Release 1.0 against this layout
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - cells / cell area (um^2), routed, without fill and taps
     - 27,585 / 474,714
     - 28,084 / 481,342
   * - sign-off setup, worst (ns)
     - +0.441
     - +0.074
   * - sign-off hold, worst (ns)
     - +0.060
     - +0.047
   * - bounded elastic-buffer read, slow / fast (ns, flow extraction)
     - +0.491 / +1.966
     - +0.891 / +2.141

The worst setup path is now ``u_chirp_buffer1.read_q[0]`` to the
``A_DIN[11]`` pin of chirp RAM 1, +0.074 ns at sign-off and +0.007 ns in the
flat timing, through 17 cells of logic that the placer puts in the pin
channel, south of the RAM, while its pins face north (review finding D1). Its
first cell, the register itself, drives 0.198 pF with a 1.25 ns slew. The
release 1.0 worst path, the bounded elastic-buffer read, gained 0.4 ns with
the shift hold cut (``runs/shift_hold_cut.rst``). The clock balance moves
about 400 leaves by 0.13 ns.

Not run here: the whole sign-off run, DRC and LVS, which the release run
makes.
