RTL freeze
==========

The RTL is frozen at commit e791c3c. The last two RTL changes before it came
from the whole sign-off runs: the twiddle ROM holds only the quarter of its
table that the multipliers read (8125776, from the coverage report), and a
comment in the top names the new place of the top's scan registers (e791c3c).

The RTL meets the bars that the freeze waits for, in the whole sign-off runs of
``signoff_first_pass.rst``:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - coverage, lines
     - 98.2% (955 of 973)
     - 98.6% (1,386 of 1,406)
   * - coverage, branches
     - 95.8% (409 of 427)
     - 96.4% (569 of 590)
   * - mutants, all and control (bars 26 of 30 and 14 of 20)
     - 26 of 30, 16 of 20
     - 29 of 30, 19 of 20
   * - testbench runs, RTL and netlists
     - 12 of 12
     - 12 of 12

From this commit on, an RTL change needs a reason from a report, a review or a
failing test, written in its commit message.
