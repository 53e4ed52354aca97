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

Variables on the command line
-----------------------------

A variable given on make's command line reaches every flow call through
``MAKEFLAGS`` and the environment, and overrides the configuration's value.
The stamps hashed the definitions in the makefiles, not the values in force,
so ``make route-port PORT_CTS_TOOL_ARGS=...`` built a stage that a later plain
``make`` took as current. In a build of the parent commit (0e699b7), that
override changed no stamp and redid nothing::

    make route-port "PORT_CTS_TOOL_ARGS=-max_skew 0.12"
    make --no-print-directory -f tools/tools.mk -f flow/flow.mk place-port PORT_NETLIST=... PORT_SDC=...
    make --no-print-directory -f tools/tools.mk -f flow/flow.mk cts-port grt-port route-port final-port views-port PORT_NETLIST=... PORT_SDC=...

We chose to take the overrides into the stamps rather than refuse them, since
a trial on the command line stays possible and the stamps still tell what
built each stage. ``flow/command_line.mk`` lists every variable whose origin
is the command line and prints one line for each (``command line:
NAME=VALUE``). Every layout stamp ends with those lines, and the synthesis
stamps hash them with their input files. The netlists and constraints that
the Makefile passes down to the layout (``PORT_NETLIST``, ``PORT_SDC``,
``TOP_NETLIST``, ``TOP_SDC``) are left out, because the stamps hash their
content. No stamp can tell which stages read a variable, so any override
redoes synthesis and every stage of the level. Without overrides the stamps
hash the same text as before, so existing builds stay current.

The partition was built from an empty build folder of this branch, on four
threads, and then built again with and without the override. The override
drops ``-no_gate_clones``, so the tree builder copies the core clock mux
again.

.. list-table::
   :header-rows: 1

   * - Command
     - Stamps changed
     - Redone
     - Time
   * - ``make route-port``, empty build folder
     - all written
     - synthesis and every stage
     - 2 min 20 s
   * - ``make route-port``
     - none
     - nothing
     - 4 s
   * - ``make route-port "PORT_CTS_TOOL_ARGS=-max_skew 0.12"``
     - all eight of the partition, and synthesis
     - synthesis and every stage
     - 3 min 8 s
   * - ``make route-port``
     - all eight, and synthesis
     - synthesis and every stage
     - 2 min 0 s
   * - ``make route-port``
     - none
     - nothing
     - 3 s

The override's tree stage logged another tree (``4_cts_report.log``)::

    plain:    clock core_clk sinks 3594 insertion_min 1.791 insertion_max 2.088 skew 0.297
    override: clock core_clk sinks 3594 insertion_min 1.902 insertion_max 2.529 skew 0.627

Its clock tree stamp ends with ``command line: PORT_CTS_TOOL_ARGS=-max_skew
0.12``. The plain build after it gave ``4_cts.def``, ``5_route.def`` and
``6_final.def`` byte for byte those of the first plain build, and the same
netlist. Given to ``flow/flow.mk`` directly, an override of ``PORT_NETLIST``
to its own value left the tree stage's stamp as it was.

Variables set in the environment alone are still not hashed. The
configuration assigns its variables, which win over the environment, but a
flow variable that the configuration leaves out takes an environment value
unseen.
