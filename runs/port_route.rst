Partition, clock trees and routing
==================================

The partition was taken from its placement through the clock trees, global
and detailed routing to the final layout, its GDS and its routed views. The
netlist is the synthesis of the RTL at commit c5632cf (21,440 cells, one FFT
datapath), made from a pinned copy so that RTL edits in progress did not
move it. The flow is that of commits 1836d0f, 2e74b41 and 1bbb79b, run with
``make -f tools/tools.mk -f flow/flow.mk final-port views-port`` on four
threads. Timing is at the slow corner with 5% OCV and the constraints'
uncertainties, from the flow's own reports (``flow/scripts/report_stage.tcl``):
placement estimates after the tree, global-route estimates after global
routing and extracted wires on the final layout.

Clock trees
-----------

The first tree was nearly the builder's own. It built a trunk from the
``core_clk`` pin to 19 copies of the core clock mux near groups of sinks, and
a tree behind each copy. To balance the delay-line gates it padded the free
branches, which gave 15 to 17 levels and an insertion of 2.26 to 2.51 ns,
over the partition's 2.0 ns. With copies of gates forbidden, the single mux
stood where the placer had put it, 560 um south of the pin, and the tree kept
its depth::

    [INFO CTS-0102]  Path depth 15 - 17
    [INFO CTS-0901]  Latency 2286.3 - 2497.4 ps, skew 211.1 ps, ... wire 72368 um

We now place the core clock mux right inside the ``core_clk`` pin, so that
the builder balances one tree from the north edge, the trunk across the SRAM
stack included, and each lane mux at the centre of the registers it clocks.
The builder's fixed buffer distance is dropped. The tree then has 7 to 9
levels::

    [INFO CTS-0102]  Path depth 7 - 9
    [INFO CTS-0901]  Latency 1468.2 - 1768.3 ps, skew 300.2 ps, ... wire 72165 um

On the routed layout the skew was 0.355 ns, because the builder clocked the
three SRAMs about 0.15 ns before the earliest register. The plan takes no
SRAM clock lead, so one buffer now stands in front of each SRAM's port
clocks, which brings the routed skew to 0.235 ns for 0.15 ns of setup slack.
The bound on skew is 0.25 ns. At 0.2 ns the tree came out at 0.274 ns of
skew but 2.0 ns of insertion, so we kept 0.25.

.. list-table::
   :header-rows: 1

   * - Core tree
     - Levels
     - Insertion, placement estimate (ns)
     - Routed insertion (ns)
     - Routed skew (ns)
   * - mux copies near the sinks
     - 15 to 17
     - 2.26 to 2.51
     - not routed
     - not routed
   * - one mux, placed by the placer
     - 15 to 17
     - 2.29 to 2.50
     - not routed
     - not routed
   * - mux at the pin, lane muxes among their registers
     - 7 to 9
     - 1.54 to 1.86
     - 1.356 to 1.711
     - 0.355
   * - and a buffer in front of each SRAM's clocks
     - 7 to 9
     - 1.67 to 1.86
     - 1.480 to 1.715
     - 0.235

Insertion here is the late arrival at every register and SRAM clock pin,
derate included. The four lane trees have 4 to 5 levels, 0.82 to 0.94 ns of
insertion and at most 17 ps of skew, within the 1.0 ns aim. Every tree
output drives at most 8 sinks.

Global and detailed routing
---------------------------

The first global route left 1,234 tracks of Metal2 over the adjusted
capacity, all in the side gaps beside the SRAM stack, where every vertical
signal past the stack runs and no row needs pin access. The hook
``flow/scripts/port_global_route.tcl`` lowers the Metal2 adjustment to 0.3
beside the stack and 30 um beyond it, and keeps 0.65 over the rows. What is
left is one track on one gcell edge in the west gap, with the physical
tracks free::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The router had no violation left from its sixth pass on. Antenna repair after
routing found 52 violations, inserted 5 diodes and left none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS / TNS (ns)
     - lane 0, 1, 2, 3 WNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Utilization
   * - placement
     - +0.245 / 0
     - -0.012, +3.326, +3.281, +0.001
     - -0.436 / -0.200
     - 562 (estimate)
     - not run
     - 431,047
     - 0.535
   * - clock tree and repair
     - +0.090 / 0
     - -0.985, +3.243, +3.066, -0.841
     - +0.228 / +0.100
     - not run
     - not run
     - 461,001
     - 0.572
   * - global route and repair
     - +0.533 / 0
     - -0.840, +3.245, +3.128, -0.754
     - +0.216 / +0.100
     - 1
     - not run
     - 463,171
     - 0.575
   * - routed, extracted
     - +0.329 / 0
     - -0.749, +3.294, +3.193, -0.703
     - +0.241 / +0.097
     - 1
     - 0
     - 463,215
     - 0.575

The negative lane slacks are one endpoint each, the scan input of a lane's
first flop behind a lockup latch of the core tree. Without the scan inputs,
the routed lanes have +3.430, +3.725, +3.730 and +3.551 ns. The functional
constraints hold ``scan_en`` at 0, but the scan flops' SCD checks carry no
condition, so this shift path is timed between asynchronous clocks. No
layout meets it, and the constraints need a false path to the SCD pins.

Sign-off's timing and electrical checks on the routed DEF (``signoff run
signoff/csirx_port.toml --only slack,electrical --out build/signoff_port_slack
-D layout=... -D netlist=...``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func, core_clk
     - +0.155
     - +1.572
     - +1.908
   * - setup, func, byte clocks (functional paths)
     - +3.410
     - +3.704
     - +3.854
   * - setup, func, lockup latch to SCD (2 endpoints)
     - -0.845
     - -0.248
     - +0.102
   * - hold, func
     - +0.257
     - +0.168
     - +0.077
   * - hold, shift, synchronizer D pins (24 endpoints)
     - -0.184
     - -0.130
     - -0.105

Electrical passes. The 24 shift-mode hold misses are the D pins of the
byte-to-core synchronizers (five write-pointer bits and the drop toggle of
each lane). In shift the flops take SCD, and the byte trees clock about
0.9 ns before the core tree, so the unconditioned D check fails. The
functional constraints already cut hold there, and the shift constraints
need the same exception. Sign-off's worst core_clk path ends at a data input
of the stage-2 RAM, behind 1.16 ns of hold delay cells that the 0.88 ns hold
requirement of that input takes.

Run times
---------

A clean run from the floorplan on four threads, with other jobs on the
machine:

.. list-table::
   :header-rows: 1

   * - Target
     - Time (s)
   * - floorplan and placement
     - 19
   * - ``cts-port``
     - 23
   * - ``grt-port``
     - 7
   * - ``route-port``
     - 7
   * - ``final-port`` (extraction, report and GDS)
     - 15
   * - ``views-port`` (three corners)
     - 9

The sign-off run of ``slack`` and ``electrical`` took 105 s on two cores.

Not checked
-----------

- KLayout DRC and LVS, antennas by the kit's deck, IR drop and metal density
  fill: none was run. The GDS is written but not judged.
- Sign-off's ``clocks`` check, the Gray-bus delay and skew report and the
  clock target script were not run on this layout.
- The ``scan_clk`` net to the five clock muxes is a data net of about
  1,400 um, buffered by repair (1.44 ns slew at its first buffer). Shift
  timing passes at 25 MHz, but the net has no tree of its own.
- The official build folder (``build/csirx_port``) has not been routed. Its
  netlist follows the working tree's RTL.
