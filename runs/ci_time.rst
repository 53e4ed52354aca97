CI time
=======

CI ran its 25 steps one after another. The last landing took 2,174 s, and a
trial of the same commit here took 2,238 s. Both function runs of the sign-off
command, which hold the mutants, took 56% of that, and the layout of both
levels 32%. No step needs another lane's output, so we split the steps into
three lanes that run side by side, each lane one step after another:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Threads
   * - ``function-top``
     - the top's sign-off run of lock, design, bench, mutants and coverage
     - 6
   * - ``function-port``
     - the partition's run of the same checks, then the simulator testbench,
       lint, the model's tests, the unit tests and the project's scripts
     - 5, then 2
   * - ``layout``
     - synthesis and equivalence, both levels through detailed routing and
       their final stage, the early sign-off runs, the floorplan check, the
       scan shift, the routed-layout checks, the routed netlists'
       equivalence and the TopMetal2 spacing
     - 4

The lanes take at most 15 threads together. The early sign-off runs went from
six to four threads, since each has three checks that take time, so the layout
lane never takes more than its four. Every step and check of the old CI is
still run, on the same inputs, and ``make ci`` counts 25 steps as before. It
fails when a lane reports fewer steps than it holds. Each lane writes its
steps' output into ``build/ci/lanes/LANE.log``, which is printed once all
lanes have ended, and prints one line for each step as that step ends.

Runs
----

Both trials ran in clean clones outside the work folder, with empty build
folders and an empty ``HOME``, so the lock check reported not applicable. The
machine was shared with other layout runs, at a load average of 8 to 17.

- Before: ``bash .ci/run`` on a clone of 0e699b7, the old CI at its own
  widths (at most six threads).
- After: ``make ci CI_LANES="function-port layout" FUNCTION_PORT_CORES=2``
  on a clone of 6f1f3d7. To keep the trial within six threads on the shared
  machine, the top's lane was left out and the partition's function run had
  two threads beside the layout lane's four. It passed its 24 steps. The
  partition's function run was then timed once more at its five threads,
  with ``make function-port`` alone in the same clone. The variables given
  on the command line joined every stage stamp (``runs/stage_stamps.rst``),
  which changes nothing in an empty build folder.

.. list-table:: Step times (s)
   :header-rows: 1

   * - Step
     - Before
     - After
     - After, lane
   * - tools-check
     - 2
     - 1
     - before the lanes
   * - function-port
     - 519 (6 threads)
     - 1,602 (2 threads), 560 (5 threads, alone)
     - function-port
   * - function-top
     - 729 (6 threads)
     - not run
     - function-top
   * - bench
     - 20
     - 22
     - function-port
   * - lint
     - 2
     - 1
     - function-port
   * - model-tests
     - 7
     - 7
     - function-port
   * - unit-tests
     - 21
     - 20
     - function-port
   * - project-tests
     - 37
     - 39
     - function-port
   * - synth-port, equiv-port, place-port
     - 5, 7, 22
     - 5, 7, 23
     - layout
   * - route-port
     - 114
     - 103
     - layout
   * - synth-top, equiv-top, place-top
     - 3, 2, 33
     - 2, 3, 39
     - layout
   * - route-top
     - 533
     - 536
     - layout
   * - early-port, early-top
     - 25, 56 (6 threads)
     - 25, 53 (4 threads)
     - layout
   * - floorplan-check, scan-shift
     - 11, 50
     - 8, 44
     - layout
   * - flow-checks-port, flow-checks-top
     - 10, 11
     - 6, 9
     - layout
   * - equiv-final-port, equiv-final-top, tm2-spacing
     - 10, 4, 5
     - 8, 3, 4
     - layout
   * - whole run
     - 2,238
     - 1,712 (two lanes, 24 steps)
     -

The layout lane took 879 s beside the partition's function lane, against 901 s
for the same steps in sequence before. Its longest step is the top's layout
from the clock tree to the final stage (536 s).

With all three lanes, the slowest lane sets the time:

.. list-table:: Lane times (s)
   :header-rows: 1

   * - Lane
     - Time
     - Source
   * - ``layout``
     - 879
     - measured in the after trial
   * - ``function-top``
     - 729
     - measured in the before trial, at the same six threads
   * - ``function-port``
     - 649
     - the function run at five threads on its own (560 s) and the
       following steps' 89 s in the after trial

CI should therefore take about 15 minutes, down from 36 to 37.

Not run
-------

- The three lanes were not run together at their full 15 threads, and so the
  whole CI time above is an estimate from the lanes' own times. The landing's
  CI run will give the measured figure.
- At two threads the partition's bench check took 1,310 s against 255 s at
  six, far more than the threads explain, with other runs on the machine.
  Single step times here can therefore be off by a large share.

Release 1.3
-----------

We ran ``.ci/run`` once on a clean clone of commit 8cd8ab5 (the release 1.3
record, the same sources as the release commit f84411d with its records),
with an empty build folder and an empty ``HOME``, and nothing else running
on the machine::

    26 passed, 0 failed
    === lanes ended after 944 s
    real 15m46.496s

.. list-table:: Lane times of that run (s, sums of the steps' own times)
   :header-rows: 1

   * - Lane
     - Time
     - Steps that grew
   * - ``function-top``
     - 942
     - the RTL proofs (177 s) after the top's function run (765 s)
   * - ``function-port``
     - 865
     - the elastic buffer test in the project tests (70 s in all)
   * - ``layout``
     - 736
     - the scan shift with each partition clock gate's test enable tied
       low (169 s in all)

Release 1.4
-----------

Release 1.4 adds three steps: the ECO's patched copies before the lanes
(``eco-sources``), the ECO stage in the layout lane (``eco-top``), and the
lock, design and bench checks of the ECO's configuration on the patched RTL
and testbench in the partition's function lane (``function-eco``, five
threads). The equivalence step of the top (``equiv-final-top``) now proves
the ECO's routed netlist against the patched RTL, and the RTL proofs hold the
proof of the release 1.4 change. We ran ``.ci/run`` once on a clean clone of
commit 2d62bfb (the release 1.4 record, the same sources as the release
commit 1f74fa7), with an empty build folder and an empty ``HOME``, and nothing
else running on the machine::

    29 passed, 0 failed
    === lanes ended after 1393 s
    real 23m16.893s

.. list-table:: Lane times of that run (s, sums of the steps' own times)
   :header-rows: 1

   * - Lane
     - Time
     - Steps that grew
   * - ``function-port``
     - 1,391
     - the ECO's function run (395 s) after the partition's (849 s)
   * - ``function-top``
     - 1,174
     - the RTL proofs (289 s, with the ECO's proof and its two controls)
       after the top's function run (885 s)
   * - ``layout``
     - 897
     - the ECO stage (48 s)

CI stays within the 30-minute aim, 7 min 30 s longer than release 1.3's run.
The partition's function lane now sets the time. The ECO's function run
could go to the layout lane, which ends 8 minutes earlier, but there it would
take five threads beside the layout's four, over the 15 cores.

Release 1.5
-----------

A clean ``.ci/run`` of commit 9ac5a9c, in a clone of its own with an empty
build folder and an empty ``HOME``, passed every step::

    27 passed, 0 failed
    === lanes ended after 1013 s
    exit 0 after 1016 s

It ran beside the release run of ``make signoff`` (``release_1_5.rst``),
which took six threads for sign-off in that time, so the figure is an upper
bound of a run alone.

.. list-table:: Lane times of that run (s, sums of the steps' own times)
   :header-rows: 1

   * - Lane
     - Time
     - Steps
   * - ``function-port``
     - 1,012
     - the partition's function run (838 s), then the simulator bench, lint,
       the model's and unit tests and the project's scripts (131 s, with the
       three new tests)
   * - ``function-top``
     - 971
     - the top's function run (862 s), then the RTL proofs (109 s, without
       the ECO's proof and controls)
   * - ``layout``
     - 742
     - both levels through detailed routing (route-port 164 s, route-top
       203 s) and the checks that read them

CI took 17 min, within the 30-minute aim and 6 min less than release 1.4's
run, which had the ECO stage and the ECO's function run.

Release 1.6
-----------

CI on commit f525686, a clean clone with an empty build folder and an empty
``HOME``::

    27 passed, 0 failed

It took 19 min 31 s, beside the release run of ``make signoff``
(``release_1_6.rst``), so the figure is again an upper bound of a run alone.
The partition's function run took 882 s and the top's 1,015 s, with the
two new bench patches in every run, and the project's scripts 238 s, with
the lane-break test's new runs (about 140 s of its own). Both levels went
through detailed routing in 167 s and 181 s.

Release 1.7
-----------

CI on commit c04ba86, a clean clone with an empty build folder and an empty
``HOME``, alone on the machine::

    27 passed, 0 failed

It took 29 min 50 s. The partition's lane, its function run (1,151 s) and
then the simulator testbench, lint, the model's and unit tests and the
project's scripts (561 s), set the time: the lane-break test's new runs add
about 60 s of simulation, and the sign-off bench's slow lanes run with
``tests/bench/valid_hold.patch`` runs its traffic twice. The top's function
run took 1,296 s. Both levels went through detailed routing in 229 s and
195 s.
