Release 1.4 metal ECO: ERROR_FLAGS bit 0 out of the error interrupt
===================================================================

Release 1.4 makes IRQ_STATUS bit ``4 + p`` the OR of ERROR_FLAGS bits [11:1]
of port ``p`` (design plan, Register map and Release 1.4 metal ECO). The
change is made in metal and vias on the routed top of release 1.3. ``rtl/``,
``constraints/``, ``tb/`` and the flow's scripts and configurations of
release 1.3 are not edited, so ``make`` rebuilds its routed partition and top.
The RTL and testbench changes are patches in ``eco/``, applied to copies in
``build/eco/src`` (``make eco-sources``). The ECO is the stage ``make
eco-top`` (``flow/scripts/eco_error_interrupt.tcl``), which writes the flow
variant ``eco`` of the top.

All figures here come from the ECO run of 27 December on the routed databases
of the main build folder, whose DEFs have the sha256 prefixes of release
1.3's build (partition ``434bb735669778b1``, top ``10d93f60fbc15dcb``).

Gates found
-----------

The script reads release 1.3's ``6_1_fill.odb`` and finds, for each port, the
one load of ``u_core_regs.u_port_status<p>.error_q[0]`` whose inputs are all
error flags of that port. It stops unless that gate is a NOR or OR and drives
exactly one pin. From its log::

    eco_error_interrupt: port 0, _09269_ (sg13g2_nor4_1) pin A at (793.92, 1245.51) um feeds _09270_ (sg13g2_nand3_1); ...
    eco_error_interrupt: port 1, _09306_ (sg13g2_nor4_1) pin A at (1456.32, 1234.17) um feeds _09307_ (sg13g2_nand3_1); ...
    eco_error_interrupt: port 2, _09364_ (sg13g2_nor4_1) pin A at (1942.08, 1245.51) um feeds _09365_ (sg13g2_nand3_1); ...
    eco_error_interrupt: port 3, _09372_ (sg13g2_nor4_1) pin A at (2604.96, 1256.85) um feeds _09373_ (sg13g2_nand3_1); ...

Each NOR takes bits [3:0] of its port, and the NAND joins it with the NORs of
bits [7:4] and [11:8] into ``any_error``, which drives both the IRQ_STATUS
read path and ``irq_pending``. Bit 0's net also drives the ERROR_FLAGS read
multiplexer, its own next-state gate and one scan data pin, which keep their
connections. No gate is shared, so the edit is one pin a port, tied to its
non-controlling value, and no spare cell is taken.

Edits and ties
--------------

Each NOR pin A moves from bit 0's net to a tie-low net with fewer than 8
loads. Every tie-low cell of the top holds one SRAM BIST input, apart from
the spare groups' and one at the west edge, so the nearest ones are those of
the bank SRAMs' ``A_BIST_DIN`` and ``A_BIST_BM`` pins, which are ignored while
``A_BIST_EN`` is tied low.

The first route took the nearest tie of each port. Global routing kept the
eight nets on Metal2 to Metal4 (Metal2 and Metal3 in the final script), but
the detailed router left its guides where Metal3 and Metal4 were full under
the SRAMs, whose BIST ties run up Metal4, and put a 4 um jog on Metal5 into
port 2's tie net (``NEW Metal5 ( 1936455 1302840 ) ( 1940605 * )`` with two
``Via4_YX``). The script now checks every changed net's layers, and a trial
run that finds a port's nets above Metal4 gives that port its next tie in the
following trial. The trials of the final stage::

    eco trial 1: ties of rank 0 0 0 0, ports above Metal4: 2 3
    eco trial 2: ties of rank 0 0 1 1, ports above Metal4: 2
    eco trial 3: ties of rank 0 0 2 1, ports above Metal4: 3
    eco trial 4: ties of rank 0 0 2 2, ports above Metal4: none

The routes of different ports meet (port 3's route at rank 1 was clean in
trial 2 and not in trial 3), so the trials go on until one is clean, five at
most. Each trial takes about 8 s.

.. list-table::
   :header-rows: 1

   * - Port
     - Tie net kept
     - Tie cell, distance
     - SRAM pin that it also holds
   * - 0
     - ``net8207``
     - ``u_bank_set0.u_ram0.u_sram_8277``, 62.4 um
     - ``A_BIST_DIN[63]``
   * - 1
     - ``net8335``
     - ``u_bank_set2.u_ram0.u_sram_8405``, 79.5 um
     - ``A_BIST_DIN[51]``
   * - 2
     - ``net8451`` (third nearest)
     - ``u_bank_set4.u_ram0.u_sram_8521``, 89.3 um
     - ``A_BIST_DIN[27]``
   * - 3
     - ``net8552`` (third nearest)
     - ``u_bank_set6.u_ram0.u_sram_8622``, 71.2 um
     - ``A_BIST_DIN[19]``

Rerouted nets
-------------

The incremental global route and the router changed exactly the eight nets
of the plan. The DEFs before and after differ in no component, pin or
special net, and in no other net. Wire lengths from the two DEFs:

.. list-table::
   :header-rows: 1

   * - Net
     - Before (um, by layer)
     - After (um, by layer)
   * - ``u_port_status0.error_q[0]``
     - 84.5 (M2 31.7, M3 52.8)
     - 85.4 (M2 28.0, M3 52.8, M4 4.6)
   * - ``net8207``
     - 90.3 (M2 0.8, M3 3.8, M4 85.7)
     - 150.7 (M2 3.1, M3 4.0, M4 143.6)
   * - ``u_port_status1.error_q[0]``
     - 73.7 (M2 24.8, M3 49.0)
     - 62.2 (M2 25.3, M3 37.0)
   * - ``net8335``
     - 91.7 (M2 0.8, M3 4.8, M4 86.2)
     - 165.7 (M2 1.4, M3 7.7, M4 156.6)
   * - ``u_port_status2.error_q[0]``
     - 52.0 (M2 31.4, M3 20.6)
     - 52.9 (M2 32.2, M3 20.6)
   * - ``net8451``
     - 86.9 (M2 1.0, M3 0.6, M4 85.3)
     - 174.1 (M2 7.5, M3 28.0, M4 138.6)
   * - ``u_port_status3.error_q[0]``
     - 162.8 (M2 14.3, M3 146.8, M4 1.7)
     - 177.1 (M2 21.1, M3 146.8, M4 9.2)
   * - ``net8552``
     - 84.5 (M2 1.9, M3 2.9, M4 79.7)
     - 156.0 (M2 14.7, M3 21.2, M4 120.1)

The changed shapes of these nets lie on Metal2 (56), Metal3 (41), Metal4
(30), Via1 (18), Via2 (39) and Via3 (23) in the DEFs. The merged GDS files
before and after, compared cell by cell with the vias' placements (``make
eco-masks``), differ on seven layers, all in the top cell::

    mask_changes: 437 cells, 1 with other placements, 7 of 40 layers differ: 8/0 0.609 um2, 10/0 20.930 um2,
    19/0 0.361 um2, 29/0 1.408 um2, 30/0 106.539 um2, 49/0 0.830 um2, 50/0 63.154 um2

So seven masks change: Metal1 (the Via1 enclosures), Via1, Metal2, Via2,
Metal3, Via3 and Metal4. The base layers and Via4 to TopMetal2 stay. The
router reported no violation (``6_0_eco_drc.rpt`` empty), and
``check_antennas`` found none on the eight nets. The fill cells stayed in
place; the router did not need them removed.

Frozen layout
-------------

Sign-off's frozen check of ``signoff/evreux_csirx_eco.toml`` compares the
ECO's DEF with release 1.3's routed top::

    PASS  frozen       12 of 12 items passed, 46 s

``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` show 0 changes, as do Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2. Its figures are ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 8, which meet the
configuration's goals (0, 0, 0, 0 and at most 8).

Equivalence and tests
---------------------

- The ECO's routed netlist against the patched RTL (``make
  equiv-final-top``, scan held in capture): ``Verdict: EQUIVALENT (exit
  0)``. The same proof of release 1.3's routed netlist against the patched
  RTL ends ``NOT-EQUIVALENT (exit 1)``, ``Found difference for PO:
  s_axi_rdata[5]``.
- ``make rtl-proofs``: the patched register files equal release 1.3's at
  every register and output but IRQ_STATUS bits [7:4] in the read data,
  ``irq_pending`` and ``irq``, which follow the new rule (k-induction on z3,
  73 s). The unpatched file and a patch that takes bits [11:2] both give
  counterexamples, as required. 22 of 22 items.
- The patched testbench (``+error_irq``, run after ``+test=registers``) fails
  on release 1.3's routed netlist, as on its RTL::

      ERROR: ... IRQ_STATUS with ECC corrected set on port 0: register 008 reads 00000010, expected 00000000 (mask ffffffff)
      ERROR: ... port 0: irq high at 26 axi_clk edges with only ECC corrected set
      ERROR: ... port 0, ERROR_FLAGS bit 1 cleared and bit 0 kept: irq 1 after 6 core cycles, expected 0
      BENCH FAIL (34 errors)

  and the changed checks of the registers and resets runs fail there with
  ``IRQ_STATUS with only ECC corrected left: register 008 reads 00000011,
  expected 00000001``. Every run passes on the patched RTL in the simulator
  and in Verilator (``signoff run signoff/evreux_csirx_eco.toml --only
  lock,design,bench``: 3 passed, bench 33 of 33).
- The scan shift through every chain of the ECO's routed netlist (``make
  eco-tests``): 8 chains of 2,804 to 2,829 stages, 0 mismatches. The
  four-state reset simulation of the patched RTL: 24,517 samples, 0 unknown.

Timing of the changed paths
---------------------------

``make eco-paths`` times, at each corner, the paths from each port's error
flags to the ``irq`` register and to the AXI read data register, on the top's
routed netlist and wires with the partitions as their views, before and
after the ECO (slack in ns, setup and hold):

.. list-table::
   :header-rows: 1

   * - Port
     - From
     - To
     - Slow before
     - Slow after
     - Fast before
     - Fast after
   * - 0
     - all flags
     - ``irq``
     - 3.025, 1.730
     - 3.025, 1.723
     - 5.050, 0.584
     - 5.050, 0.582
   * - 0
     - bit 0
     - ``irq``
     - 3.153, 1.762
     - no path
     - 5.087, 0.595
     - no path
   * - 0
     - bit 0
     - read data
     - 2.523, 1.754
     - 2.547, 2.284
     - 4.904, 0.634
     - 4.915, 0.763
   * - 1
     - all flags
     - ``irq``
     - 3.383, 1.192
     - 3.383, 1.192
     - 5.179, 0.385
     - 5.179, 0.385
   * - 2
     - all flags
     - ``irq``
     - 3.158, 1.547
     - 3.156, 1.548
     - 5.108, 0.510
     - 5.108, 0.511
   * - 3
     - all flags
     - ``irq``
     - 2.951, 1.730
     - 3.016, 1.722
     - 5.018, 0.581
     - 5.036, 0.579

Bit 0 no longer reaches ``irq`` on any port, and its only path to the read
data is the ERROR_FLAGS multiplexer. The other flags' paths move by at most
0.065 ns. The worst paths of the block do not move: flat timing reads core
setup +0.311 ns (slow), hold +0.072 ns (fast), reset recovery +1.686 ns
(+1.687 ns before), ``scan_clk`` hold +0.118 ns (slow) and +0.067 ns (fast),
all as in release 1.3. The clock targets (block skew 0.404 ns, insertion
3.299 to 3.702 ns) and the Gray-bus report (0.578 and 0.216 ns slow) are
unchanged. The routed-layout checks of the ECO pass with ``260 of 260
planned spare cells, 0 taken by an ECO``, and the TopMetal2 spacing check
finds no pair under 5 um.

What failed on the way
----------------------

- Setting the routing layers to Metal2 to Metal4 before the incremental
  route also set the detailed router's top layer, and it reported ``4232 nets
  have wire above the top routing layer and are routed anew`` (DRT-9675). The
  run was stopped before it wrote anything. The script now sets the flow's
  layer range back between the global and the detailed route.
- The nearest ties of ports 2 and 3 gave Metal5 jogs (above). The trials
  replace them.
- The patched testbench's new checks first came as a thirteenth bench run,
  which sign-off's design check refuses (at most 12). They now run after the
  registers run (``+test=registers +error_irq``).

Sign-off of the ECO
-------------------

The whole run of the ECO's configuration on the main build, with
``--record`` (the figures of ``runs/signoff.csv``), after the partition's own
whole run (``SIGNOFF PASS csirx_port: 30 passed``), which its ``levels``
check reads::

    PASS  frozen       12 of 12 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 1063 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS evreux_csirx_eco: 31 passed; not applicable: rebuilt, faults, record

The bench and the gate-level runs are the patched testbench's, on the
patched RTL and on the ECO's netlist, ``equiv`` compares that netlist with the
patched RTL synthesized (``make synth-eco``), and ``rtl`` with the patched
RTL. Setup is +0.367 ns and hold +0.065 ns, as in release 1.3, and the block
takes 148.69 mW. The release run (``runs/release_1_4.rst``) repeated it from a
clean checkout, where ``record`` passes too (32 checks).
