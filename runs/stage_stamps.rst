Stage stamps that cover the recipes
===================================

Each layout stage depends on a stamp that holds a hash of its inputs, so that
a build folder kept from an earlier checkout is reused only where the inputs'
content is unchanged. Up to commit 68f1a74 the stamps hashed the stage's
configuration section and a hand-written list of scripts, but not the stage's
rule in ``flow/flow.mk``. A changed recipe therefore reused an old database,
and the lists had gaps: the partition's floorplan stamp left out ``rows.tcl``,
which ``port_floorplan.tcl`` sources, and no stamp held the report scripts
that the rules run.

Fix
---

``flow/scripts/stage_inputs.py`` prints what one stage runs, and its stamp
hashes that text (commits 58ba5bb and the one that records this run):

- the stage's rule in ``flow/flow.mk``
- the definition in ``flow/flow.mk`` or ``tools/tools.mk`` of every variable
  and function that the rule uses, followed through their own uses (the
  flow's command line, the router's path and its fixed options among them)
- the stage's configuration section
- every flow script named in any of these, followed through the scripts they
  source

The floorplan stamps also take the whole configuration, since the
floorplan's own setup repair reads settings of every section, but only the
scripts of the sections before placement. The data inputs stay as before: the
netlist and constraints, the partition's views at the top, the shift
constraints at the top's tree and route stages, and the partition's GDS at the
top's final stage. The hashed text is kept beside each stamp
(``build/<level>/pnr/stamps/<stage>.sha.inputs``), so that a changed stamp can
be diffed. A stage whose text cannot be built (a rule or section not found, or
the script missing) stops the build.

Runs
----

All in ``build/`` of the main checkout, at commit dd30807 with the changes
above, on four threads.

.. list-table::
   :header-rows: 1

   * - Change
     - Stamps changed
     - Stages redone
   * - first build with the new stamps (``make route-top``, then
       ``final-port final-top``)
     - every stamp of both levels
     - both levels from the floorplan, 6 min 57 s and 3 min 15 s
   * - the partition's tree rule names another report log
     - ``cts.sha``
     - partition tree stage and later
   * - a comment added to ``slow_rc.tcl``, which the placement, tree and
       floorplan repair hooks source
     - ``floorplan.sha``, ``place.sha``, ``cts.sha``
     - partition from the floorplan
   * - the comment removed again
     - the same three
     - partition from the floorplan
   * - a comment added to ``cts_repair.tcl``, after the floorplan stamp took
       only the scripts before placement
     - ``cts.sha``
     - partition tree stage and later
   * - no change
     - none
     - none

Both rebuilds from the floorplan gave routed and final DEFs of both levels
byte for byte equal to those of the sign-off runs of c4cfea6, so the flow
repeats exactly with its threads pinned. The top's final stamp changes
whenever the partition's GDS is written again, because the GDS header holds
its write time. That redoes only the top's merge and final report.
