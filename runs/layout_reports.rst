Layout reports of the routed block
==================================

The block was timed flat for the first time, with every copy of the partition
as its routed netlist and its own extraction under its instance name, and the
targets that sign-off does not measure across the hierarchy were read from the
same sessions. We ran ``make -f tools/tools.mk -f flow/checks.mk
layout-reports`` at commit 58e1416, on two threads, with ``PORT_RESULTS`` and
``TOP_RESULTS`` pointing at the layouts below. The four reports took 46 s
together, about 5 s for each session of 134,000 cells.

Inputs
------

The partition is the routed one of ``build/csirx_port`` (27,478 cells,
777 x 1,179.18 um). The top in ``build/evreux_csirx`` had been routed on an
earlier partition whose netlist the partition's rebuild had replaced, and the
checks refuse such a pair, because the top's wiring then belongs to other
partition pins. We therefore synthesized and routed the top again in a clean
copy of 7030a95, on the views of that partition, with ``make synth-top
SYNTH_THREADS=2`` and ``make -f tools/tools.mk -f flow/flow.mk place-top
cts-top grt-top route-top final-top LAYOUT_CORES=2``. It took 2 min 20 s and
ended with no router violation. Both levels' results were copied to
``build/layout_reports/build``, and the reports are in ``build/reports``.

Each session loads the standard-cell and SRAM Liberty of one corner, the top's
constraints of one mode and ``constraints/flat/csirx_port.MODE.sdc``, which
puts the partition's exceptions on each copy by query and stops where a query
finds nothing. The routed netlists leave out the antenna diodes, so the
extractions name 132 diode pins that have no cell. Those are counted and
their 1.1 fF each is lost, and any other warning of the extraction reader
stops the session.

Flat timing
-----------

.. list-table:: Worst slack by path group (ns)
   :header-rows: 1

   * - Mode, corner
     - core_clk setup / hold
     - axi_clk setup / hold
     - byte clocks setup / hold
     - Recovery / removal
     - Result
   * - func, slow
     - -0.036 / +0.144
     - +1.093 / +0.259
     - +3.648 / +0.414
     - +0.653 / +0.641
     - FAIL, 1 endpoint
   * - func, fast
     - +2.165 / +0.077
     - +4.203 / +0.069
     - +3.938 / +0.143
     - +2.568 / +0.227
     - pass
   * - shift, slow
     - scan_clk +17.549 / -1.461
     -
     -
     - +20.827 / -0.415
     - FAIL, 414 and 2 endpoints
   * - shift, fast
     - scan_clk +18.847 / -0.675
     -
     -
     - +26.103 / -0.249
     - FAIL, 499 and 2 endpoints

The functional miss is one path of the top alone, from a bank set's read
register across the read select into the read port. The flow's own final
report of this top gives the same -0.036 ns, so the partitions add no miss::

    Startpoint: u_bank_set7.data1_q[33]$_DFF_PP0_
    Endpoint: u_read_port.output_data_q[225]$_DFF_PP0_
         1    0.116    1.167    1.439    5.873 v _13981_/Y (sg13g2_a22oi_1)
                                        -0.036   slack (VIOLATED)

The bounds on the Gray pointers, the buffer storage, the lane resets and the
scan inputs of every copy hold with +0.516 ns at the slow corner. The flat
port budgets count from the register nearest the mean clock arrival of the
whole block (``u_read_port.skid4_q[207]`` for core_clk at the slow corner).

Shift mode fails because ``scan_clk`` is not balanced between the levels. It
reaches the partitions' registers 2.38 to 4.48 ns after the pin and the top's
3.11 to 4.57 ns, and the partition's timing view, which is written in the
functional mode, does not show this to the top. At the slow corner the hold
misses are:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ns)
   * - partition outputs into the top's edge registers (D)
     - 354
     - -1.461 (``u_port0/res0_bin[5]`` to ``u_port_edge0.result0_bin[5]``)
   * - inputs into the top's registers (D)
     - 12
     - -0.413 (``dsp_req_addr[6]``)
   * - ``scan_in`` into the first flops of the top's chains (SCD)
     - 6
     - -0.693 (``scan_in[3]``)
   * - lane enables to the PHY outputs
     - 4
     - -0.661
   * - top registers into top registers (D)
     - 5
     - -0.204
   * - PPI inputs into the lane capture flops (D)
     - 33
     - -0.073
   * - ``core_rst_n`` and ``axi_rst_n`` removal at the reset synchronizers
     - 2
     - -0.415

With ``scan_en`` at 1 the D inputs capture nothing, but the constraints do not
say so, and a capture cycle on ``scan_clk`` would see this skew. The scan input
and removal misses come from the tester's budget counting from the block's mean
arrival, which the partitions' early registers pull forward. Timed alone on
the partition's view, the same top passes those at +0.071 and +0.35 ns, and
its worst hold is the top-internal -0.204 ns.

Gray pointer buses
------------------

The delay of a bit is its late datapath from the launch register's clock pin
to the first synchronizer stage, without clock latency, as the 3.0 ns bound
counts it. The skew of a bus is the spread of the late arrivals of both edges
of its five bits at the first stages, counted from the launching clock's edge
at the block pin. A launch register that is clocked late thus counts like a
long wire, which is what the synchronizer sees. Late arrivals are compared
with late ones because the bits share most of their clock tree, whose derate
would otherwise count as skew between bits on the same wire.

Every bus meets both limits at both corners. The four copies give the same
figures to the picosecond, and lane 1's write pointer is the worst. An excerpt
of ``build/reports/gray_bus_report.txt``::

    copy     lane bus    launch_clock         slow_delay slow_skew fast_delay fast_skew result
    u_port0  0    read   core_clk                  0.444     0.062      0.188     0.027 pass
    u_port0  0    write  phy0_lane0_byte_clk       0.441     0.032      0.187     0.013 pass
    u_port0  1    read   core_clk                  0.417     0.060      0.178     0.029 pass
    u_port0  1    write  phy0_lane1_byte_clk       0.580     0.165      0.241     0.066 pass
    u_port0  3    read   core_clk                  0.521     0.105      0.219     0.043 pass
    u_port3  3    write  phy3_lane3_byte_clk       0.448     0.029      0.192     0.013 pass

    32 buses, 0 over a limit: PASS

Clock targets
-------------

Insertion is the late arrival of the rising edge with the derate, from the
clock's block pin to every edge-triggered register and SRAM clock pin of the
flat block. Skew is the largest less the smallest insertion.

.. list-table:: Slow corner (ns)
   :header-rows: 1

   * - Clock, sinks
     - Insertion
     - Skew
     - Limit
   * - core_clk, 19,284 registers and 40 SRAM clock pins
     - 3.148 to 3.475
     - 0.327
     - 5.1, 0.7
   * - the top's own 4,932 registers and 16 SRAMs
     - 3.148 to 3.395
     - 0.247
     -
   * - each partition, 3,588 registers and 6 SRAM pins
     - 3.212 to 3.475
     - 0.167
     -
   * - byte clocks, 196 registers each
     - 0.789 to 0.848
     - 0.016 at most
     - 2.7, 0.5
   * - axi_clk, 91 registers
     - 3.149 to 3.162
     - 0.013
     - none

At the fast corner core_clk reaches its sinks in 1.353 to 1.549 ns (skew
0.196) and the byte clocks in 0.340 to 0.366 ns. The partitions' registers
come up to 0.086 ns later than the flow's report derives from the view's
latency (3.389 ns at most).

Area
----

Cell area leaves out fill, decap, tap and antenna cells. The rows are those
that the floorplan cuts clear of the macros and their keep-outs.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Cells
     - Cell area (um^2)
     - Rows (um^2)
     - Utilization
   * - partition, synthesized
     - 21,839
     - 381,340
     - 604,310 (207 rows)
     - 0.631 (start)
   * - partition, placed
     - 24,253
     - 436,795
     - 604,310
     - 0.723
   * - partition, routed
     - 27,478
     - 474,391
     - 604,310
     - 0.785
   * - top, synthesized
     - 12,118
     - 313,840
     - 1,195,588 (99 rows)
     - 0.262 (start)
   * - top, placed
     - 19,296
     - 445,317
     - 1,195,588
     - 0.372
   * - top, routed
     - 24,342
     - 513,618
     - 1,195,588
     - 0.430

The partition outline is 777 x 1,179.18 um (0.916 mm^2) with three SRAMs of
245,154 um^2. The die is 3,200 x 2,094.28 um, 6.702 mm^2 against the 7 mm^2
limit, with 16 bank SRAMs of 1,490,889 um^2. The partition now starts at 63.1%,
since its synthesized cells have grown from the 375,408 um^2 of the outline's
sizing.

Not checked
-----------

- The extraction is the flow's single one of each level, not sign-off's slow
  and fast RC corners.
- The constraints limit no clock-path slew (no ``set_max_transition
  -clock_path``), so no clock-tree slew report was written.
- The mean arrival that the port budgets count from includes the SRAM clock
  pins, because the flat session reads no LEF and so cannot tell the macros.
- The top in ``build/evreux_csirx`` was not measured, since it was routed on
  another partition. The layouts measured here are not the ones that sign-off
  judged.
