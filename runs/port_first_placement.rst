Partition, first placement at two datapaths
===========================================

The first synthesis of the RTL with ``FFT_DATAPATHS`` = 2 (35,550 cells, 7,045
registers, 619,844 um^2 of standard cells before scan) was placed in the
planned 777 x 1,440 um partition. The four SRAMs stood in the planned stack with
10 um halos on every side and 20 um between the two delay RAMs. Scan replacement
made 3,521 scan flops, 380 of them delay-line heads, and left 3,524 delay-line
flops plain.

The partition does not fit. After scan flops and port buffers the cells take
692,331 um^2 of the 731,657 um^2 of rows outside the macros and halos, a
utilization of 0.946 against the 62% start that the plan assumed::

    cells 38373
    cell_area_um2 692331
    row_area_um2 731657
    utilization 0.946

At 62% the rows hold 0.454 mm^2, so the netlist was 0.22 mm^2 (48%) too
large, mostly in logic other than flops (0.28 mm^2 against the 0.15 mm^2
estimated). A partition tall enough would need about 1,900 um, which the 7 mm^2
die does not allow. This result went to the architecture as it came, and the
specification now sets ``FFT_DATAPATHS`` to 1 (see port_one_datapath.rst).

The stock flow repairs timing only behind the clock tree, so placement was first
judged on unrepaired paths. The worst ran from the real/imaginary select of the
stage-2 multiplier through its operand muxes and adder tree::

    Startpoint: u_fft_array.g_fft1.u_fft1.mult_imag_q$_DFF_PP0_
    Endpoint: u_fft_array.g_fft1.u_fft1.u_multiplier1.sum_q[16]$_DFF_PP0_
         2    0.127    1.651    1.283    3.703 ^ _39319_/Y (sg13g2_a22oi_1)
                                        -1.812   slack (VIOLATED)

A small cell drove 0.13 pF with a 1.65 ns slew. A setup repair on the placed
design (``repair_timing -setup``, then legalization) took the same placement to
-0.02 ns in five seconds, so the flow now repairs setup after detailed placement
(``flow/scripts/place_repair.tcl``). Hold is left for the clock tree.

.. list-table::
   :header-rows: 1

   * - Slow corner, ideal clocks
     - Before setup repair
     - After setup repair
   * - core_clk WNS / TNS (ns)
     - -1.812 / -98.18 (138 endpoints)
     - worst of all clocks -0.02 / -0.02
   * - lane0_byte_clk WNS (ns)
     - -0.286
     - (in the line above)
   * - hold, slow / fast (ns)
     - -0.436 / -0.173
     - not reported

Not checked here: congestion (the first global route estimate came with the
next run), the clock tree and anything after it.
