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

Whole rows across the strip
---------------------------

We tried once to let the strip's rows run whole under the SRAM pairs, as many
flows do under hard macros, so that sign-off's check would meet no row that
stops and resumes. The change was kept out of the flow.

The power grid was built on the cut rows as before, so its Metal1 rails stop
at every SRAM keep-out, and a hook after the grid (``POST_PDN_TCL``) then made
the strip's 140 missing rows (``ROW_360`` to ``ROW_429`` and ``ROW_452`` to
``ROW_521``) whole across the core and put a placement blockage over each
band that the cut had removed. The top has no tap cells, and its tapcell step
only runs ``cut_rows`` before the grid, so it was left alone. The floorplan
DEF of this build differs from the release floorplan only in the 140 rows and
the two blockages, and its special nets are the same. We then built the top
from the floorplan on the release partition views::

    make -f tools/tools.mk -f flow/flow.mk final-top
    signoff run signoff/evreux_csirx.toml --only placement -j 4 -D layout=build/rows_attempt/whole_cts --out build/so_rows_place

Global routing stopped on congestion, so no routed layout exists, and the
placement check read the layout after the clock tree (``4_cts.def`` under the
name that the configuration reads). It stopped in the same way.

The copies
----------

We also ran the check on the release layout and on copies of its routed DEF
to which only rows were added, each with its own ``--out`` folder
(``build/so_rows_release_place``, ``build/so_rows_filled_place``,
``build/so_rows_filled_partition_band_place`` and
``build/so_rows_filled_all_place``). The copy with the two SRAM bands filled
has the rows of the whole-row build.

.. list-table:: ``placement:legal`` under sign-off 1.6d
   :header-rows: 1

   * - Layout
     - Rows
     - Verdict
   * - release, routed
     - 101
     - stops, ``328 >= 105`` (``445 >= 105`` on the layout of c4cfea6)
   * - release, SRAM bands filled
     - 241
     - stops, ``328 >= 243``
   * - release, band under the partitions filled
     - 415
     - stops, ``434 >= 418``
   * - release, every gap filled
     - 555
     - passes, 3 of 3 items
   * - whole-row build, after the clock tree
     - 241
     - stops, ``317 >= 243``

The check gives its verdict only when every one of the core's 555 row levels
has a row, from the core's lower edge up. The 314 levels under the
partitions, where only the two rows of PHY port buffers stand, stop it as well
as the SRAM bands do, so whole rows across the strip alone cannot help. The
earlier note that a copy with the gaps filled gets a verdict holds for the
copy with every gap filled. That copy also shows that the release placement
has no illegal cell in the check's own terms, but its rows lie under the
partitions and SRAMs, so it is no verdict on the layout itself.

What the change cost
--------------------

The placement took another course with the same settings. The repair after
global placement no longer buffered the tie cells that hold too many pins,
most likely because the SRAMs now stand on rows and count as used room
(the detailed placer reads 67.9% instead of 37.4%)::

    release:    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1159, moved 0, removed 0 buffers behind them.
    whole rows: [WARNING RSZ-9917] 1159 pins go on sharing tie cells: their rows are full, or -max_utilization is reached.

    whole rows: [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Release flow against whole rows (top, release partition views)
   :header-rows: 1

   * - Figure
     - release
     - whole rows
   * - rows, placement blockages
     - 101, 0
     - 241, 2
   * - row area and utilization as the detailed placer reads them
     - 1,219,741 um2, 37.4%
     - 2,910,472 um2, 67.9%
   * - legalized wire length after placement (um)
     - 3,328,998
     - 3,774,080
   * - placed route estimate, overflow (tracks)
     - 555
     - 40,593
   * - after the clock tree, core_clk setup and hold (slow), cell area
     - +0.329 ns, +0.203 ns, 512,980 um2
     - +0.286 ns, +0.207 ns, 512,508 um2
   * - global route, last overflow (tracks, gcell edges short)
     - 201, 5, passes
     - 34,475, 29,702, stops (GRT-0116)

We did not isolate how much of the congestion comes from the shared tie nets
and how much from the placer's own change of course, since the first global
placement already differs. The project's own reports would also read the new
rows as room. The place-stage report gave a utilization of 0.156 against
0.371, and the floorplan check fails any row that lies in a keep-out (read in
the script, not run on this layout), so the change would have needed those
scripts changed as well.

Not run
-------

The check stopped as before, so we ran nothing further on the whole-row
layout. Detailed routing, the final stage, the equivalence of the routed
netlist, the scan shift, sign-off's slack, electrical, clocks, DRC and LVS,
and the flow's final reports were not run on it.

Decision
--------

The rows stay cut under the SRAMs, the flow is unchanged, and the build
folder holds the release layout again. ``evreux_csirx:placement:legal``
stays pending as a fault of the command. Its reason names only the SRAM gaps,
while the gap under the partitions stops the check as well.
