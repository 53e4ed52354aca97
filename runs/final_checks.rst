Checks on the routed layout
===========================

Each level's final database is checked in the router with its extracted
parasitics, both corners' libraries and, at the top, the views of the routed
partition (``flow/scripts/flow_checks.tcl``). The functional mode is timed on
the flow's own ``6_final.sdc``, and the shift mode on
``constraints/<level>.shift.sdc``. Both files in ``constraints/`` are read
again on their own for objects that they miss and for unconstrained endpoints.
The last netlist of each level is proved equal to its RTL, and the TopMetal2
spacing of the kit's TM2.bR is measured by ``flow/scripts/tm2_spacing.py``.
All of this ran with the scripts and make targets of commit 7030a95 (and the
equivalence job of 5757464), on two threads, on the layouts in ``build/`` at
that time. The partition had just been routed again, with flow changes that
were not yet committed, and its views written from that layout. The top is a
later run than the one in ``top_route`` and was routed on the views before
them, while its timing here reads the new ones.

The targets are ``flow-checks-port``, ``flow-checks-top``,
``equiv-final-port``, ``equiv-final-top`` and ``tm2-spacing`` in
``flow/final_checks.mk``. Each takes 2 to 9 seconds. A miss passes only where
``signoff/pending`` lists its row. We read these rows:

- ``flow_checks/<level>/macros``, ``supplies``, ``unrouted``, ``router_drc``,
  ``unmatched`` and ``unconstrained``, our own, which must go once nothing
  under them fails
- ``<level>:slack``, the sign-off row, for negative slack
- ``tm2_spacing/<level>``, our own

A missing report, or a report that can't be parsed, fails whatever the list
holds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - macros on the grid, in the core, apart, in their orientations
     - 3, no fault
     - 20, no fault
   * - supply pins on VDD or VSS
     - 130,617, all
     - 432,946, all
   * - signal nets without wire, wiring faults
     - 0 of 27,615, 0
     - 0 of 25,701, 0
   * - router DRC
     - 0
     - 0
   * - constraints that match nothing (final, func, shift)
     - 0, 0, 0
     - 0, 0, 0
   * - unconstrained endpoints, func
     - 0
     - 0 (20 unloaded AXI inputs left out)
   * - unconstrained endpoints, shift
     - 0
     - **160**
   * - func setup, slow / fast (ns)
     - +0.486 / +1.891
     - **-0.427** / +1.892
   * - func hold, slow / fast (ns)
     - +0.191 / +0.078
     - +0.129 / +0.044
   * - shift setup, slow / fast (ns)
     - +18.877 / +19.390
     - +17.706 / +18.982
   * - shift hold, slow / fast (ns)
     - +0.220 / +0.073
     - **-0.633** / **-0.274**
   * - routed netlist equal to the RTL
     - proved
     - proved
   * - TopMetal2 lines closer than 5 um
     - no TopMetal2 (supply layer TopMetal1)
     - none among 69 straps, all wider than 5 um, smallest spacing 24.000 um

The top's functional figures agree with its flow report (core_clk setup
-0.427 ns, hold +0.129 and +0.044 ns). Its setup miss is at
``u_read_port.output_data_q[42]``, and the shift-mode hold misses end at
``u_axi_regs.write_data_q[9]``. These stand under ``evreux_csirx:slack``.

The timer also lists as unconstrained the 20 AXI inputs that drive nothing
(``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]`` and ``s_axi_wdata[31:16]``). They
end no path, so the check names them and leaves them out.

What failed
-----------

``flow-checks-top`` fails on the shift mode. The 160 unconstrained endpoints
are the lane data, valid and active pins of the four partitions. The
partition views carry the functional timing, in which these pins are checked
against the lane byte clock pins, and in the shift mode the top defines no
clock on the PHY byte clocks. The shift constraints or the views must cover
them, or the miss must stand in the pending list with a reason.

Equivalence
-----------

The proofs take the routed netlist with its stitched chains, lockup latches,
tree, hold and repair buffers. The netlist that the flow writes carries no
fill, tap or antenna cells. ``scan_en`` is held at 0, so every scan flop takes
its functional input, while ``scan_mode`` stays free. In the partition
``scan_out`` is the end of the chains in the netlist and 0 in the RTL, so it
is taken off both. At the top the partitions are black boxes in both designs.
The top's own chains end at ``u_port0``'s ``scan_in`` pins, which the RTL
feeds from the ``scan_in`` ports, and in the copy of the netlist these pins are
connected to the ports. Without that the proof fails at those pins.

The proofs leave unchecked:

- the scan paths, that is every scan flop's scan input and enable, the
  lockup latches, the chain order and ``scan_out`` of the partition, which the
  scan shift simulation covers on the placed netlists
- the eight nets from the ends of the top's chains into ``u_port0``
- the partitions' contents at the top, which are compared at their pins and
  proved at their own level
- glitches on clocks and resets and the clock-domain crossings, since several
  clocks need the control rule off
- the fill, tap and antenna cells, which only LVS sees

Unit tests
----------

``make unit-tests`` runs ``tests/test_flow_checks.sh``,
``tests/test_equiv_final.sh`` and ``tests/test_tm2_spacing.py`` without a
routed layout, in about 4 seconds. Each check fails on a bad input. The first
builds a small design with a turned, off-grid SRAM that leaves the core,
cells without supply connections, nets without wires and a stray wire, a
constraint on a missing pin, an output without delay and a clock far too
short, and feeds it a router report with one violation. A second run shows the
same misses passing when they are listed, and a listed row with nothing under
it fails. The equivalence test proves one scan register as stitched and fails
on the same netlist with an inverted output. The spacing test draws pairs of
TopMetal2 lines 4, 5 and 3 um apart, short runs, narrow lines, a layout
without TopMetal2 and a DEF with two straps 3.5 um apart.
