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
