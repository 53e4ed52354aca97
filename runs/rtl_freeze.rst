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

Release 1.3
-----------

The RTL is frozen again at commit 4bee056, with the power recovery of
release 1.3: f69afe7, then f6717c1, which gives each bank an array of its own
so that sign-off's RTL front end reads no memory there, and 926bc7d and
4bee056, which hold the core-register gates open from the reset to the first
edge after it by a register of their own, since the random-start reset runs
found FRAME_STATUS left at its start value behind a closed gate. Sign-off's
power report of the release 1.2 run gave its reasons (``power_1_3.rst``):
the FFT's delay lines moved every stored word at every step (8.2 of a
partition's 38.0 mW), and the core registers (4.96 mW of the top's 27.2)
ran on the free clock although their contents change only on a write or an
event.

- ``csirx_delay_line`` keeps its words in banks that shift in turn behind
  gates of their own, with a binary turn counter and an output
  multiplexer (4, 4, 2 and 2 banks in stages 3 to 6). It gains a reset
  input for the counter.
- ``csirx_core_regs``, ``csirx_port_status`` and ``csirx_event_counter``
  clock 608 of the 783 core-register flops through 45 gates, each opened
  by the conditions under which its group's next-state logic can change.
  They gain a ``scan_mode`` input.

Both keep their released behaviour at their ports: the lines once ``D``
steps have passed since the start or the last reset, and the core registers
at every cycle from reset, by the miters of ``make rtl-proofs``. The block
testbench passes unchanged on the RTL (12 of 12 runs of ``make bench``), and
in the whole sign-off run of the partition its bench, coverage and mutant
checks pass on the new RTL and netlists.

Release 1.5
-----------

The RTL is frozen again at commit 73ba55f, after four faults that a fault
report showed with their cases, each with a test of the project that fails on
the RTL before its mend (``release_1_5.rst``):

- f83ab8a takes the release 1.4 interrupt rule (IRQ_STATUS bits [7:4] from
  ERROR_FLAGS bits [11:1]) into ``csirx_port_status``, since both levels are
  laid out again.
- fbe890b: the AXI slave's readies change only at ``axi_clk`` edges under a
  core reset, sampled by one register, and the write command registers load
  only under the held-channel flags, which the AXI reset clears at an edge.
- 08cc641: the packet layer's class decodes take the readable term, and the
  deskew merge's lone start ends its window after four measured byte times
  and a margin; each elastic buffer gains an arrival output.
- 73ba55f: the lone start's own arrival is judged at the head register a
  cycle later, so that the buffer storage feeds only that register.

The design review of the three repairs is in ``doc/design_review.rst``
(release 1.5).

Release 1.6
-----------

The RTL is frozen again at commit e5c0137, after the lane break fault that
release 1.5 had mended in part, with tests of the project that fail on the
RTL before each step (``release_1_6.rst``). Only the deskew merge changes:

- 004bf19: each lane's spacing is measured at all times, and the start
  marks' window runs from the first waiting start's load in a counter of its
  own, also while the merge is still in a packet.
- e5c0137: the spacing is the least of the lane's arrivals since it last
  stayed idle for 48 cycles, and a waiting start's window only shrinks.

The design review of the repairs is in ``doc/design_review.rst`` (release
1.6). The delay lines and the core registers do not change, and ``make
rtl-proofs`` still compares them with release 1.2 at their ports.

Release 1.7
-----------

The RTL is frozen again at commit 04da2fb, after the fault in which a packet
whose lanes held ``rx_valid`` low for about 60 core cycles before their fall
was aborted, with tests of the project that fail on the release 1.6 RTL
(``release_1_7.rst``). Only the deskew merge changes: the last word waits
for the lanes that owe a byte of it, after it every lane runs on to its end
mark on its own, and a lone start outside the burst is dropped at its
window's end there too.

The design review of the change is in ``doc/design_review.rst`` (release
1.7). The delay lines and the core registers do not change, and ``make
rtl-proofs`` still compares them with release 1.2 at their ports.
