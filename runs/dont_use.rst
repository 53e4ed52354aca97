Dont-use cells at every stage
=============================

The top bars ``sg13g2_buf_1`` and ``sg13g2_inv_1`` from repair, because a
read word that leaves TopMetal1 and goes round the SRAMs extracts at several
times its estimated load, which behind the smallest cells cost 1.2 to 1.6 ns
(``runs/top_closure.rst``). In release 1.0 the list was applied only by the
stock steps that read it and by the repair round after routing. The stock
floorplan and detailed placement steps, the project's own repair hooks and
the top's shift hold session added and resized cells without it, and
synthesis, which does not know the layout's list, used both cells freely.

Every session that adds or resizes cells now sources
``flow/scripts/dont_use.tcl``, which bars the level's list, and the floorplan
hook of each level gives the netlist's cells on the list the next drive
strength of the same function (``_1`` to ``_2``). The RTL's clock gate with
test enable, ``sg13g2_slgcp_1``, is on the platform's list so that repair
never picks it, and stays where the wrapper places it. The routed-layout
checks (``make flow-checks-port flow-checks-top``) now count every cell of the
list in the routed layout and fail on any. Their unit test shows the check
failing on a case design with an ``sg13g2_inv_1`` on the list.

The partition's list is the platform's (``sg13g2_lgcp_1``, ``sg13g2_sighold``,
``sg13g2_slgcp_1``, ``sg13g2_dfrbp_2``), which synthesis already keeps out, so
only the top's layout changes.

.. list-table:: Cells of the top's dont-use list in the top's databases
   :header-rows: 1

   * - Stage
     - release 1.0 (buf_1, inv_1)
     - release 1.1
   * - floorplan
     - 306, 1,387
     - 0
   * - placement
     - 2,145, 1,337
     - 0
   * - clock tree
     - 1,524, 1,194
     - 0
   * - routed, final
     - 1,436, 1,162 (522 hold, 311 port, 103 load-slew buffers among them)
     - 0

The floorplan gave 1,437 ``inv_1`` and 324 ``buf_1`` of the synthesized top
the next size (``2_1_floorplan.log``). The top's routed cell area is 545,028
um^2 against 528,615 um^2 in release 1.0, 3.1% more, which also holds the
other changes of release 1.1. ``make flow-checks-port flow-checks-top``
report::

    ok   csirx_port dont-use cells: 0 cells of 4 dont-use masters
    ok   evreux_csirx dont-use cells: 0 cells of 6 dont-use masters

The counts come from a short script that reads each stage's database in the
router (not committed); the checks above run in CI.
