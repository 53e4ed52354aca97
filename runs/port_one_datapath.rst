Partition, first placement at one datapath
==========================================

With ``FFT_DATAPATHS`` = 1 the synthesis gives 21,440 cells, 4,324 registers and
375,370 um^2 of standard cells before scan, with three SRAMs. The floorplan
script finds no second delay RAM and stacks chirp RAM 0 (R0, pins south),
delay RAM 0 (R0, pins south into its pin channel) and chirp RAM 1 (MX, pins
north). The stack sits where the cells below and above it get equal density.
Almost all logic now lies below it, so it moves north::

    port_floorplan: cell area south 379540 um2, north 13840 um2, stack 430.61 um, south rows 966.8 um
    port_floorplan: u_fft_array.u_chirp_buffer0.u_ram.u_sram R0 at (36.96, 982.80) to (739.79, 1119.77)
    port_floorplan: u_fft_array.u_fft0.u_stage2_ram.u_sram R0 at (36.96, 1152.90) to (739.79, 1227.77)
    port_floorplan: u_fft_array.u_chirp_buffer1.u_ram.u_sram MX at (36.96, 1232.28) to (739.79, 1369.25)

Scan replacement made 2,562 scan flops (190 delay-line heads) and left 1,762
delay-line flops plain. The stitch after the first global placement made eight
chains of 535 to 552 shift stages. The four byte-clock trees sit in the middle
of chains 0 and 1 between core-tree elements, behind six lockup latches. The
scan enable drives 368 buffers on three levels.

.. list-table::
   :header-rows: 1

   * - Placed partition, slow corner, ideal clocks
     - Two datapaths (port_keepouts_and_side_gaps.rst)
     - One datapath
   * - cells
     - 39,263
     - 23,994
   * - standard-cell area (um^2)
     - 701,309
     - 431,047
   * - utilization of 735,681 / 805,746 um^2 of rows
     - 0.953
     - 0.535
   * - core_clk WNS / TNS (ns)
     - -6.013 / -69.14
     - +0.245 / 0
   * - byte clocks, worst WNS (ns)
     - -0.112
     - -0.012 (lane0)
   * - hold, slow / fast (ns), before the tree
     - -0.400 / -0.158
     - -0.436 / -0.200
   * - global route estimate overflow
     - 21,984, 22.2% of the die over
     - 562 (Metal2), 0.0% of the die over

The one failing byte-clock endpoint is a scan path::

    Startpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_lane_rx0.capture_active_q$_DFF_PP0_ (rising edge-triggered flip-flop clocked by lane0_byte_clk)

The functional constraints hold scan_en at 0, but the scan flops' SCD setup
check has no condition, so the lockup latch of the core tree is timed into the
byte clock. That path only works in shift mode, where every tree runs on
scan_clk. It needs an asynchronous clock group or a false path in the
functional constraints, which is the constraints' part.

The worst hold (-0.44 ns at the slow corner) is at the SRAMs' data inputs,
which ask 0.88 ns. The clock-tree stage repairs hold and needs a margin there.

Sign-off's early run on the placed DEF::

    PASS  lock         2 of 2 items passed
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          27 of 27 items passed
    SIGNOFF PARTIAL csirx_port (not signed off): 4 passed; not applicable: placement

Not checked: clock tree, routing, IR drop and everything after placement.
