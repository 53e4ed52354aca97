Placement legality at the top
=============================

Sign-off's ``placement`` check has three items, and at the top its ``legal``
item gives no verdict. It runs OpenROAD's ``check_placement -verbose`` on the
routed top, and that stops with an index error. We ran it again with
sign-off 1.6d on the routed top of commit c4cfea6, the layout of the last
whole sign-off run::

    signoff run signoff/evreux_csirx.toml -j 2 --only placement --out build/signoff_top_place

    OPEN  placement    2 of 3 items passed, 13 s
            error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 445) >= this->size() (which is 105)

Version 1.5 had stopped at ``117 >= 102`` on an earlier top. The same error
comes from ``check_placement -verbose`` in OpenROAD alone, read from the
routed DEF with the kit's LEF, the SRAM LEF and the partition's abstract,
without sign-off's script, so the fault is in the command and not in its
set-up.

The rows
--------

The top has 101 rows. Two run under the partitions for the PHY port buffers
(``ROW_0`` and ``ROW_1``), and the strip's rows start at ``ROW_316`` and stop
under each SRAM pair and its keep-out, resuming 71 rows higher. A layout may
break the check's assumptions if a row lies off the row pitch or site grid, or
if the rows above a gap flip the orientation pattern of those below it. The
floorplan check (``flow/scripts/check_floorplan.tcl``, section ROWS, run by
``make floorplan-check`` in CI on both placed levels) now holds every row to
the core's 3.78 um pitch from the core's lower edge, to the 0.48 um site grid
from its left edge, to one site and step, and to one orientation for each
parity of the pitch index. On commit a5f3b44 it reads::

    ok   207 rows on the 3.78 um pitch and 0.48 um site grid, orientation by pitch parity   (partition)
    ok   101 rows on the 3.78 um pitch and 0.48 um site grid, orientation by pitch parity   (top)

Rows of even index are ``N`` (R0) and rows of odd index ``FS`` (MX) at both
levels, below and above every gap. We saw the check fail on two copies of the
top's placed DEF, one with ``ROW_433`` moved up by 0.1 um and one with it
flipped to ``N``::

    FAIL 1 rows off the row pitch or site grid, first ROW_433
    FAIL rows of pitch parity 1 have more than one orientation

Result
------

The rows are on the grid and keep the pattern, so the floorplan stays as it
is, and the item stays pending as a fault of the command. The router's own
``check_placement`` passes the routed top in the routed-layout check
(``make flow-checks-top``) and stands in for the item. A copy of the top with
the gaps filled by rows gets a verdict from sign-off's check
(``runs/signoff_first_pass.rst``), but such rows would lie under the SRAMs,
and the floorplan is not changed only to give the check a verdict.
