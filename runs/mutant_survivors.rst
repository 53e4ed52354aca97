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
     - survives
     - See below. It differs only when both chirp buffers become ready in one
       cycle after buffer 0 went last, which no packet sequence reaches.
   * - 28
     - partition
     - ``csirx_fft.sv:209``, ``stage2_address_q`` never reset
     - survives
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
     - survives
     - See below. It adds a second read of the same word in the step cycle.
   * - 1
     - top
     - ``csirx_chirp_buffer.sv:44`` in ``u_port2``, ``count_q[9:8] == 2'd0``
       stuck at 1 in ``sum_read``
     - survives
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
- **13 (scheduler tie).** ``buffer_go[0]`` ignores ``buffer_ready[1]`` and the
  last grant, so both buffers go at once if both are ready in one cycle while
  buffer 0 went last. Buffer 1 is then not reading, so it becomes ready in
  the cycle after its ``chirp_end``, and if that comes before count 514 of
  buffer 0 it goes alone once buffer 0 reaches count 511. Buffer 0's own
  ready waits for count 514 of its previous read, so a tie needs buffer 1's
  ``chirp_end`` at count 513, while buffer 0's next chirp, admitted at count
  255 and at least 257 cycles long, ends at 512 at the earliest. The two
  chirps would overlap on the link. After buffer 0's read has ended, a tie
  needs two ``chirp_end`` in one cycle. The packet layer delivers one chirp at
  a time, so the tie cannot happen at one datapath (plan, Admission
  threshold).
- **28 (stage-2 address without reset).** The address counts every step and
  the delay reads the word written 64 steps earlier at the next address. Any
  start value gives the same words at the butterfly. The words that a core
  reset leaves in the RAM leave stage 2 in the first 64 steps of the next
  chirp and reach no reported output, since the position counters restart
  from each chirp start (plan, Data flow). Sign-off's proof cuts the RAMs out
  and so compares their pins, where the address differs.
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
- **109 (stage-2 read enable).** The RAM reads the next address in the cycle
  before each step, and the mutant reads it again in the step cycle. The step
  register takes the first read's data at that edge, the second read returns
  the same word, and nothing else samples the output. Sign-off sets such
  reads aside for the kit's RAMs when its analysis finishes, which it did not
  here.
- **1 (top, chirp buffer sum read).** ``sum_read`` becomes ``reading_q``, so
  port B reads in every cycle of the read, and the address of the difference
  reads is formed as for sum reads. At the odd counts from 257 that address is
  the same (``128 + n``), and the extra reads at the even counts and at 512 to
  515 land in ``read_q`` in cycles where neither the stage-1 register nor
  ``first_q`` takes it. The kit's model has no collision logic, so an extra
  read that meets a sample write changes nothing either.

No new survivor appeared (see the figures below).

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
