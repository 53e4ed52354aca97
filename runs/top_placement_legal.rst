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

Decision on whole rows
----------------------

The rows stay cut under the SRAMs, the flow is unchanged, and the build
folder holds the release layout again. ``evreux_csirx:placement:legal``
stays pending as a fault of the command. Its reason names only the SRAM gaps,
while the gap under the partitions stops the check as well.

Second attempt, short rows at the east edge
-------------------------------------------

The copies left one question open, whether a row at each level is enough
wherever it stands. We added 1,374 short rows to a copy of the routed
release DEF, in the three channels between the partitions (levels 2 to 319,
32 sites between the partition keep-outs) and in the gaps between the SRAM
columns (levels 364 to 433 and 456 to 525), and sign-off's check passed it::

    signoff run signoff/evreux_csirx.toml --only placement -j 4 -D layout=build/rowtest/short --out build/so_rows_copy_place

    PASS  placement    3 of 3 items passed, 13 s

The flow could not use the gaps between the SRAM columns. At mid-band they
carry 24 to 29 vertical wires each on Metal2 and on Metal4 in the release
layout, nearly every track, and rails there would take a via stack from the
TopMetal1 pair at every rail. We put the rows at the core's east edge
instead, where one column reaches every empty level.

The flow of commit 8eca97d did the following:

- The floorplan script gave each row level without a row a short row at the
  core's east edge, from the first site east of the easternmost macro edge
  (the end SRAMs at 3186.88 um, which lie east of u_port3's keep-out at
  3185.24 um) to the core's edge. That gave 458 rows of 21 sites (10.08 um)
  from x = 3187.20 um, at levels 2 to 319 beside u_port3 and at levels 364
  to 433 and 456 to 525 beside the end SRAMs of the two bands. Each row takes
  the orientation of its level's parity.
- One hard placement blockage covered the column over the core's whole
  height, because the column lies in the end SRAMs' side keep-outs and under
  the Metal2 pair below. The top places no tap cells, so the tap rule for
  short rows beside macros does not arise.
- No TopMetal1 strap reaches the column, so the grid script added a Metal2
  pair (1 um straps 2 um apart, in the middle of the column, over the core's
  height) and a Metal1 to Metal2 connection. Each of the 560 rail lines meets
  its own strap in one two-cut via, and the short rails join the grid through
  the whole rows above and below each gap.
- The floorplan check let a row enter a keep-out only wholly under a
  placement blockage, and asked every row level of the top to hold a row
  (commit 0e1ab58).

The fill step left the blocked column empty (190,128 fill cells against
190,976). The floorplan check passed the placed top, and failed on two
copies of it, one without the blockage and one without ``ROW_400_east``::

    ok   559 rows on the 3.78 um pitch and 0.48 um site grid, orientation by pitch parity
    ok   every one of the 559 row levels holds a row

    FAIL row ROW_364_east lies within the keep-out of u_bank_set6.u_ram0.u_sram   (142 such rows)
    FAIL 1 of 559 row levels hold no row, the first at level 400

Sign-off's check gave its verdict on the placed top (``3_place.def`` copied
as ``build/rows_place/6_final.def`` and read with ``-D
layout=build/rows_place --out build/so_rows_place``) and on the routed top,
and both passed::

    PASS  placement    3 of 3 items passed, 26 s
            note: nothing fails under the pending row evreux_csirx:placement:legal in signoff 1.6d: remove the row if its fault is mended

Unlike the whole rows, the short rows left the tie-cell repair alone. The
detailed placer now reads the whole core as row area and the macros as fixed
cells in it (84.5% against 37.6%), but repair after global placement still
buffered the tie cells::

    release:     [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1204, moved 0, removed 0 buffers behind them.
    short rows:  [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1145, moved 0, removed 0 buffers behind them.

Results of the second attempt
-----------------------------

Both layouts were built on the same partition views, the release one from
the release inputs and the second from the flow of
8eca97d (``make place-top``, then ``make route-top``). Sign-off ran the
layout and deck checks (``--only
placement,macros,grid,routing,antenna,power,ir,drc,lvs``, in
``build/so_rows_layout``) and then the timing checks with power, IR, LVS and
equivalence again (``--only power,ir,lvs,slack,clocks,electrical,equiv``, in
``build/so_rows_timing``). The release figures are those of the whole
sign-off run of the release layout.

.. list-table:: Release layout against short rows at the east edge (top)
   :header-rows: 1

   * - Figure
     - release
     - short rows
   * - rows, placement blockages
     - 101, 0
     - 559, 1
   * - placed route estimate, last overflow (tracks)
     - 1,561
     - 1,072
   * - global route, tracks over capacity (gcell edges)
     - 611 (433), passes
     - 342 (276), passes
   * - detailed route, violations, time (CPU)
     - 0, 3 min 36 s (673 s)
     - 0, 5 min 27 s (791 s)
   * - cells, cell area (um2)
     - 26,531, 550,772
     - 26,575, 549,007
   * - sign-off placement
     - no verdict
     - passes, 3 of 3
   * - sign-off grid, routing, antenna, macros, DRC, LVS
     - pass
     - pass
   * - power, IR drop VDD / VSS
     - 186.1 mW, 0.377% / 0.202%
     - 185.6 mW, 0.273% / 0.165%
   * - setup, func slow (sign-off)
     - +0.061 ns (recovery)
     - +0.191 ns (setup), recovery +0.475 ns
   * - hold, func slow / fast, shift fast (sign-off)
     - +0.271 / +0.069, +0.061 ns
     - +0.255 / +0.064, +0.044 ns
   * - skew at port registers (sign-off, at most 0.5 ns)
     - 0.298 ns
     - 0.430 ns
   * - flat timing, core_clk setup / hold, recovery
     - +0.007 / +0.054, +0.002 ns
     - +0.007 / +0.054, +0.378 ns
   * - core_clk insertion and block-wide skew, slow (at most 0.7 ns)
     - 3.379 to 4.006 ns, 0.627 ns
     - 3.205 to 3.921 ns, 0.716 ns, fails
   * - scan shift, routed netlist against RTL
     - pass, equivalent
     - pass, equivalent

The utilization of the routed top reads 0.444 against 0.452, because the
row area now holds the 17,451 um2 of the blocked column. The detailed route
took a fifth more CPU time and ended clean.

What stopped it
---------------

The layout reports (``make layout-reports``) fail on the block-wide core_clk
skew, a target of the specification::

    core_clk             block       19324     40     3.205     3.921   0.716  ok FAIL
    FAIL core_clk skew 0.716 ns over 0.7

The earliest sink is the core reset synchronizer
(``u_core_reset_sync.stage_q[0]``). The tree repair gives it a leaf of its
own and moves that leaf up the branch a level at a time until the
synchronizer leads by 0.3 ns. On the new tree the first level that led by
0.3 ns led by 0.50 ns, where the release tree's led by 0.38 ns::

    release:     top_cts_repair: core reset synchronizer on its own leaf from clknet_15_5_0__01521_, clock at 3.389 ns (was 3.766)
    short rows:  top_cts_repair: core reset synchronizer on its own leaf from clknet_13_3_0__01521_, clock at 3.331 ns (was 3.832)

The rows do not cause this directly. The column takes 10.08 um off the east
end of every strip row, the placement takes another course, and the tree
and its branch levels come out different. The same step gives the
recovery path its margin (+0.475 ns here against +0.061 ns), so the leaf
would have to stop at the level nearest to the 0.3 ns lead, which is a
change to the tree repair and not to the rows.

Second attempt, not run
-----------------------

- The whole sign-off run. Of sign-off's checks, the function, logic, SDC,
  corner, parasitic and project checks were not run on this layout.
- The kit's extra DRC rules, which the configuration leaves out at the top.
- The hand-off views, the pictures and ``make ci``.

The first layout run ended LVS in an error on one item only,
``inside/csirx_port``, because the build folder held no whole run of the
partition. With the
partition's report of its release run, whose GDS is the one these views come
from (SHA-256 b2cadcd), the second run passed LVS, 11 of 11 items. The power
of the first run (27.2 mW) left the partitions out for the same reason, and
the second run's 185.6 mW counts them.

Decision on short rows
----------------------

The change was first taken back out, since the core_clk skew target was
missed (commit e7b0f3a). The miss came from the core reset synchronizer's
early leaf, not from the rows, and release 1.2 drops that leaf, since the
core reset now reaches its loads through a planned tree
(``runs/core_reset_tree.rst``). The rows and the floorplan check's row rules
are therefore back in the flow. On the release 1.2 layout of main, sign-off's
check gives its verdict and passes::

    PASS  placement    3 of 3 items passed, 15 s

with the block's core_clk skew at 0.548 ns (``make clock-targets``), and the
``tool:`` row is gone from ``signoff/pending``. The release run confirms it
(``runs/release_1_2.rst``).
