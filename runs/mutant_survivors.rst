Surviving mutants
=================

The mutant check of the release runs (Release 1.0) passed at both
levels but left eight survivors in the partition and two in the top. The RTL
is frozen, so we answered each survivor from the specification. Either the
testbench now checks the behaviour at the ports that the mutant breaks, or the
mutant cannot change that behaviour, for the reason given below. The RTL did
not change, so the final runs drew the same mutants.

Survivors and their tests
-------------------------

Run names are the ``+test=`` arguments. "Interface" is the Evreux-CSIRX
interface specification and "plan" the Evreux-CSIRX design plan.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 12 43

   * - Mutant
     - Level
     - Change
     - Now
     - Test, and what it checks
   * - 97
     - partition
     - ``csirx_deskew_merge.sv:270``, the condition of the ``owed_q``
       update inverted, so the owed lanes run one word ahead and the last
       word is not checked
     - caught
     - ``errors``, in the broken frame of every port: a chirp whose lane 0
       withholds its last byte while lane 1 carries its own. The owed lanes
       end out of order, so the packet is aborted with one deskew error and
       no CRC error (interface, PHY interface and Long packets). The mutant
       gave a CRC error instead.
   * - 30
     - partition
     - ``csirx_packet.sv:266``, ``forward_candidate`` stuck at 0 in
       ``data_advance``, so the packet layer passes words that the unpacker
       has not taken
     - caught
     - ``dsp``, 900 Mb/s part at one datapath: a channel 1 chirp whose lanes
       start one byte clock after the channel 0 chirp before it. Its header
       waits for the unpacker and its words then queue in front of it, and
       every bin must be correct (interface, Long packets, and plan, Data
       flow).
   * - 96
     - partition
     - ``csirx_deskew_merge.sv:104``, ``member_start`` stuck at 0, so a new
       start mark on a lane still in the packet does not abort it
     - caught
     - ``lanes``, last part: three short packets per port whose trail on one
       lane runs at a 4 ns byte clock once the other lanes have ended. The
       trail overflows the buffer and can lose the end mark, and the lane
       then shows the next burst's start while still in the finished packet.
       Only that lane's overflow flag may be set, and the chirp pair after
       each packet must be received (interface, PHY interface).
   * - 90
     - top
     - ``csirx_deskew_merge.sv:194`` in ``u_port2``, ``lone_start`` stuck at
       0 in ``drop_start``, so a lone start counts no deskew error
     - caught
     - ``lanes``, ports 2 and 3: a burst in which one lane alone has its sync
       byte, after a burst received on all four lanes. It counts one deskew
       error and takes no position (interface, PHY interface).
   * - 9
     - partition
     - ``csirx_sync_cell.sv:14``, bit 0 of the first stage of lane 0's read
       pointer synchronizer stuck at 1
     - survives
     - See below. The write side takes the read pointer as one entry ahead or
       behind in half of its positions, which moves only the moment at which
       a full buffer drops a byte.
   * - 13
     - partition
     - ``csirx_fft_array.sv:103``, ``buffer_ready[1]`` stuck at 0 in
       ``~buffer_ready[1]``
     - proved
     - See below. It differs only when both chirp buffers become ready in one
       cycle after buffer 0 went last, which no packet sequence reaches.
   * - 28
     - partition
     - ``csirx_fft.sv:209``, ``stage2_address_q`` never reset
     - open
     - See below. The stage-2 delay is a circular buffer, so its start
       address does not change what is read 64 steps after it was written.
   * - 99
     - partition
     - ``csirx_unpack.sv:140``, ``!sample_valid_q`` stuck at 1 in ``finish``
     - survives
     - See below. It can only end a chirp one cycle earlier, when the end
       token waits behind the last sample.
   * - 109
     - partition
     - ``csirx_fft.sv:201``, ``phase_q`` stuck at 0 in the stage-2 RAM's
       ``read_enable``
     - proved
     - See below. It adds a second read of the same word in the step cycle.
   * - 1
     - top
     - ``csirx_chirp_buffer.sv:44`` in ``u_port2``, ``count_q[9:8] == 2'd0``
       stuck at 1 in ``sum_read``
     - proved
     - See below. It adds reads in the even cycles of the difference phase,
       whose data no register uses.

Killed survivors
----------------

- **97.** The merge knows from the header which lanes owe a byte of the last
  word. With the inverted condition, ``owed_q`` is loaded in the cycles
  between words from the count of words still to come, so it is one word
  early. The last word is then checked against no owed lane, and a lane 0 that
  ends before lane 1 passes into the packet layer as a short word, which
  gives a CRC error. The bench had no case in which the owed lanes end out of
  order in the last word: the truncated chirps of the broken frame end all
  lanes at one byte, which keeps the order. The new case withholds lane 0's
  last byte alone (``FAULT_SHORT``). The mutant fails with
  ``port 0 CRC_ERRORS: register 118 reads 0000000a, expected 00000009``.
- **30.** The unpacker stalls the packet layer only when more than 0.75 words
  per cycle arrive, which needs a backlog in the lanes. At 900 Mb/s the
  unpacker keeps pace exactly (plan, Rates), so a header that waits for the previous chirp
  to leave the unpacker (by the packet layer's own rule) leaves such a
  backlog. With the bench's usual LP gap of four byte times and more the
  previous chirp has always left, so the stall never came. The new chirp pair
  (``FAULT_CLOSE``) starts its second burst one byte clock after the first
  has ended on every lane. The mutant fails with
  ``port 2 slot 3 channel 1 bins 0/128: read 0009f9090024011f, expected 0000000000000000``.
- **96.** A lane still in a packet can show a new start mark only when its
  end mark was lost, and a buffer loses an entry only when it is full. At the
  specified lane rates the buffer holds at most about 11 entries (plan,
  Front-end latency), so the case needs a lane faster than the core clock, as
  the overflow rounds of ``lanes`` already use.
  There the packet is aborted before the overflow, so the lane is no longer in
  it. In the new part the lane goes fast only in the trail of a complete
  short packet, where nothing aborts it. Whether a packet loses its end mark
  depends on the lane's phase, and the RTL must receive the next chirps either
  way. With the mutant a lost end mark lets the next burst's start be taken as
  trail, so the next chirp is lost, which happened in at least one of the
  twelve packets. It fails with
  ``port 0 frame 1 slot pair 0: SLOT_STATUS 0176 never showed 0011``.
- **90.** The bench's single-lane starts all came between an abort and the
  next received burst (``FAULT_RESYNC``), where a lone start counts nothing.
  The new burst (``FAULT_ONE_SYNC``) has one sync byte after a good burst. The
  mutant fails with
  ``port 2 DESKEW_ERRORS: register 31c reads 00000002, expected 00000003``.

The overrun run also gained the threshold plan at 900 Mb/s lanes and one
datapath, aimed at mutant 99. It passes on the RTL and does not catch 99,
because the end token of a good chirp arrives after its last sample has left
(see below).

Remaining survivors
-------------------

Survivors 13, 28, 109 and the top's 1 are taken up by the formal proofs at the
end of this record. The two below have no proof.

- **9 (lane 0 read pointer synchronizer).** Gray bit 0 of the read pointer
  is 0 at pointer values 0 and 3 modulo 4, and there the write side reads the
  pointer as one more or one less. The write side uses that copy only to
  decide that the buffer is full, so the mutant drops at 15 entries or takes a
  17th entry over the oldest unread one. At the specified lane rates the
  buffer holds at most about 11 entries, so it shows only when a lane runs
  faster than the core clock. The ports then show only the lane's overflow
  flag, which both set, and the bytes of an overflowed burst have no
  specified outcome. The new trail overflow of ``lanes`` reaches it on lane 0
  of port 0, but a trail byte or an end mark more or less there gives the same
  outcome. A run that sets a fill of exactly 15 or 16 entries would need the
  pointer latencies of the RTL, not of the specification.
- **99 (unpacker finish).** ``finish`` no longer waits for the last sample
  to leave the output register, so ``chirp_end`` can come one cycle earlier,
  in the same cycle as that sample's write. A good chirp's end token comes
  after its CRC word and the check cycle, by which time the last sample has
  left, so the threshold runs at 450 and 900 Mb/s see the same chirp length.
  A failed or stalled chirp can end one cycle earlier, which moves only the
  time of the discard and of the next header, and the specification gives no
  port timing that a single cycle there changes. A run at the threshold after
  a chirp whose words queue in front of the unpacker would need a measured
  chirp length for that case.

Final runs
----------

Each level ran once on the testbench of e66a8bd, one after the other, and
took 373 s and 442 s::

    signoff run signoff/csirx_port.toml --only mutants -j 4 --out build/so_mut_csirx_port
    signoff run signoff/evreux_csirx.toml --only mutants -j 4 --out build/so_mut_evreux_csirx

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Release run
     - This run
   * - partition
     - all
     - 26 of 30 (2 proved equivalent)
     - 27 of 30, 90.0% (2 proved equivalent)
   * - partition
     - control
     - 16 of 20
     - 18 of 20, 90.0%
   * - top
     - all
     - 29 of 30
     - 29 of 30, 96.7%
   * - top
     - control
     - 19 of 20 (1 proved equivalent)
     - 20 of 20, 100% (1 proved equivalent)

The testbench passes every run on the RTL in the simulator (``make bench``,
12 of 12) and in sign-off's bench check
(``signoff run signoff/csirx_port.toml --only bench -j 4 --out build/so_bench``,
20 of 20 items). Coverage, from
``signoff run signoff/NAME.toml --only coverage -j 2 --out build/so_cov_NAME``:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - partition
     - 98.2% (955 of 973), as before
     - 97.0% (414 of 427), from 95.8% (409)
   * - top
     - 98.6% (1,386 of 1,406), as before
     - 97.3% (574 of 590), from 96.4% (569)

Every unmutated run passed at both levels within the mutant checks. The
twelve runs now simulate 1,286 us in all, from 1,190 us, mostly in ``lanes``
(57 to 107 us) and ``overrun`` (161 to 202 us).

Not run here: the gate-level runs of the new bench (sign-off's ``gatesim``),
which only a whole sign-off run makes, and the top's own bench check apart
from the unmutated runs of its mutant check.

Formal proofs of 13, 28, 109 and the top's 1
--------------------------------------------

The reasons above for survivors 13, 28, 109 and the top's 1 were arguments
from the RTL. For release 1.2 we checked them with formal proofs on the frozen
RTL of e791c3c. ``make mutant-proofs`` writes each mutated module into
``build/formal`` by a scripted edit of the frozen file
(``tests/formal/mutate.py``, module renamed with ``_mutant``), puts it beside
the frozen module in a harness that gives both the same inputs, and runs SBY
on it. The target fails unless every proof ends proven and every control
search below finds its counterexample. A time-out, an undecided induction
step or a bounded result counts as a failure of a proof.

The harnesses share these rules:

- The core reset is asserted in the first cycle and is free after it, so a
  reset in mid-traffic is covered.
- ``scan_mode`` is a free constant, which covers both modes.
- Both designs start from the same free RAM contents. The RAM model
  (``tests/formal/kit_models.sv``) returns a free word for a read that meets
  a write of the same address, so a proof holds whatever the macro returns
  then.
- The gating cell is modelled as its latch and AND gate, and a harness with
  gated clocks runs on two solver steps per core cycle.
- The RTL's own port-conflict assertions are removed from the proof, and the
  harness states what it needs instead.

Where a harness needs an environment, the assumptions are written in the
harness and argued below. Every induction was run on smtbmc with z3.

Sign-off's own proofs
~~~~~~~~~~~~~~~~~~~~~

Sign-off's rows are the same in the release runs and in the whole runs of
both levels. From ``mutants/mutants.csv`` of the release runs::

    13,all,survived,,"rtl/csirx_fft_array.sv:103: u_fft_array.buffer_ready[1] stuck at 0 in '~buffer_ready[1]', in the logic of u_fft_array.buffer_go"
    28,all,survived,,rtl/csirx_fft.sv:209: u_fft_array.u_fft0.stage2_address_q is never reset
    109,control,survived,,"rtl/csirx_fft.sv:201: u_fft_array.u_fft0.phase_q stuck at 0 in '~phase_q', in the logic of u_fft_array.u_fft0.u_stage2_ram.read_enable"
    1,all,survived,,"rtl/csirx_chirp_buffer.sv:44: 'count_q[9:8] == 2'd0' stuck at 1, in the logic of u_port2.u_fft_array.u_chirp_buffer0.sum_read"

The columns are the mutant's number, its draw (all modules or control logic),
the verdict, the run that caught it and the change. "survived" means that no
run failed and that neither the equivalence proof nor the analysis that sets
aside RAM-only changes settled it. Its proof logs show how each ended:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Equivalence proof (RAMs cut out, 20 s of CPU)
     - Set-aside analysis (pdr)
   * - 13
     - ``No output failed in 7 frames``, then ``Reached limit on the
       number of timeframes (8)``, which is bounded only, and no line after
       it until the CPU limit
     - stopped at its 14 s CPU limit with no verdict
   * - 28
     - ``Networks are not equivalent`` in frame 1. The cut-out RAM's address
       pins differ from the first step, as the mutant must make them.
     - stopped at its 14 s CPU limit with no verdict
   * - 109
     - the same frame limit, then stopped at the CPU limit in its pdr phase
     - stopped at its 14 s CPU limit with no verdict
   * - top 1
     - stopped at the CPU limit before it printed a line
     - stopped at its 42 s CPU limit with no verdict

So none of the four proofs ran to its end with a verdict on the ports.

Proofs
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 16 35 20 8 12

   * - Mutant
     - Module
     - Property
     - Engine and depth
     - Time
     - Result
   * - 109
     - ``csirx_fft``
     - the stage-2 RAM's read data is the same in every cycle
     - k-induction, 8 steps (4 cycles), gated clocks
     - 30 s
     - proved
   * - top 1
     - ``csirx_chirp_buffer``
     - every output is the same in every cycle
     - k-induction, 4 cycles
     - 373 s
     - proved
   * - (top 1)
     - ``csirx_chirp_buffer``, frozen only
     - no read meets a write of the same word
     - k-induction, 4 cycles
     - 1 s
     - proved
   * - 13
     - ``csirx_fft_array``, one datapath
     - the grants and the scheduler state are the same in every cycle, and
       the frozen array never has both buffers ready while the datapath is
       free
     - k-induction, 4 cycles
     - 2 s
     - proved
   * - 28
     - ``csirx_fft``
     - the reported results are the same
     - none ended
     - not run
     - open

Times are wall-clock times from one run of ``make mutant-proofs``, which runs
one solver at a time. The whole run, controls included, took 12.5 minutes and
ended with ``8 passed, 0 failed``.

We first gave each harness to ABC's pdr alone. It ended on none of them. On
109 with the outputs as the property it was stopped after 15 minutes, with and
without signal correspondence first. On 13 it timed out on its property at
frame 656 after six minutes, and on the top's 1 and the port-conflict lemma it timed out
on its property in pass after pass. So each proof now carries the invariants
that make its induction close, written as assertions that the solver proves
with the property.

**109 (stage-2 read enable).** The mutant reads the RAM in every running
cycle instead of only in the cycle before a step. The extra read in the step
cycle reads ``stage2_address_q + 1`` again. The write at that edge goes to
``stage2_address_q``, so the second read returns the word that the first one
returned, and the RAM's output never differs. The mutation acts only through
that read enable, and the read data is the RAM's only used output. With one
start state, equal read data in every cycle therefore keeps every other signal
of the two designs the same, the ports included. The induction also checks
the RAM words, the step control, the address and the stage-2 line register.
It needs two cycles, because the word in the RAM output was read in the cycle
before. No environment is assumed. **Verdict: cannot change the ports.**

**Top 1 (chirp buffer sum read).** The mutant reads in every cycle of a read
sequence. In the difference phase the extra reads come at the even counts from
256 and at counts 512 to 515. The proof shows that every output of the buffer
is the same in every cycle. The invariants say where the two buffers may
differ: the RAM output in the cycle after an extra read and from count 513
until the next read sequence, ``read_q`` one cycle later, and ``first_q`` at
counts 1 and 2, because it takes ``read_q`` at count 0 and again at count 2.
``first_q`` is used only at the odd counts from 3 and ``stage1_q`` only takes
``read_q`` at the odd counts from 259, where the two are the same. The harness
assumes three things:

- A chirp starts only while the buffer admits it. ``csirx_fft_array`` passes
  on ``chirp_start`` only ANDed with ``admit``.
- ``go`` comes only while the buffer is ready. The array's scheduler ANDs each
  grant with ``buffer_ready`` at one datapath and at two.
- The frozen buffer never reads a word in the cycle that writes it. This is
  the RTL's own port-conflict rule, and it has its own proof (the row marked
  "(top 1)") under the first two assumptions alone. Its invariants are that a
  chirp taken in during a read was admitted at count 255 or later, and that
  sample ``i`` is written at count 256 + ``i`` or later, and from count 258 on
  one count later still, since the last write-back at 257 holds one sample
  back.

An extra read of the mutant can meet a sample write. It then reads a free
word, which the proof shows that nothing uses. **Verdict: cannot change the
ports.**

**13 (scheduler tie).** The mutant's ``buffer_go[0]`` differs from the frozen
one only when the datapath is free and both buffers are ready while buffer 0
went last. The proof shows that the frozen array never has both buffers ready
while the datapath is free, and that both arrays keep the same grants and the
same scheduler and buffer control in every cycle. From there every other
signal is the same. The FFT datapath and the RAM contents are outside the
proof's logic. The harness assumes the packet layer's traffic at the array's
inputs, with ghost state that the core reset clears as it clears the packet
layer:

- A chirp starts only with ``admit`` set for its channel. The packet layer's
  ``admitted`` includes ``admit`` of the header's channel.
- No chirp starts while an admitted chirp has not ended. The packet layer
  holds a chirp header until the unpacker has passed on the end of the chirp
  before it (``unpack_busy``).
- A chirp end comes only for the open chirp, with its channel, and not in the
  cycle of a start. The end token is sent only for a forwarded packet, on its
  channel.
- A good chirp ends 256 cycles or more after its start. It carries 768 bytes,
  which the header check requires, so 256 samples, and the unpacker gives at
  most one sample a cycle and ends the chirp after its last sample.

These four rest on the RTL of the packet layer and the unpacker and are not
proved. The next level up is ``csirx_port``, whose lane receivers bring in
five clocks, which we did not try. The invariants are that the open chirp
fills its own buffer, that one buffer at a time feeds the datapath, that two
reads overlap only where one count leads the other by 512, that a chirp taken
in during a read started at count 255 or later and so ends at 512 or later,
and that a chirp that has just ended leaves no time for a chirp in the other
buffer. The property of the frozen array is stronger than the tie that the
argument above excluded. No state is reached in which both buffers are ready
while the datapath is free, whichever went last. **Verdict: cannot change the
ports, under the four traffic assumptions.**

**28 (stage-2 address without reset).** Not proved, so it stays open. The
address counts every step and the delay reads the word written 64 steps
earlier at the next address, so after the first 64 steps after a reset the
butterfly sees the same words from any start address. In those first steps
the two designs read different stale words. The harness of 28 checks only
the stage-2 line register, and its search must find that difference, which
it does at solver step 7, with the mutant's address starting at 7. The claim that
stale words reach no reported result is a property of the whole datapath in
two copies, through the twiddle multipliers and six delay lines. pdr did not
end on the outputs of the similar 109 harness, and we wrote no invariants for
it. Two facts bear on it:

- The stale words stand for positions before the chirp's first, and the
  partition registers the datapath output without its valid. So they can
  show on ``res<v>_data`` of the partition between reported bins, after a
  core reset in mid-chirp, which sign-off counts as an output change. We did
  not show it. A word needs over 60 more steps through the later stages,
  and a bounded search of both whole datapaths reached 17 solver steps in
  three minutes.
- The top takes result data only with ``result_valid``, in the bank set's
  gated ``low_bin_q`` and ``word_q``, so the block's ports can show the
  mutant only if a stale word reaches a reported bin.

The partition's bench is the top-level testbench, so no test of the locked
bench can show the first. A test that would kill 28 at the partition
must check ``res0_data`` of a port between its reported bins after a core
reset in mid-chirp, against the same run of the frozen RTL. The interface
specification (Partition ports) gives no value for those cycles, so such a
test needs a rule there first. **Verdict: open.**

Controls
~~~~~~~~

Each harness must fail on a bad input. A control puts a caught mutant, or a
variant that must show at the outputs, into the harness of a survivor and runs
a bounded search (abc bmc3), which must end with a counterexample. A search
that ends without one fails the target, so a harness whose assumptions left no
traffic would fail too.

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - Control
     - Harness
     - Change
     - Result
   * - ``read_in_step``
     - 109
     - stage-2 read in the step cycle alone (``running_q & phase_q``), so the
       step register takes the word of the step before
     - counterexample at step 5, 60 s
   * - ``port_90``
     - top 1
     - mutant 90, caught by ``slow_lanes``: ``reading_q`` stuck at 1 in
       ``~reading_q`` of ``ready``
     - counterexample at step 3, 4 s
   * - ``shared_free_0``
     - 13
     - buffer 0 may start while buffer 1 still feeds the datapath
     - counterexample at step 515, 225 s
   * - ``port_28``
     - 28
     - the survivor itself, stage-2 words only
     - counterexample at step 7, 55 s

The counterexample of ``shared_free_0`` needs a complete chirp in each buffer,
so it also shows that the four traffic assumptions of 13 leave that traffic
possible.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Survivors 9 and 99 have no proof, as above.
- The traffic assumptions of 13 and the two array facts that the top's 1
  assumes are argued from the RTL, not proved.
- The models of the gating cell and the RAMs are ours. They keep only the
  ports and paths that the RTL uses, and their own assertions check in every
  proof that the RTL holds the other ports off.
- The port-conflict proof of the chirp buffer has no control of its own. Its
  two assumptions are those of the top's 1, whose control finds a
  counterexample under them.
- ``mutant-proofs`` is not a step of ``make ci``.

Release 1.3 survivors
---------------------

Sign-off's mutant check of the release 1.3 partition passed its bars with
26 of 30 (86.7%, 2 proved equivalent) in the draw of all modules and 18 of 20
(90%) in the control draw. It left six survivors. Four are the old 13, 28, 99
and 109 above. The other two, from ``mutants/mutants.csv`` of that run::

    10,all,survived,,"rtl/csirx_sync_cell.sv:14: u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 5)"
    16,all,survived,,rtl/csirx_clock_gate.sv:9: u_fft_array.u_fft0.u_delay3.g_bank[0].u_clock_gate.test_enable stuck at 0 at pin SCE of u_fft_array.u_fft0.u_delay6.g_bank[0].u_clock_gate.u_cell

Mutant 10 is the change that release 1.0 drew as 9, under a new number. Mutant
16 is new, because the banked delay lines of release 1.3 brought a clock gate
for each bank. Both now fail a test of the project. Neither test is part of
sign-off's bench, which is the top-level testbench, so sign-off's check will
still list both.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Mutant
     - Change
     - Now
     - Test, and what it checks
   * - 10
     - the write side's copy of lane 0's read pointer has Gray bit 0 at 1
     - caught by a unit test, argued at the ports
     - ``tests/elastic_buffer.sh`` (``make project-tests``): the elastic
       buffer holds exactly 16 entries, drops the 17th with one overflow
       pulse, and gives the 16 back in order, at every read pointer
       position (design plan, Data flow, and interface, PHY interface)
   * - 16
     - the test enable of bank 0's clock gate in stage 6's delay line
       stuck at 0
     - caught by the scan shift
     - ``tests/scan_fault.sh`` (``make scan-shift``): the partition's scan
       shift fails with that gate's SCE tied low, and so with each of the
       17 gates' in turn (design plan, Clocks and modes)

**10 (read pointer synchronizer).** Gray bit 0 of the read pointer is 0 at
pointer values 0 and 3 modulo 4. There the write side takes the pointer as
one more (at 0) or one less (at 3), and it uses that copy only for ``full``.
So the mutant takes a 17th entry over the oldest unread one, or drops the
16th. The plan gives the buffer 16 entries, and the interface specification
says that a byte received while the buffer is full is dropped with one
``sts_lane_overflow`` pulse. The new bench drives ``csirx_elastic_buffer``
alone, with the byte clock at 8.888 ns and the core clock at 6.666 ns. Each
of 32 rounds starts empty and writes 17 entries on consecutive byte clocks
while the core does not pop. It waits four byte clocks first, since the write
side's copy of the pointer is current only two byte clocks after the last
pop. The core must then see one overflow pulse, ``read_high`` set, and the
first 16 entries in order, and the buffer must be empty after them. A single
entry follows, so every round pops 17 entries and the 32 rounds start at all
32 pointer positions. A last part checks that ``read_high`` is set from 7
entries held. The script runs the bench on the RTL, which must pass, and on a
copy with the mutant (``tests/formal/mutate.py port_10`` for the sync cell and
``port_10_buffer`` for the buffer that uses it at ``u_read_gray_sync``), which
must fail::

    RTL errors: 0
    mutant 10 errors: 64
    ERROR round 0, read pointer 0: overflow pulsed 0 times for one dropped entry
    ERROR round 0, read pointer 0: entry 0 reads 16, expected 0
    ERROR round 0, read pointer 0: 17 entries read, expected 16
    ERROR round 2, read pointer 3: overflow pulsed 2 times for one dropped entry
    ERROR round 2, read pointer 3: 15 entries read, expected 16
    RTL: BENCH PASS, mutant 10: BENCH FAIL

At the partition's ports the argument of release 1.0 stands and is not
proved. The write side sees 15 or more entries only when a lane runs faster
than the core clock. At the specified lane rates a buffer holds at most
about 11 entries (design plan, Front-end latency, measured with a lane clock
stopped in mid-packet), so no specified run reaches the changed fill.

**16 (delay-line bank gate test enable).** The functional bench holds
``scan_mode`` low, which already holds SCE at 0, so no functional run can
show the mutant. In shift the gate then opens only when the bank's
functional enable happens to be high. The bank's 64 registers (two words of
32 bits, the first word scan flops at the heads of the bit lines, the second
plain flops) lie on chains 5 and 6, so those chains stop shifting.
``tests/scan_shift.sh`` takes ``--only LEVEL`` and ``--work DIR`` now, and
``tests/scan_fault.sh`` writes a copy of the placed partition netlist with
one gate's ``.SCE`` tied to ``1'b0``, runs the partition's shift on it, and
requires that it fails by mismatches while the chains trace as before. It
does this for every gating cell in the netlist, which takes 92 s. Every run
failed, as required:

.. list-table::
   :header-rows: 1

   * - Gate with SCE tied low
     - Chains that failed
   * - ``u_delay3.g_bank[0]``
     - 1 2 3 4
   * - ``u_delay3.g_bank[1]`` to ``[3]``
     - 0 1 2 3 4
   * - ``u_delay4.g_bank[0]``, ``[1]``
     - 1 2 3
   * - ``u_delay4.g_bank[2]``
     - 0 2 3 4
   * - ``u_delay4.g_bank[3]``
     - 0 2 3
   * - ``u_delay5.g_bank[0]``, ``[1]``
     - 4 5 6
   * - ``u_delay6.g_bank[0]`` (mutant 16), ``[1]``
     - 5 6
   * - ``u_delay7.g_bank[0]``
     - 6 7
   * - ``u_delay8.g_bank[0]``
     - 7
   * - ``u_imag_gate``, ``u_real_gate``, ``u_step_gate``
     - 3 4 5 6 7

The failing chains show ``x`` from their first checked shift, since the
bank's registers never take a clock after the unknown start state::

    csirx_port chain 5 length 548 walking one after -1 shifts, 2103 bits checked, 2103 mismatches
    ERROR chain 5 shift 548: scan_out x, expected 0 (bit 0 in)

The same netlist faulted by hand at mutant 16's gate also failed the top's
shift on chains 5 and 6. The unchanged placed netlists of release 1.3 pass
the shift at both levels (csirx_port 6 s, evreux_csirx 30 s, 13 reset
registers in each partition and 10 of the top's own on the chains).

Runs and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~

These ran on the placed netlists of the release 1.3 build, with at most
three cores:

- ``bash tests/scan_shift.sh``: pass at both levels, 36 s.
- ``bash tests/scan_fault.sh``: ``17 passed, 0 failed``, 92 s.
- ``make project-tests``: the front-end latency, core register and elastic
  buffer scripts and the four-state reset run passed, 53 s in all. The
  random start runs of ``tests/run_random_start.sh`` then failed ``resets``
  from random states 1 and 3 with ``FRAME_STATUS ... expected first slot 0
  and 1 frames`` on three ports. That script and the RTL are as in the
  release run, which logged the same two failures, and we did not look into
  them here.

``make scan-shift`` itself was not run, because in a fresh checkout it
rebuilds both layouts first. Sign-off's mutant check was not rerun, since
neither new test is part of its bench.

Release 1.4: a test for 28
--------------------------

Release 1.4 adds the test that the record of 28 above asks for, as a project
test outside the locked bench (``tests/fft_reset.sh``, in ``make
project-tests``). Its bench runs ``csirx_fft`` beside a copy of the frozen
``rtl/csirx_fft.sv`` under another module name, on the same inputs. The
datapath's output word is what ``res<v>_data`` of the partition registers in
every cycle, with or without its valid. Eight linear FM chirps enter as the
stage-1 pairs that the chirp buffer gives, and two core resets of 4 cycles
(the specified minimum) come in mid-chirp, at position 100 of chirp 2 and at
position 37 of chirp 5. Every output word is compared with the copy's in
every cycle from the first reset on, an unknown bit counting as a mismatch.
The design under test starts from a random state, because in four states the
mutant's address would stay unknown and fail for that reason alone.

The script runs the RTL, which must pass, and the mutant
(``tests/formal/mutate.py port_28``), which must fail::

    ERROR cycle 1399: out_data 0066fd64 (valid 0), frozen RTL 002cfe5c
    1409 reported bins, 3558 words compared, 292 errors
    RTL: BENCH PASS, mutant 28: BENCH FAIL, seed 1, 1 s (build/fft_reset)

After a reset the RTL reads the stage-2 delay from address 1, and the mutant
from wherever its address stood, so it reads the same 64 stale words in
another order. Every one of the 292 mismatches has the valid low. They fill
the 73 steps before the next chirp's first reported bin after each reset, and
all 1,409 reported bins agree. So 28 changes ``res<v>_data`` of the
partition between reported bins, as the first fact above expected, and no
reported bin. The interface specification still gives no value for those
cycles, and the test is a comparison with the frozen RTL, not with a rule.
A reset that comes a multiple of 64 steps into a chirp shows nothing, which
the bench notes beside its reset times. Seeds 1 to 20 of the random start
gave 292 mismatches each.

**Verdict for 28: caught by a project test** at the datapath, not by the
locked bench, so sign-off's mutant check still lists it.

Release 1.5
-----------

Sign-off draws a new set of mutants from the release 1.5 RTL, and numbers
them afresh. The partition's whole run on the main build caught 25 of its 30
mutants of the all set (83.3%, bar 85%), with two proved equivalent, and its
control set passed. The survivors::

    survivor 9 (all): rtl/csirx_deskew_merge.sv:298: bit 1 of 'lane_enable & ~lane_empty & ~head_valid_q' stuck at 1, in the logic of u_deskew_merge.fresh_load_q
    survivor 11 (all): rtl/csirx_sync_cell.sv:14: u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[0] stuck at 1
    survivor 13 (all): rtl/csirx_fft_array.sv:103: u_fft_array.buffer_ready[1] stuck at 0 in '~buffer_ready[1]', in the logic of u_fft_array.buffer_go
    survivor 16 (all): rtl/csirx_clock_gate.sv:9: ...u_delay3.g_bank[0].u_clock_gate.test_enable stuck at 0 at pin SCE of ...u_delay6.g_bank[0].u_clock_gate.u_cell
    survivor 28 (all): rtl/csirx_fft.sv:209: u_fft_array.u_fft0.stage2_address_q is never reset
    survivor 100 (control): rtl/csirx_unpack.sv:140: '!sample_valid_q' stuck at 1, in the logic of u_unpack.finish

11, 13, 16 and 28 are the survivors of release 1.4 under their new numbers
(the read pointer's synchronizer, the buffer handshake, a clock gate's test
enable, the stage-2 address reset), with their records above: 11 and 16
fail project tests (the elastic buffer test and the scan shift with a gate's
test enable tied low), 28 fails the FFT reset test, 13 is proved unable to
change the ports under the packet layer's traffic rules.

9 is new, in the lone start's window. ``fresh_load_q[1]`` then takes every
arrival of lane 1, also one behind a start that already waits at the head.
An arrival comes only on an enabled lane with an entry, so only the
head-valid term matters. For a lone start that waits, the arrival behind it
sets the spacing to 1 and arms the measurement in the design, and the mutant
sets the same values a cycle later through ``start_arrival``, so the window
ends at the same cycle. The one state that differs is the armed bit in a
cycle where the wait ends with that start still at the head: the mutant keeps
it set, and the spacing then counts from that cycle. It can shorten a later
window only for a lone start that comes within 12 cycles, and the design plan
(rates) has at least 50 cycles of LP between packets. The argument was not
run as a proof. No bench case of the specification's traffic separates them,
so this mutant is listed as pending (``signoff/pending``) and the
partition's sign-off is OPEN on the mutant bar.

The new bench patch (``tests/bench/late_resync.patch``) catches the control
mutant that inverts the idle test of ``lone_arrival``, which survived the
bench before it (25 of 30 then as now in the all set, with 94 and 100 of the
control set left).

``make mutant-proofs`` ran again on the release 1.5 RTL and passed 8 of 8
items in about 11 minutes (the proofs for port 13, port 28's harness, port
109 and the top's 1, the chirp buffer's ports, and their controls), so the
proofs of the survivors above still hold on the changed partition. Its
mutants are the project's own variants (``tests/formal/mutate.py``), named as
in release 1.4, not sign-off's new numbers.

Release 1.6
-----------

The release 1.6 RTL changes only the deskew merge, and the draw follows each
expression's text, so sign-off drew the release 1.5 set again outside it.
The lone start's window lost the term of release 1.5's survivor 9
(``fresh_load_q``), and none of the mutants drawn in the new spacing and
window logic survived. The partition's whole run on the main build caught
27 of its 30 mutants of the all set (90%, bar 85%), with two proved
equivalent, and 19 of 20 of the control set (95%). The survivors::

    survivor 13 (all): rtl/csirx_fft_array.sv:103: u_fft_array.buffer_ready[1] stuck at 0 in '~buffer_ready[1]', in the logic of u_fft_array.buffer_go
    survivor 16 (all): rtl/csirx_clock_gate.sv:9: u_fft_array.u_fft0.u_delay3.g_bank[0].u_clock_gate.test_enable stuck at 0 at pin SCE of u_fft_array.u_fft0.u_delay6.g_bank[0].u_clock_gate.u_cell
    survivor 28 (all): rtl/csirx_fft.sv:209: u_fft_array.u_fft0.stage2_address_q is never reset
    survivor 100 (control): rtl/csirx_unpack.sv:140: '!sample_valid_q' stuck at 1, in the logic of u_unpack.finish

13, 16 and 28 are the survivors of releases 1.4 and 1.5, with their records
above, and 100 the control survivor of release 1.5. The read pointer
synchronizer's mutant (release 1.5's 11, 10 in this draw) is now caught by
the bench: ``tests/bench/mutant_checks.patch`` fills each lane's buffer with
a burst at a byte clock of 0.5 ns, far above the lane rate, so that the core
reads nothing while it is written, and checks that 15 bytes and the end mark
are all kept and that 16 drop the end mark with an overflow, with the read
pointer at every position modulo 4. The mutant keeps 15 or 17 entries there
(``port 0 lane 0: 16 entries while the core reads none, overflow flags 0001,
expected 0000``). That traffic lies outside the specification's lane rates,
so the check shows the buffer's depth and full flag, not a case that the
specification's traffic can reach.

28 still shows only in the outputs between reported bins, which the top
never takes: with the address forced to a random value from 1 to 63 at every
reset, all 12 bench runs still pass, so the bench's reset runs cannot catch
it. 16 shows only when a gate's test pin rises, and the bench holds
``scan_mode`` at 0. Neither is changed.

Release 1.7
-----------

The release 1.7 RTL again changes only the deskew merge. The partition's
function run on the release RTL (``make function-port``) caught 27 of its 30
mutants of the all set (90%) and 19 of 20 of the control set (95%), with the
survivors of release 1.6 (13, 16, 28 and the control set's 100), and the
top's run 29 of 30 and 19 of 20, with the top's 1 (proved, above) and the
control set's 107, as in release 1.6::

    survivor 1 (all): rtl/csirx_chirp_buffer.sv:44: 'count_q[9:8] == 2'd0' stuck at 1, in the logic of u_port2.u_fft_array.u_chirp_buffer0.sum_read
    survivor 107 (control): rtl/csirx_deskew_merge.sv:333: u_port0.u_deskew_merge.wait_reset stuck at 0 as the condition of 'if (wait_reset) begin', in the logic of u_port0.u_deskew_merge.wait_hit_q

The first version of the change also ended the trail after the last word
when an enabled lane's buffer held 7 entries. With it, the control set's 97
survived: ``member_start`` stuck at 0, so that a lane still in the packet
that shows a new start mark does not end it. The lanes run's trail overflow
fills the lane's buffer before its start mark can reach the head, so the
7-entry end always came first and the new start's abort never acted. That
end was left out of the release, which restored the catch (103 errors in
the lanes run with the mutant). ``tests/bench/mutant_checks.patch`` now also
ends that part of the run with one more such overflow followed by a frame
start alone, whose three entries would never fill the buffer, so that the
abort at a new start mark is what lets the frame start through.
