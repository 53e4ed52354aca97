The kit's extra DRC rules at the top
====================================

The top's sign-off configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), as the sign-off command allows above 10,000
cells, because they had not ended after 80 single-threaded minutes. The
partition passes them in every whole run of its own. We ran them once at the
top, on the routed top of commit c4cfea6 (the layout of the last whole
sign-off run), from a copy of the configuration in the build folder that
differs only in ``extra_rules = true`` and ``patience = 6``::

    signoff run build/drc_extra/evreux_csirx.toml -j 4 --only drc --out build/drc_extra/run1

    PASS  drc          3 of 3 items passed, 6006 s
            note: black boxes, not checked inside: csirx_port (passed in build/signoff/csirx_port/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The command split the deck into the main rules (front end, back end, wells)
and six parts of the extra rules, 862 rules in all, and ran them on four
cores. Four parts ended within 16 minutes. The other two ran on one core each
for 86 and 97 minutes, so the whole run took 100 minutes, against the hour of
patience that the default gives. No rule gave a marker. As in every run at the
top, the partition is read as a black box whose own run passed the same
rules, and the bank SRAMs are the kit's.

The antenna trap
----------------

The partition's abstract carries no antenna areas, so a top net that ends at
a partition pin is judged without the gate area behind the pin, and the kit's
antenna deck counts a diode that only a higher metal joins. We therefore also
ran a stricter copy of the kit's antenna deck on the same merged GDS, in
which a net is protected only by a diode of over 0.16 um2 on the net itself
(the copy is made by ``sed`` in the build folder and is not committed)::

    klayout -b -r strict.drc -rd input=top_c4cfea6.gds -rd topcell=evreux_csirx -rd report=antenna.lyrdb

It took 13 minutes and gave no marker in any of its categories, the ratio
rules of every metal and via with and without a diode among them.

On the release layout
---------------------

The same run on the release layout (``--out build/drc_extra/run3``) had
ended the main rules and five of the six extra parts with no marker by
03:10, and its last part was still running
(``runs/release_1_0.rst``). The result of that part is therefore open
for release 1.0.

The NW.b1 markers of the wells part
-----------------------------------

The wells part of the main rules lists 4,128 markers of ``NW.b1`` (PWell
width between NWell regions of different nets, at least 1.8 um) in every run
at the top, which the command does not count. We read them from the release
1.0 run (``build/drc_extra/run3/drc/wells.lyrdb``) and took the checked GDS
apart in KLayout with the same wells command line on clipped windows.

- Every marker lies inside one of the 16 bank SRAMs, 258 in each: strips
  1.66 um wide and 73.34 um tall over the SRAM's bit-cell matrix (for
  ``u_bank_set7.u_ram1.u_sram`` at (2402.4, 1723.68), y 1769.12 to
  1842.46 um), at the 2.81 um column pitch. None lies at a top cell, a row, a
  fill cell or a partition edge, and the nearest well outside the macro, the
  matrix of the SRAM above, stands 2.18 um away.
- The GDS that the command checks holds the kit's SRAMs as black boxes: of
  the macro it keeps the marker layer, Metal4, the matrix NWell columns and
  parts of Metal1 to Metal3, but no Activ, Cont, implant, lower vias, pins or
  labels. The deck joins an NWell to a net only through an N+ tap (Activ,
  Cont, metal), so each of the 260 matrix columns of an SRAM counts as a net
  of its own, and each 1.66 um gap between two columns is flagged, 129 in
  each matrix half.
- In the kit's macro all 260 columns are one net, ``VDDARRAY!`` (64 labels),
  by KLayout's net extraction with the deck's connect rules. In the flow's
  merged GDS the top's grid joins all 64 ``VDDARRAY!`` and 68 ``VDD!`` pins of
  the window's SRAM to the VDD straps and its 68 ``VSS!`` pins to the VSS
  straps, as ``top_pdn.tcl`` and the DEF's VDD net say.

.. list-table:: The wells command on windows round one SRAM
   :header-rows: 1

   * - Input
     - NW.b1 markers
   * - the checked GDS, one SRAM and 10 um round it
     - 258
   * - the same, with NWell and the boundary alone
     - 258
   * - the same, without the top's upper metals, vias, pins and labels
     - 258
   * - the same window of the flow's own GDS, the kit's SRAM in place
     - 0
   * - the kit's SRAM alone (deep, flat)
     - 0, 0
   * - the kit's SRAM without Cont (flat)
     - 258
   * - the whole die of the flow's GDS (release 1.0), 520 s
     - 0, and no marker of any wells rule

The markers are therefore a property of the black-box view of the kit's
macro as the deck reads it, and not a fault of the layout. The top's power
grid needs no change. In deep mode the deck under-reports floating wells in
repeated subcells (5 markers against 258 flat on the same input), so the
kit-alone result rests on the flat run. Only one of the 16 SRAMs was clipped,
and no LVS was run for this. The scripts stayed in the build folder.

On the release 1.1 layout
-------------------------

The rules ran on the release 1.1 layout (the top's DEF and GDS of the main
checkout's build, byte for byte those of the clean release build of 8daed9e)
with the same configuration copy, ``extra_rules = true`` and ``patience = 6``::

    signoff run build/drc_extra11/evreux_csirx.toml -j 4 --only drc --out build/drc_extra11/run4

Three earlier starts on layouts that the 1.1 work then replaced were stopped
when their layout changed, and are not counted. Run 4 started at 08:08:41;
the command prepared the checked GDS for 4 min 44 s and then ran the parts
four at a time. The top's whole sign-off run with ``--record`` ran beside it
until 08:34, and from 08:34 the clean release build, the CI trial and then the
release-bar runs, so the machine was shared for most of its time.

.. list-table:: Parts of the kit's deck at the release 1.1 top
   :header-rows: 1

   * - Part
     - Started
     - Ended
     - Markers
   * - extra rules, part 2
     - 08:13:25
     - 08:20:05
     - 0
   * - extra rules, part 1
     - 08:13:25
     - 08:24:10
     - 0
   * - extra rules, part 3
     - 08:20:06
     - 08:26:49
     - 0
   * - extra rules, part 5
     - 08:24:11
     - 08:28:58
     - 3 ``M4.d`` (Metal4 area under 0.144 um2)
   * - wells (main rules)
     - 08:26:50
     - 08:31:15
     - 4,128 ``NW.b1``, not counted by the command
   * - front end (main rules)
     - 08:28:58
     - 08:32:14
     - 0
   * - back end (main rules)
     - 08:31:17
     - 08:35:52
     - 0
   * - extra rules, part 0
     - 08:13:25
     - 09:50:12
     - 0
   * - extra rules, part 4
     - 08:13:25
     - 10:14:43
     - 0

The run ended at 10:14:45 after 126 min, with every part finished::

    PASS  drc          3 of 3 items passed, 7563 s
            note: black boxes, not checked inside: csirx_port (passed in build/signoff/csirx_port/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

The 4,128 ``NW.b1`` markers lie where they lay on the release 1.0 layout,
258 in each of the 16 bank SRAMs (section above).

The three ``M4.d`` markers are Metal4 patches of 0.2 x 0.52 um (0.104 um2)
inside ``u_port2`` and ``u_port3``, about 1.5 um below their north edge, at
(2181.69, 1207.965), (2736.545, 1208.805) and (2732.81, 1208.66). Each is a
patch that the partition's router put on a via stack of a north pin net
(``res1_data[26]`` at partition x 572.35 um, and two nets at x 330.405 and
326.67 um): ``RECT ( -100 45 100 565 )`` on Metal4 with a Via3 and a Via4
on it. The partition's own whole run of the release passes the same rules on
the same shapes, where the patch and the vias' Metal4 enclosures form one
shape of more than the minimum area. We take the markers to come from the
black-box view of the partition in the top's check, as the wells markers come
from that of the SRAMs, but we did not take the checked GDS apart round these
three points to show it. The command does not count them either: all three lie
inside the partitions' outline, and its verdict is a pass. Release 1.0's
layout gave no ``M4.d`` marker.

On the release 1.2 layout
-------------------------

We ran the extra rules once more, outside ``make signoff``, on the routed top
of the release 1.2 run (the clean ``make signoff`` of 1414ba5), from a copy
of the configuration that differs only in ``extra_rules = true`` and
``patience = 6``, on four cores::

    signoff run build/drc_extra12/evreux_csirx.toml -j 4 --only drc --out build/drc_extra12/run1

    PASS  drc          3 of 3 items passed, 6556 s
            note: black boxes, not checked inside: csirx_port (passed in build/signoff/csirx_port/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

It took 109 minutes. The main rules and four of the six extra parts ended
within 23 minutes, and parts 0 and 4 ran on one core each for 97 and 106
minutes. Every part ended.

.. list-table:: Markers by part, release 1.2 layout
   :header-rows: 1

   * - Part
     - Markers
     - Class and cause
   * - front end, back end
     - 0
     -
   * - wells
     - 4,128
     - ``NW.b1`` inside the 16 bank SRAMs, 258 in each, as on releases 1.0
       and 1.1 (section above)
   * - extra rules, parts 0 to 4
     - 0
     -
   * - extra rules, part 5
     - 3
     - ``M3.d`` (2) and ``M4.d`` (1), minimum metal area 0.144 um^2, at
       partition pins of the north edge

The three area markers are top wires that end on a partition pin, cut at
the partition's outline by the black-box view that the check reads. In the
checked GDS they are Metal3 patches of 0.104 and 0.061 um^2 at (1771.725,
1208.66) and (780.335, 1209.075) and a Metal4 patch of 0.136 um^2 at
(967.095, 1208.66), all inside a partition's outline, within 1.2 um of its
north edge. We took the flow's merged GDS of the same run (``6_final.gds``,
partitions included) apart at the same three points with KLayout's region
functions on layers 30/0 and 50/0: there each patch is part of one polygon
of 0.1449 um^2 with the partition's own pin shape, above the minimum. The
command does not count them either, since they lie inside the partitions,
and its verdict is a pass. The kit's antenna deck and the stricter copy of it
were not run again on this layout.

On the release 1.4 layout
-------------------------

We ran the extra rules once on the top of release 1.4, the ECO's layout, from
a copy in the build folder of the ECO's configuration and of the settings
that it includes, which differ only in ``extra_rules = true`` and
``patience = 6``, on four cores::

    signoff run build/drc_extra14/evreux_csirx_eco.toml -j 4 --only drc --out build/drc_extra14/run1

    PASS  drc          3 of 3 items passed, 7733 s
            note: black boxes, not checked inside: csirx_port (passed in build/signoff/csirx_port/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

It took 129 minutes beside the ECO's whole sign-off run and the release build.
The main rules and four of the six extra parts ended within 31 minutes, and
parts 0 and 4 ran on one core each for 115 and 129 minutes. The GDS that it
checked is the main build's ``eco/6_final.gds``, whose shapes equal those of
the release build's on every layer and in every cell (``mask_changes.py``:
``0 of 40 layers differ``); only the files' dates differ.

.. list-table:: Markers by part, release 1.4 layout
   :header-rows: 1

   * - Part
     - Markers
     - Class and cause
   * - front end, back end
     - 0
     -
   * - wells
     - 4,128
     - ``NW.b1`` inside the 16 bank SRAMs, 258 in each, as on every release
   * - extra rules, parts 0 to 4
     - 0
     -
   * - extra rules, part 5
     - 1
     - ``M4.d``, minimum metal area, at a partition pin of the north edge

The one marker is a Metal4 patch of 0.2 x 0.52 um at (1970.3, 1208.805)
inside ``u_port2``'s outline, 1 um below its north edge, where the top's net
``_00238_`` ends on the partition's pin. It is the class of release 1.2's
three markers, and not one of the ECO's eight nets, which all lie north of
y = 1234 um. In the flow's merged GDS the patch is part of one Metal4 polygon
of 0.1449 um^2 with the partition's pin shape, above the 0.144 um^2 minimum.
The command does not count it, and its verdict is a pass. The kit's antenna
deck and its stricter copy were not run on this layout.
