Evreux-CSIRX design plan
========================

Evreux-CSIRX is the capture front end of a radar processor. It receives the
CSI-2 links of four radar transceivers over D-PHY, four lanes each, computes a
256-point range FFT of every chirp and holds the range bins in on-block SRAM,
where the DSP subsystem reads them. It is built on IHP SG13G2 with a 150 MHz
core clock, in two sign-off levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - SRAMs
   * - partition
     - ``csirx_port``
     - ``u_port0`` to ``u_port3``, one hardened view placed four times
     - 21,366 each (synthesis)
     - 2 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (chirp buffers),
       1 x ``RM_IHPSG13_2P_64x32_c2`` (FFT stage-2 delay)
   * - top
     - ``evreux_csirx``
     - 1
     - 12,004 of its own (synthesis)
     - 16 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (bank sets)

The sizing parameter is ``FFT_DATAPATHS`` in ``csirx_pkg``, planned 2 and
accepted 1 or 2. The first synthesis fixed it at 1, because at 2 the partition
does not fit the outline (see `Area budget`_). Both virtual channels of a port
therefore share one FFT datapath, a port sustains half the rate, and chirps
are sustained on lanes up to 450 Mb/s. The RTL still builds at 2, and the
schedule below is given for both. The stage-2 delay RAM of a partition is in
addition to the two SRAMs that the block implementation specification counts
per port. It replaces 1,792 flip-flops (64 words of 28 bits).

The port-level view (pins, timing, packet formats, the DSP and AXI protocols
and the outcome wherever two requests meet) is in the interface
specification.


Data flow
---------

Partition
~~~~~~~~~

A partition carries one transceiver. Its units, from the south edge to the
north edge, are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Instance (module)
     - Function
   * - ``u_lane_rx0`` to ``u_lane_rx3`` (``csirx_lane_rx``)
     - Captures the 8-bit PPI on the lane's own byte clock, finds the sync
       byte 0xB8 after ``rx_active`` rises, and in the same byte clock writes
       the byte with start and end marks into its ``csirx_elastic_buffer``
       (16 entries of 10 bits). The write and read pointers cross in Gray code
       through ``csirx_sync_cell``. A full buffer drops bytes and pulses
       ``sts_lane_overflow``.
   * - ``u_deskew_merge`` (``csirx_deskew_merge``, ``csirx_header_ecc``)
     - Registers each lane's read data in the core domain, holds every lane
       until all four show a start mark, then pops them together into 32-bit
       words with byte enables. A lane whose end mark has been popped takes no
       part in later words of the packet. The merge checks and corrects the
       header of the first word, so it knows the packet's length and which
       lanes still owe a byte. The packet is aborted when a lane that owes a
       byte stays empty past the skew window while others hold data, a lane
       is disabled, the lanes that owe bytes end out of order, or a lane
       still in the packet shows a new start mark. An abort pulses ``sts_deskew_error`` once and
       flushes every lane to its next start mark. After the packet's last
       word every lane drops its trail bytes and runs on to its end mark on
       its own, without checks. The rules are those of the interface
       specification (PHY interface).
   * - ``u_packet`` (``csirx_packet``, ``csirx_crc16``)
     - Virtual channel and data type decode of the corrected header, word
       count, CRC-16 for each of the two channels, and the chirp numbering and
       slots of `Chirp numbering and slots`_. The CRC folds one 32-bit word
       with its byte enables into 16 bits of state in one cycle.
   * - ``u_unpack`` (``csirx_unpack``)
     - A byte rotator from 32-bit words to 24-bit RAW12 samples, up to one
       sample per cycle.
   * - ``u_fft_array`` (``csirx_fft_array``)
     - ``u_chirp_buffer0`` and ``u_chirp_buffer1`` (one per channel, each a
       ``csirx_chirp_ram``), the first-stage schedule and admission,
       ``u_fft0``, which both channels share (and at two datapaths ``u_fft1``
       in the generate block ``g_fft1``) (``csirx_fft``, stages 2 to 8, each
       with its
       ``u_stage2_ram``, delay lines ``u_delay3`` to ``u_delay8`` and twiddle
       multipliers ``u_multiplier1`` to ``u_multiplier3``), the scheduler, and
       the result outputs ``res0_*`` and ``res1_*``, which the partition
       registers at its north edge.

The FFT is radix-2^2 single-path delay feedback, decimation in frequency,
natural order in and bit-reversed order out, one sample every two cycles.
Stage 1's delay is the chirp buffer. Stage 2's 64-word delay is a
``RM_IHPSG13_2P_64x32_c2``, read and written in the two cycles of a sample.
Stages 3 to 8 keep their delay lines (32, 16, 8, 4, 2 and 1 words) in
flip-flops (``csirx_delay_line``), split into banks that shift in turn (see
`Delay line banks`_).
Each of the three twiddle multipliers forms one complex product in the two
cycles of a sample, with two Booth multipliers sharing one carry-save tree.
It reads only the first quarter of its ``csirx_twiddle_rom``, because the
generated table satisfies ``W[k + 64n] = W[k] * (-j)^n`` exactly, and turns the
quarter by exchanging operands and signs. After the last chirp, or whenever
input stops, a datapath steps on zero input for 392 steps after that chirp's
position 0 entered stage 2, until every bin is out. Its position counters
restart from each chirp start, so chirps may follow each other with any gap.

Every partition port is registered inside the partition.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Instance (module)
     - Function
   * - ``u_port0`` to ``u_port3`` (``csirx_port``)
     - The four partitions, port ``p`` above PHY ``p``.
   * - ``u_port_edge0`` to ``u_port_edge3`` (``csirx_port_edge``)
     - At each partition's north edge, the partition's reset register and one
       register stage for ``cfg_*`` out and for the ``sts_*`` and ``res<v>_*``
       that the top uses.
   * - ``u_bank_set0`` to ``u_bank_set7`` (``csirx_bank_set``)
     - Bank set ``b = 2p + v`` takes channel ``v`` of port ``p``. Write
       combining and the write phase, with two ``csirx_bank_ram`` (``u_ram0``,
       ``u_ram1``), each with its own read stage, valid flag and read clock
       gate (``u_read_gate0``, ``u_read_gate1``).
   * - ``u_read_select0`` to ``u_read_select3`` (``csirx_read_select``)
     - For one SRAM position (index ``2 * channel + SRAM``), the OR of the
       four ports' read data. A bank set drives zero except in the cycle after
       its own read. The ports are taken by distance from the position's
       pins, from port 0 for channel 0 and from port 3 for channel 1, and the
       two nearest are joined last.
   * - ``u_read_port`` (``csirx_read_port``)
     - The DSP request queue (4 entries), the read pipeline and the skid
       buffer (5 entries and the output register) of the 256-bit response.
   * - ``u_core_regs`` (``csirx_core_regs``)
     - The register map on ``core_clk``: configuration, IRQ_ENABLE, and for
       each port a ``csirx_port_status`` (``u_port_status0`` to
       ``u_port_status3``) with the slot flags, the error flags and six
       ``csirx_event_counter``.
   * - ``u_axi_regs`` (``csirx_axi_regs``)
     - The AXI4-Lite slave and the ``irq`` register, on ``axi_clk``. It holds
       no register of the map.
   * - (top level)
     - Clock muxes, the reset synchronizers, and ``u_core_reset_axi_sync``,
       the AXI slave's view of the core reset.

Data enters on the south edge, goes north through each partition as bytes,
words, samples and range bins, crosses into the top strip as ``res0_*`` and
``res1_*`` and leaves on the north edge as DSP beats.


Rates
-----

At 900 Mb/s a lane delivers one byte per 8.888 ns byte clock (112.5 MHz). Four
lanes carry 450 MB/s, which is 3 bytes per 6.666 ns core cycle, so a port takes
exactly one RAW12 sample (3 bytes) per core cycle while payload lasts. The
merge delivers 0.75 words per core cycle on average.

A chirp is one long packet of 4 header bytes, 768 payload bytes (256 samples)
and 2 CRC bytes, 774 bytes in all. Lanes 0 and 1 carry 194 bytes and lanes 2
and 3 carry 193, so the packet lasts about 258 core cycles. Every packet is its
own HS burst. The D-PHY minimum timings from the end of one burst to the first
data byte of the next (HS trail, HS exit, LP-11, HS prepare and zero, sync
byte) come to about 380 ns, or 57 core cycles, at 900 Mb/s. We design for an
LP gap of at least 50 core cycles, which leaves margin on the side of a faster
transmitter.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 450 Mb/s lanes
     - 900 Mb/s lanes
   * - bytes per core cycle, port
     - 1.5
     - 3.0
   * - samples per core cycle, port
     - 0.5
     - 1.0
   * - chirp packet time (cycles)
     - 516
     - 258
   * - chirp packet start to next packet start, ``P`` (cycles)
     - 566
     - 308
   * - chirp start to the next chirp of one channel, ``2P`` (cycles)
     - 1,132
     - 616
   * - short packet start to next packet start, ``Q`` (cycles)
     - 53
     - 52
   * - FFT datapath work per chirp (cycles)
     - 512
     - 512

The transceiver sends its two channels as alternating chirps. The shared
datapath takes one chirp every 512 cycles, so it needs 1,024 cycles per chirp
pair, which fits the 1,132 cycles of 450 Mb/s lanes (54 cycles to spare per
chirp) but not the 616 of 900 Mb/s lanes. Faster lanes are still received and
checked, and the chirps that the datapath cannot take are refused as overruns.
At two datapaths each datapath would see one chirp per 616 cycles at 900 Mb/s
and be busy for 512 of them.

The sustained-throughput figure is the least, over the four ports, of 1000
times the samples whose range bins came back correct divided by the core
cycles in which that port's lanes carried payload at 900 Mb/s. A port that
keeps up at 900 Mb/s gives 1000. The specification accepts one datapath per
port at half the rate, so the goal states one sample every two cycles and is
at least 495. At one datapath the testbench's workload run gives 500.


Front-end latency
-----------------

The specification limits the time from a byte at the last-arriving lane's pin
to its merged word to 10 core cycles. The sync search runs on the capture
register and the elastic buffer is written in the same byte clock, and the
lane read data is registered once in the core domain. The capture and
pointer registers are clocked one byte-clock insertion after the pin's edge,
which the table counts once. The routed partition has 0.82 to 0.94 ns of
byte-clock insertion (``runs/port_route.rst``), and we budget at most 2.0 ns
at these registers.

.. list-table::
   :header-rows: 1

   * - Step to the merged word (core cycles)
     - 900 Mb/s
     - 450 Mb/s
   * - pin to capture edge at the pin (the byte is valid 1.0 ns after its
       launching edge at the earliest, so up to one byte clock less 1.0 ns)
     - 1.18
     - 2.52
   * - capture register to buffer write, with the sync search
     - 1.33
     - 2.67
   * - byte-clock insertion at the capture and pointer registers, 0.94 ns
       routed (2.0 ns budget: 0.30)
     - 0.14
     - 0.14
   * - Gray write pointer to the first synchronizer stage (3.0 ns path and
       up to one cycle of phase)
     - 1.45
     - 1.45
   * - second synchronizer stage
     - 1.0
     - 1.0
   * - lane head register in the core domain
     - 1.0
     - 1.0
   * - merge output register
     - 1.0
     - 1.0
   * - bound, last-arriving lane
     - 7.1
     - 9.8
   * - measured worst, bytes of the last-arriving lane
       (``tests/frontend_latency.sh``)
     - 6.39
     - 9.10
   * - measured worst, any word from the latest pin of its own bytes and
       those of the words before it
     - 7.17
     - 9.68
   * - margin of the bound to the limit of 10
     - 2.9
     - 0.2

A first stage that goes metastable and resolves to the old pointer value
takes the new one at the next edge, which the cycle of phase already covers.
The last word of a packet waits only for the lanes that carry a byte of it.
Words leave in order, so where the last-arriving lane carries no byte of the
last word, that word leaves at the earliest one cycle after the word with the
lane's last byte, and the second measured row times it from that byte. The
measurement ran 24 bursts
per rate with four byte times of skew and 100 ppm of clock offset, on the
partition with zero-delay pointer paths and no clock insertion, and it fails
when its limit is set to 5.

Two byte clocks of the bound scale with the lane rate, so the limit of 10 is
met from about 430 Mb/s up. It is met at 450 Mb/s, the fastest rate with
sustained chirps, with 0.2 cycles to spare (0.1 at the 2.0 ns insertion
budget), so the capture and write stages must not grow. Lanes below about
430 Mb/s are received and checked, with a longer latency.

The elastic buffer must hold the tolerated skew of four bytes, the write
pointer's latency (about three byte times), two entries of read pipeline and
two byte clocks for the read pointer's return to the write side, eleven
entries in all. We use 16, the next power of two for the Gray pointers. The
end of a burst is an entry of its own, so a burst of ``b`` bytes takes
``b + 1`` entries. The core reads a lane at up to one entry per core cycle,
faster than any byte clock, so the fill does not grow past skew and latency
during a burst.

The merge waits for a missing lane for a skew window of 64 core cycles. Four
byte times and one cycle of synchronizer phase fit in it down to about
78 Mb/s, which covers the D-PHY minimum of 80 Mb/s, the block's minimum lane
rate. An enabled lane's buffer reaching 7 entries, as seen from the core,
ends the window early, so a stopped lane does not overflow the others at the
full rate. In a monitored run at 900 Mb/s with four byte times of skew the
leading lanes held at most 4 entries while they waited. With a lane clock
stopped in mid-packet the fullest buffer of the others reached 11 of its 16
entries on the write side (14 with the earlier mark of 10), and no byte was
dropped.

Outside a packet a start mark that waits alone is timed in its own lane's
byte times. Each elastic buffer pulses ``read_arrival`` when its synchronized
write pointer steps, and the merge keeps for each lane the spacing ``S``,
the least spacing of its arrivals since the lane last stayed idle for 48
cycles (14 or more reads as 14), whatever the merge is doing. Every LP gap
between packets is that long, so a packet's start is timed from its own
burst, while the rest of a lane burst that broke for a few byte clocks is
timed from the bytes of the packet before the break. That rest holds only a
start mark and an end mark, which bytes with ``rx_valid`` low can hold far
apart. A start whose own arrival and the arrivals behind it all came while
the merge was still in a packet or an abort is timed too. Arrivals are write
pointer steps, so entries queued in a buffer cannot shorten a spacing. The
window runs from the load of the first start mark that waits outside the
packet, also while the merge is still in the packet, ends after ``4S + 8``
cycles, at most 64, and only shrinks while the same start waits:

- One spacing reads at most one cycle short of a byte time ``B``, so
  ``B <= S + 1``. Four byte times and the 3 cycles of synchronizer spread
  that the full window leaves at 80 Mb/s need ``4(S + 1) + 3`` cycles before
  the last start mark is loaded, which is ``4S + 8`` with the load.
- At 80 Mb/s ``S`` is at least 14 and the window stays at 64 cycles. At
  450 Mb/s it is at most 20 cycles and at 900 Mb/s at most 16.
- The rest of a lane burst that broke near the end of a packet reaches its
  head by about ``F + B + 3``, where ``F`` is the packet's last ``rx_active``
  fall, and is dropped ``4S + 8`` cycles later, or when the merge leaves the
  packet if that comes later. The next packet's first start mark reaches its
  head at about ``F + 50 + 3B + 3``, so the margin is about ``42 + 2B - 4S``
  cycles, 16 at 80 Mb/s and over 30 from 450 Mb/s up. With the full window
  counted from the end of the packet the next packet's start marks would
  join the rest, and the next packet would be lost as well.

Chirp buffer schedule
---------------------

Each channel has its own chirp buffer, a two-port 256x32 RAM that holds one
chirp and is the FFT's first-stage delay. Port A takes the unpacker's sample
writes and the difference write-backs. Port B takes the FFT's reads. The RAM
has no conflict handling, so the two ports never access one address in one
cycle. An assertion (``one_address``) in ``csirx_chirp_ram`` checks it at
every clock edge out of reset and scan mode, and ``csirx_delay_ram`` has the
same check for the stage-2 RAM.

A chirp is written at up to one sample per cycle. When it is complete and its
CRC is good, the buffer reads it out in 512 cycles, counted from its first
read (count 0):

.. list-table::
   :header-rows: 1

   * - Count
     - Port B
     - Port A
     - To stage 2
   * - ``2n`` (``n`` = 0 to 127)
     - read ``x[n]``
     -
     -
   * - ``2n + 1``
     - read ``x[n+128]``
     -
     -
   * - ``2n + 3``
     -
     - write ``x[n] - x[n+128]`` to ``n+128``
     - ``x[n] + x[n+128]``
   * - ``257 + 2n``
     - read ``n+128``
     -
     -
   * - ``259 + 2n``
     -
     -
     - the difference at ``n+128``
   * - 255
     - ``admit[v]`` rises for the next chirp
     -
     -
   * - 514
     - the next chirp may start reading, its count 0 at 515
     -
     -

A stage-1 output stays in its register for the two cycles of the datapath's
step. The next chirp's ``chirp_start`` comes at count 255 at the earliest, so
its sample ``i`` is written at count ``256 + i`` or later. The hazards, and
how they are closed:

- **Write-backs against new samples on port A.** Write-backs have priority,
  and a sample that meets one waits in a one-word holding register in front
  of port A. The last write-back is at count 257, so it can meet only sample
  1. Samples keep arriving at one per cycle until the payload ends, so the
  held word then stays one cycle behind, and every later sample of the chirp
  is written one cycle late. ``sample_ready`` stays high.
- **New samples against difference reads.** Address ``128 + n`` is read at
  ``257 + 2n`` and rewritten by the next chirp at ``385 + n`` or later. The
  writer gains one address every two cycles, so the last address is the
  tight one. It is read at count 511 and rewritten at 512 or later.
- **New samples against sum reads.** Addresses 0 to 127 are read by count 254
  and rewritten from count 256.
- **Write-backs against reads.** The write-back of ``n+128`` at ``2n + 3``
  comes after its sum read at ``2n + 1`` and before its difference read at
  ``257 + 2n``.

No count puts one address on both ports, which is what the assertion checks.
The packet layer takes the first sample five cycles after ``chirp_start``, so
at the earliest start the first sample arrives at count 260, after the last
write-back. The holding register covers any faster source.
In the general form, a write-back latency ``L_w`` after the read of
``x[n+128]`` leaves ``ceil(L_w / 2)`` write-backs inside the next chirp's
writes, and the holding register must be that deep. Here ``L_w`` = 2.

Admission threshold
~~~~~~~~~~~~~~~~~~~

The packet layer samples ``admit[v]`` in the cycle in which it decides a chirp
header, and raises ``chirp_start`` in that cycle if the chirp is admitted. The
chirp buffer raises ``admit[v]`` from registers when it is empty and its
previous chirp has reached count 255, and keeps it high until the channel's
next ``chirp_start``. A chirp starting at count 254 would need
``sample_ready`` to fall for one cycle, and one at 253 would write address 255
in the cycle of its read (the assertion fires, which was seen with a lowered
threshold), so the buffer refuses from 254 down and the unpacker is never
stalled.

The buffer is full in the cycle after ``chirp_end`` (good CRC) and starts
(``go``) when its holding register is empty, its own previous read has reached
count 514, and at one datapath the shared datapath is free. Count 0 follows
``go`` by one cycle. With ``E`` the cycle of ``chirp_end`` and ``T`` that of
count 0:

.. code-block:: text

   two datapaths   T = max(E + 2, T_same + 515)
   one datapath    T = max(E + 2, T_same + 515, T_other + 512)

where ``T_same`` is the previous chirp of the same buffer and ``T_other`` the
last chirp of the other buffer. At one datapath a buffer may go once the other
has reached count 511 (its last output is at 513), and when both are ready the
one that did not go last goes first. A buffer whose chirp waits is not empty
and does not admit.

Measured between the ``chirp_start`` of two chirps of one channel, with the
datapath free, the admission threshold is therefore

.. code-block:: text

   THETA = max(L + 257, 515)   core cycles

where ``L`` is the time from the previous chirp's ``chirp_start`` to its
``chirp_end``. At the array boundary ``L`` is at least 257 (the first sample in
the cycle after ``chirp_start``, 256 samples, ``chirp_end`` in the cycle after
the last), which gives 514, and 515 when chirps follow each other at the
threshold. The packet layer takes the first sample five cycles after
``chirp_start`` and ends the chirp after the CRC check of the word that
follows the last sample. A chirp whose header is decided before the threshold
is refused, counted as an overrun and reported lost.

At one datapath the chirps of both channels also share the datapath, one every
512 cycles at most. Chirps keep ``T = E + 2`` as long as consecutive chirps of
either channel start at least 512 cycles apart. When they come faster, each
chirp waits longer in its buffer, the buffer stays full, and the channel's next
chirp is refused.

.. list-table::
   :header-rows: 1

   * - Margin
     - 450 Mb/s, one datapath
     - 900 Mb/s, two datapaths
   * - ``L``, measured with the four lanes on one clock and no HS trail (by
       the phase of the sync byte's edge); one or two trail bytes add up to 2
     - 518 or 519
     - 262
   * - ``THETA`` for one channel
     - 775 or 776
     - 519
   * - start to start of one channel's chirps
     - 1,132
     - 616
   * - margin against ``THETA``
     - 356
     - 97
   * - start to start of consecutive chirps, against the 512 cycles of the
       shared datapath
     - 566, margin 54
     - not shared

At 900 Mb/s and one datapath, a channel alone still meets ``THETA``, but
alternating chirps 308 cycles apart overrun the shared datapath, which takes
one chirp per 512 cycles, so at most about 60% of the chirps are admitted and
the rest are refused. At slower lanes ``L`` and the spacing grow together by the
packet time, so the margins grow.

``THETA`` holds between consecutive chirps of one channel, across a frame
boundary too. When a frame ends on channel 0 and the next frame's channel 0
chirp follows its frame start at once, the two chirps of channel 0 are
``P + 2Q`` apart (672 cycles at 450 Mb/s, 412 at 900 Mb/s), under ``THETA``
(775 and 519). That chirp is refused as an overrun and its position is
reported lost. A transmitter that leaves at least ``THETA - P - Q`` from the
frame start to the next chirp (157 cycles, 1.05 us, at 450 Mb/s and 159 at
900 Mb/s with two datapaths) keeps it.

The first result (output position 0) leaves the array at ``T + 277`` or
``T + 278`` (the datapath's step phase), 279 or 280 cycles after
``chirp_end`` when the datapath is free, and the last 510 cycles later. The
testbench runs chirps of one channel at ``THETA`` (admitted) and at
``THETA - 1`` (overrun counted, no bin of an admitted chirp corrupted), at one
datapath in CI and at two from a package copy. A short RAW12 packet of the other channel
(a length error) sits between them, so that the position order holds, the
shared datapath is free and the spacing is reached with D-PHY gaps.


FFT arithmetic
--------------

This section is the bit-exact definition that the reference model
(``model/``) and the RTL share. It is written on arrays of 256 complex
integers in stream (time) order. Position ``p`` after the last stage holds
bin ``bitrev8(p)``.

Stages come in four pairs ``t`` = 1 to 4 (stages ``2t-1`` and ``2t``) with
block size ``M = 256 / 4^(t-1)`` (256, 64, 16 and 4). For every block of ``M``
consecutive positions:

1. BF2I (stage ``2t-1``). For ``i`` = 0 to ``M/2 - 1``, with ``a = x[i]`` and
   ``b = x[i + M/2]``, ``y[i] = R(a + b)`` and ``y[i + M/2] = R(a - b)``.
2. BF2II (stage ``2t``). Within each half-block of ``M/2`` positions (``h`` = 0
   for the first half, 1 for the second), for ``i`` = 0 to ``M/4 - 1``, with
   ``a = y[i]`` and ``b = y[i + M/4]``, let ``b' = b`` if ``h`` = 0 and
   ``b' = -j*b = (b.im, -b.re)`` if ``h`` = 1. Then ``z[i] = R(a + b')`` and
   ``z[i + M/4] = R(a - b')``. The ``-j`` is exact and part of the
   full-precision sum, ahead of ``R``.
3. Twiddle (after pairs ``t`` = 1, 2 and 3 only). For position ``q`` in the
   block (0 to ``M - 1``), let ``g = q div (M/4)``, ``m = q mod (M/4)`` and
   ``r = [0, 2, 1, 3][g]``. Then ``z[q] = TW(z[q], W[(m * r * (256/M)) mod 256])``.

.. list-table::
   :header-rows: 1

   * - Step
     - Pair distance
     - Output width per component
     - Rule
   * - input (RAW12)
     -
     - 12
     -
   * - stage 1, BF2I, ``M`` = 256
     - 128
     - 13
     - full precision
   * - stage 2, BF2II
     - 64
     - 14
     - full precision
   * - TW1, index ``m * r``
     -
     - 14
     - ``TW``, saturate to 14 bits
   * - stage 3, BF2I, ``M`` = 64
     - 32
     - 15
     - full precision
   * - stage 4, BF2II
     - 16
     - 16
     - full precision
   * - TW2, index ``4 * m * r``
     -
     - 16
     - ``TW``, saturate to 16 bits
   * - stage 5, BF2I, ``M`` = 16
     - 8
     - 16
     - ``R``, keep 16 bits
   * - stage 6, BF2II
     - 4
     - 16
     - ``R``, keep 16 bits
   * - TW3, index ``16 * m * r``
     -
     - 16
     - ``TW``, saturate to 16 bits
   * - stage 7, BF2I, ``M`` = 4
     - 2
     - 16
     - ``R``, keep 16 bits
   * - stage 8, BF2II
     - 1
     - 16
     - ``R``, keep 16 bits

All values are two's complement, and every rule acts on each component.

- **Full precision** (stages 1 to 4). ``R(v) = v``. The output widths above
  hold every sum exactly.
- **Rounding** (stages 5 to 8). ``R(v) = (v + 1) >> 1`` with an arithmetic
  shift (floor), on the 17-bit sum. The result is the low 16 bits, bits
  [16:1] of ``v + 1``. The one value ``v = 65535`` gives 32768, which wraps to
  -32768. There is no saturation here.
- **Twiddle table.** ``W[k] = (c, d)`` with
  ``c = floor(16384 * cos(2*pi*k/256) + 0.5)`` and
  ``d = floor(-16384 * sin(2*pi*k/256) + 0.5)``, both 16-bit signed.
  ``model/gen_twiddle.py`` generates ``rtl/csirx_twiddle_rom.sv`` from it.
- **Twiddle product.** ``TW((a, b), (c, d)) = (sat(floor((a*c - b*d + 8192) / 16384)),
  sat(floor((a*d + b*c + 8192) / 16384)))``, with ``sat`` clamping to the
  output width (14 bits at TW1, 16 at TW2 and TW3).

The chirp buffer stores input samples as {I, Q} of 12 + 12 bits and
first-stage differences as 13 + 13 bits. The stage-2 delay RAM stores words of
14 + 14 bits, because in the second half of each 128-position block it holds
the stage-2 differences ``a - b'``. Each delay line likewise holds words of its
stage's output width. ``res<v>_data`` is {I[15:0], Q[15:0]} of the stage-8
output, the DFT divided by 16.


Delay line banks
----------------

A delay line of depth ``D`` must give at each step the word that entered
``D`` steps earlier. As one shift register, every stored word moves at every
step although only one word enters and one leaves, so the line's flops and
the clock branches below its gate switch at every step. In release 1.2 the
1,952 delay-line flops of a partition took 8.2 of its 38.0 mW at the
typical corner, by sign-off's power report of the release 1.2 run
(``runs/power_1_3.rst``).

Each line is therefore split into ``B`` banks of ``D / B`` words, each a
shift register behind its own clock gate. Word ``n`` after the reset goes
into bank ``n mod B``, so a bank shifts at every ``B``-th step, and the tail
of the bank that takes the next word is the oldest word of the line. A turn
counter of ``log2 B`` bits (reset to 0, counted up at each step) opens that
bank's gate with the step and selects its tail onto ``dout`` through a
``B``-input multiplexer. Every count is a legal turn, so an upset of the
counter, like an upset of a stored word, only disturbs the words that leave
within ``D`` steps. A one-hot ring was rejected for that reason: two hot bits
would load two banks with each word and OR their tails until the next
reset.

.. list-table::
   :header-rows: 1

   * - Line
     - Depth
     - Width
     - Banks
     - Line flops clocked at a step
   * - ``u_delay3``
     - 32
     - 30
     - 4 of 8 words
     - 240 of 960
   * - ``u_delay4``
     - 16
     - 32
     - 4 of 4 words
     - 128 of 512
   * - ``u_delay5``
     - 8
     - 32
     - 2 of 4 words
     - 128 of 256
   * - ``u_delay6``
     - 4
     - 32
     - 2 of 2 words
     - 64 of 128
   * - ``u_delay7``
     - 2
     - 32
     - 1 (as before)
     - 64 of 64
   * - ``u_delay8``
     - 1
     - 32
     - 1 (as before)
     - 32 of 32

- Timing. Steps come every second cycle, but nothing is timed as a
  multicycle. The select is the turn register, so ``dout`` is one
  multiplexer after the flops, ahead of the butterfly's adders. Each turn bit
  drives the select of 30 or 32 bits and the gate decode, which placement
  buffers. The gate enable is the step ANDed with the decoded turn.
- Reset. The turn restarts at bank 0, while the words are not reset, as
  before. Words held across a reset then leave in bank order rather than in
  the order of entry. They are stale for the restarted FFT in the same way
  as the unknown contents after power-up: a stage combines a word only with
  data of its own block, and the positions counters restart with the next
  chirp. From the ``D``-th step after a reset on, the line gives exactly the
  words a single shift register gives, cycle by cycle.
- Equivalence. For every depth used, a formal miter against the release 1.2
  line (same ``din`` and ``enable``, any initial contents and any turn, resets
  at any time) proves ``dout`` equal at every cycle once ``D`` steps have
  passed since the start or the last reset (``make rtl-proofs``). The block
  testbench is unchanged.
- Scan. Each bank gate is opened by ``scan_mode``, as every gate in the
  block, and the turn flops are on the chains. Each bank's bit lines get
  their own scan flop at the head, 440 heads in all against 190 before. A
  gate's enable is not observed by scan, since ``scan_mode`` holds the gate
  open in capture too; this holds for every gate of the block, and the
  miters and the mutants cover the enables.
- Area. The line flops stay 1,952. Added per partition: 8 gates, 6 turn
  flops and the output multiplexers (62 bits of four inputs, 64 bits of
  two). The two-word line of stage 7 stays one bank, since two banks would
  save 0.07 mW for about 700 um^2. Synthesis of the banked partition gives
  383,490 um^2, 2,259 um^2 above the same synthesis of release 1.2 (381,231
  um^2) and 2,150 um^2 above the frozen netlist of e791c3c (see `Area
  budget`_). The 250 more
  scan heads add about 3,600 um^2 after scan, 0.6 points at placement.


Bank sets and DSP beats
-----------------------

Bank set ``b = 2p + v`` holds channel ``v`` of port ``p`` in two 256x64
single-port SRAMs, four slots of one chirp each. The FFT delivers bins ``j``
and ``j+128`` as consecutive outputs (positions ``2m`` and ``2m+1`` carry
bins ``j`` and ``j+128`` with ``j = bitrev8(2m)``, 0 to 127), so the bank set
combines them into one 64-bit word and writes one word every four cycles.

- Slot ``c`` (0 to 3), bin pair ``j`` (0 to 127) is stored in SRAM
  ``(c + j) mod 2`` (``u_ram0`` or ``u_ram1``) at address ``{c[1], j[6:0]}``.
- The word is {bin ``j+128`` [63:32], bin ``j`` [31:0]}, each bin
  {I[15:0], Q[15:0]}.
- Bin pair ``j`` of slots ``2k`` and ``2k+1`` therefore lies in different
  SRAMs at one address and is read in one cycle.

A 2-bit write phase counts 0 to 3, and it is 0 in the first cycle after the
top's core logic leaves reset. Each bank set and the read port keep their own
copy, cleared by the same reset, so the copies are always equal. Port ``p``'s
two bank sets write only in cycles of phase ``p``, and DSP reads of port ``p``
use the other three phases, so a bank SRAM never sees a read and a write in
one cycle. Write combining holds the first bin of a pair and queues the word to
the next write phase of its port.

A DSP beat is 256 bits. The request address ``dsp_req_addr = {p[1:0], k, j[6:0]}``
reads slot pair ``k`` (slots ``2k`` and ``2k+1``), bin pair ``j``, of both
channels of port ``p`` from the four SRAMs of bank sets ``2p`` and ``2p+1`` at
address ``{k, j}``.

.. list-table::
   :header-rows: 1

   * - ``dsp_rsp_data`` bits
     - Channel
     - Slot
     - Field
   * - [63:0]
     - 0
     - ``2k``
     - {bin ``j+128``, bin ``j``}
   * - [127:64]
     - 0
     - ``2k+1``
     - {bin ``j+128``, bin ``j``}
   * - [191:128]
     - 1
     - ``2k``
     - {bin ``j+128``, bin ``j``}
   * - [255:192]
     - 1
     - ``2k+1``
     - {bin ``j+128``, bin ``j``}

Requests go into a register queue, so ``dsp_req_ready`` depends only on the
queue and skid-buffer occupancy. Responses return in request order, and the
skid buffer covers the read pipeline, so ``dsp_rsp_ready`` may fall in any
cycle without loss.

``csirx_core_regs`` keeps a full and a lost flag for each slot of each
channel. Cycles are counted in core edges after the edge ``E`` at which the
partition's output register shows the event.

- The full flag is set at ``E + 3`` after ``res<v>_last``. The chirp's last
  bin pair reaches the SRAM at most three cycles after that, and any DSP read
  that follows the flag through ``irq`` or an AXI read reaches the SRAM
  later.
- The full flag is cleared at ``E + 3`` after ``res<v>_first`` of the next
  chirp on that slot. That chirp's first bin pair is written at ``E + 5`` to
  ``E + 8`` (the first cycle of port ``p``'s write phase), so the clear leads
  every write of the new chirp by 2 to 5 cycles.
- If the flag was still set at that clear and software does not clear it in
  the same cycle, the chirp is a slot overrun, recorded at ``E + 4``. A full
  set never raises an overrun, because the same chirp's first output cleared
  the flag 510 cycles earlier.
- A lost position sets the slot's lost flag and clears its full flag, unless
  a full set on that slot comes in the same cycle, which wins. A later full
  set does not clear the lost flag. Software clears both (write one to
  clear), and a set by hardware wins over a clear in the same cycle.

Software reads SLOT_STATUS, reads the beats and reads SLOT_STATUS again. A
full bit that is still set in the second read proves that no beat of that
slot met the next chirp when ERROR_FLAGS bit 9 (slot overrun), clear at the
first read, is still clear, because a beat reaches the DSP pins at least six
cycles after its request is accepted and every SRAM read that can see the new
chirp follows the clear. A chirp that overwrites the slot and completes
within the read sets the full bit again, and the overrun records it, since
the full bit was still set when its first result came. A bit that is clear
in the second read may also follow an intact read, and software treats the
slot as torn.


Chirp numbering and slots
-------------------------

Chirps are numbered per port from one position count, so that a burst that
cannot be read still moves the count and later chirps keep their numbers.

- A frame begins at a frame-start packet on channel 0's virtual channel. The
  position count ``k`` then restarts at 0. From the core reset to the first
  frame start, positions count from 0 with ``frame_base`` 0, as if a frame had
  begun at the reset.
- A burst whose header is readable (good or corrected) is classified by its
  header. A chirp (RAW12 on a channel's virtual channel) takes the next
  position, also when it is aborted, fails its CRC or is refused. A readable
  short packet, or a readable long packet that is not a chirp, takes none,
  even when it is aborted. A RAW12 packet on a virtual channel of neither
  channel is such a long packet.
- A burst whose header cannot be read (uncorrectable, or aborted before its
  four header bytes) is classified by its length. The merge counts the words
  of the burst that carry a byte, up to 128, and for a burst aborted before
  its header it counts the bytes of the lowest lane that showed a start
  mark, trail bytes included. A burst of at least 128 words takes the next position and is lost. A
  shorter one takes none, and an uncorrectable header then pulses
  ``sts_header_error`` only. A chirp is 194 words and a short packet one word
  and a few trail words, so 128 separates them with margin either way, and a
  chirp cut after two thirds of its bytes still takes its position. Note that
  another long packet of 506 bytes or more with an unreadable header is taken
  for a chirp.
- A burst in which no lane shows the sync byte is never seen and takes none,
  and a start mark dropped alone on one lane is no burst.
- Position ``k`` belongs to channel ``k[0]`` and chirp number ``n = k >> 1``.
- A chirp on the other channel's virtual channel skips one position, which is
  reported lost, and pulses ``sts_sequence_error``. The rule holds for every
  RAW12 packet of a channel, length errors included, so the packet's own loss
  is reported on its own channel. If both channels are set to one virtual
  channel, channel 0 takes it, and chirps at odd positions are skips.
- A frame end, a frame start on channel 1's virtual channel and every other
  short packet leave ``k`` unchanged.
- A position that does not end as a good chirp (unreadable burst, header
  error, deskew abort, CRC error, length error, admission overrun, sequence
  skip) pulses ``sts_chirp_lost[ch]`` with its slot.

The slot is ``(frame_base + n) mod 4``, shared by both channels. The ring of
four slots continues across frames. ``frame_base`` is 0 after the core reset,
and each frame that follows a frame with at least one position (skipped
positions included) starts at the slot pair after the last slot used,
``frame_base = {~last_slot[1], 1'b0}``. After an empty frame it is
unchanged. ``sts_frame_start`` reports it, and
FRAME_STATUS shows it. ``frame_base`` is always even, so a slot pair always
holds chirps ``n`` and ``n+1`` of one frame with ``n`` even, and a DSP beat
never pairs chirps of different numbers or frames.

Short bursts with unreadable headers therefore move nothing:

- An uncorrectable frame end leaves the next frame's base as it was.
- An uncorrectable frame start is not seen, so the next frame's chirps go on
  counting in the old frame. They are skipped only where the channel order
  breaks.
- An unreadable short packet inside a frame moves no position, so later
  chirps keep their numbers and slots.

One case is still open. If channel 0 and channel 1 of one chirp each reach
a single lane only, both start marks are dropped without a position, so the
next chirp takes their positions and slot and no sequence error shows it.

DSP drain deadline
~~~~~~~~~~~~~~~~~~

A slot pair is complete when the last of its four chirps (channel 1 of chirp
``n+1``) has its last bin pair written. It is overwritten, one bin pair at a
time, by the next chirp that maps to slot ``2k`` on channel 0. Both chirps go
through the same pipeline, so output position ``2m+1`` of each is written a
fixed time after its packet starts. The last bin pair of the completing chirp
is written 508 cycles (127 bin pairs of four cycles) after its first, so the
time from completion to the first overwrite is ``D = Delta - 508``, where
``Delta`` is the time from the start of the completing packet to the start of
the overwriting one. Bin pair 0 is overwritten first, and bin pair
``bitrev8(2m)`` has ``4m`` cycles more.

Within a frame the overwriting packet is five positions after the completing
one. Across frames, the frame end and frame start packets add ``2Q``, and the
new frame's first pair is the pair used before the old frame's last pair. If
that last pair holds ``u`` positions (1 to 4), the older pair is overwritten
by the new frame's position 0 after ``Delta = (u + 1) P + 2Q``. The last pair
itself is overwritten by the new frame's position 4, after ``5P + 2Q``.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Traffic
     - ``Delta``
     - ``D`` at 450 Mb/s, one datapath (``P`` = 566, ``Q`` = 53)
     - ``D`` at 900 Mb/s, two datapaths (``P`` = 308, ``Q`` = 52)
   * - within a frame
     - ``5P``
     - 2,322
     - 1,032
   * - across frames, ``u`` = 4 (an even number of chirps per channel, six
       for example)
     - ``5P + 2Q``
     - 2,428
     - 1,136
   * - across frames, ``u`` = 3 (the frame ends on channel 0 of an odd chirp
       number, so the new frame's position 0 is refused)
     - ``5P + 2Q``
     - 2,428
     - 1,136
   * - across frames, ``u`` = 2 (an odd number of chirps per channel, three
       for example)
     - ``3P + 2Q``
     - 1,296
     - 520
   * - across frames, ``u`` = 1 (the frame ends on channel 0 of an even
       chirp number, so the new frame's position 0 is refused)
     - ``3P + 2Q``
     - 1,296
     - 520
   * - for comparison, slots restarting at 0 in every frame, six chirps per
       channel
     - ``P + 2Q``
     - 164
     - none

A frame that ends on channel 0 (``u`` = 1 or 3) has its next chirp of
channel 0 refused when it follows the frame start at once (see `Admission
threshold`_). The new frame's position 1 then overwrites the older pair
first, after ``(u + 2) P + 2Q``. The refused position is reported lost when
its header is decided, and that clears channel 0's full flag of slot ``2k``
about 800 cycles before an admitted chirp would have written there (the
packet, the FFT and the write pipeline). At 450 Mb/s the flags can therefore
prove that slot intact only for a read that ends within about 1,060 cycles
of completion at ``u`` = 3, and at ``u`` = 1 never, because the flag clears
before the pair completes. The lost flag reports that slot instead.

At 450 Mb/s the DSP must therefore read a completed slot pair within 2,322
cycles (15.5 us) when every frame holds an even number of chirps per channel,
and otherwise within 1,296 cycles. A pair needs 128 beats,
which take at least 171 cycles in the three read phases of its port. Slower
lanes give more time. A sequence error can advance the position count
without a packet and shorten ``Delta``. That case is reported by the sequence
error flag and, where data is lost, by the slot overrun flag. A read that
misses the deadline returns the newer chirp's bins, and the second read of
SLOT_STATUS with the slot overrun flag (`Bank sets and DSP beats`_) shows
which slots were read intact.


Register map
------------

The registers are 32 bits on a 12-bit byte address. Port ``p`` (0 to 3) has
its block at ``0x100 * (p + 1)``. Unmapped addresses read 0 and ignore
writes, and reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4353_5201
   * - 0x004
     - CONFIG
     - RO
     - [3:0] ``FFT_DATAPATHS``, [7:4] ports (4), [11:8] lanes per port (4)
   * - 0x008
     - IRQ_STATUS
     - RO
     - [3:0] port ``p`` has a full flag set, [7:4] port ``p`` has one of
       ERROR_FLAGS bits [11:1] set (bit 0, ECC corrected, raises no
       interrupt)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS, reset 0
   * - base + 0x00
     - PORT_CTRL
     - RW
     - [3:0] lane enables (reset 0), [5:4] virtual channel of channel 0
       (reset 0), [9:8] virtual channel of channel 1 (reset 1)
   * - base + 0x04
     - SLOT_STATUS
     - RW1C
     - [3:0] channel 0 full, slots 0 to 3; [7:4] channel 1 full; [11:8]
       channel 0 lost; [15:12] channel 1 lost
   * - base + 0x08
     - FRAME_STATUS
     - RO
     - [1:0] first slot of the current frame, [31:16] frames started (wraps)
   * - base + 0x0C
     - ERROR_FLAGS
     - RW1C
     - [0] ECC corrected, [1] header error, [2] CRC error, [3] deskew abort,
       [7:4] lane overflow per lane, [8] chirp overrun (admission), [9] slot
       overrun, [10] sequence error, [11] length error
   * - base + 0x10
     - ECC_CORRECTED
     - RO, write clears
     - [15:0] saturating count
   * - base + 0x14
     - HEADER_ERRORS
     - RO, write clears
     - [15:0] saturating count
   * - base + 0x18
     - CRC_ERRORS
     - RO, write clears
     - [15:0] saturating count
   * - base + 0x1C
     - DESKEW_ERRORS
     - RO, write clears
     - [15:0] saturating count
   * - base + 0x20
     - OVERRUNS
     - RO, write clears
     - [15:0] saturating count of chirp overruns plus slot overruns
   * - base + 0x24
     - CHIRPS
     - RO, write clears
     - [15:0] saturating count of good chirps, both channels

``irq`` is the OR over the eight bits of IRQ_STATUS AND IRQ_ENABLE,
registered on ``axi_clk``.

Release 1.4 takes ERROR_FLAGS bit 0 out of IRQ_STATUS. A corrected header
was received normally and is counted in ECC_CORRECTED, so software has
nothing to do for it, and with the error interrupt enabled every single-bit
upset on any lane used to wake the DSP's driver. Bit 0 still sets, reads and
clears as before. Release 1.4 made the change in metal (Release 1.4 metal
ECO, below), and since release 1.5 it is in the RTL of ``csirx_port_status``.
The flags and counters are held on ``core_clk`` in ``csirx_core_regs`` and
read as levels on ``axi_clk``. The access rules (write strobes, clears, and a
set meeting a clear) are part of the interface specification.

The core registers run on the free-running core clock, and in release 1.2
their 783 flops took 4.96 mW, the most per flop in the block, although
their contents change only on an AXI write or an event (the same run). Every group that can
hold still is clocked through a ``csirx_clock_gate`` of its own, opened by
``scan_mode`` in test. Each group keeps its next-state logic, and its gate
opens in every cycle in which that logic could change it, so the gated
register holds only where the free-running one would have reloaded its own
value. Every gate is also held open from the reset to the first edge after
it by one register of its own (``reset_open_q``), since in simulation a
register whose reset was already low at the start would otherwise see no
edge that takes it, and the resets runs from random start states found
FRAME_STATUS left at its start value. The reset net itself is kept off the
gates' enables, where it would be a data path of 45 loads before its tree
is built. The frame, control and IRQ_ENABLE registers keep their load
conditions, so that the open edge after the reset leaves them as they are.

.. list-table::
   :header-rows: 1

   * - Group (per port unless stated)
     - Flops
     - Gate opens on
   * - six event counters
     - 6 x 16
     - the counter's clear, or any of its events
   * - frame slot and frame count
     - 18
     - the registered frame start
   * - lane enables and VC0 ID, VC1 ID
     - 6, 2
     - a control write with byte strobe 0, with byte strobe 1
   * - full and lost flags of the eight slots
     - 16
     - a slot clear, a chirp's first or last result, a lost position
   * - error flags
     - 12
     - an error clear, or any registered error event
   * - IRQ_ENABLE (block)
     - 8
     - its write with byte strobe 0

That gates 608 of the 783 flops behind 45 gates. The event registers and
the write decode load every cycle and keep the free clock. A formal miter
against the release 1.2 ``csirx_core_regs`` (``scan_mode`` low) proves the
outputs equal at every cycle from reset, and each group's enable is shown
to cover every change of its next-state logic.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
     - Reaches
   * - ``core_clk``
     - west
     - 6.666 ns (150 MHz)
     - reference
     - every partition and the top
   * - ``axi_clk``
     - west
     - 13.332 ns (75 MHz)
     - ``core_clk`` divided by 2, rising edges aligned, timed as synchronous
     - ``u_axi_regs``
   * - ``phy<p>_lane<l>_byte_clk`` (partition ``lane<l>_byte_clk``)
     - south
     - 8.888 ns at 900 Mb/s
     - asynchronous to every other clock
     - one lane receiver and the write side of its elastic buffer
   * - ``scan_clk``
     - west
     - 40 ns (25 MHz)
     - scan shift only
     - every register, through the clock muxes

The block has two modes, ``func`` and ``shift`` (scan shift with full scan).
Every clock root goes through a ``csirx_clock_mux``, which selects
``scan_clk`` while ``scan_mode`` is high. A partition has five roots (core and
four lanes) with the core mux inside the partition. The top has two (core and
AXI), and its core mux also drives the partitions' ``core_clk`` pins, so
``core_clk`` has one root.

- ``axi_clk`` to ``core_clk`` paths are timed as synchronous. The ``axi_clk``
  tree is balanced to the ``core_clk`` insertion of the registers it
  exchanges data with, which are placed together at the west end of the strip.
- Byte-clock crossings are Gray pointers and two-stage synchronizers only,
  bounded by ``set_max_delay -ignore_clock_latency 3.0`` with the hold check
  cut (see `Timing exceptions`_).
- Core events reach the register file as sticky flags and counters on
  ``core_clk`` and are read as levels on ``axi_clk``. An AXI write that clears
  one acts in exactly one core cycle.
- In ``shift`` every output has an output delay on ``scan_clk``, and the SRAMs
  are disabled (``MEN`` = 0).
- At the top both clock muxes take ``scan_clk`` from the net of its port
  buffer, so that in ``shift`` the core and AXI trees start together, and the
  ``scan_clk`` nets are kept from repair from placement on. In the functional
  mode ``scan_clk`` is a data net, which repair would otherwise buffer or
  split in front of one mux alone (``runs/spare_cells.rst``).


Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low, asserted asynchronously and
released synchronously. Every register either has an asynchronous reset or
none (the delay lines), but for the AXI slave's two held-channel flags, which
the AXI reset clears at an edge.

- ``core_rst_n`` goes through a ``csirx_reset_sync`` (two flops, cleared by
  the pin, D = 1) on ``core_clk`` to the top's core logic, then through the
  reset register in each ``u_port_edge`` and one more register inside the
  partition. Both registers are cleared by their input and take D = 1, so
  every partition leaves reset on the same edge.
- ``axi_rst_n`` goes through a ``csirx_reset_sync`` on ``axi_clk`` to the AXI
  slave and the ``irq`` register.
- ``u_core_reset_axi_sync`` is a ``csirx_reset_sync`` on ``axi_clk`` whose
  input is the AND of both synchronizer outputs, so either reset clears the
  AXI slave's view of the core reset at once. One register of the slave
  samples that view at every ``axi_clk`` edge, and each AXI ready output is
  its ready register ANDed with it. A core reset between edges therefore
  takes the readies away only at the next edge, where the master, which the
  core reset does not reset, sees them as the slave does. The AXI reset,
  which the master shares, clears the ready registers at once.
- The write command registers to the core (toggle, address, data, strobes)
  are cleared by the core reset only. Address and data follow the bus in
  each cycle in which their channel is not held, so their loads depend only
  on the held flags, which change at edges. An AXI reset that falls between
  edges can then change only the toggle, and a write takes effect in full or
  not at all.
- A lane's reset is a core register that follows the lane's enable bit and
  is cleared by the partition reset. It clears the core side of the elastic
  buffer and, through a ``csirx_reset_sync`` on the byte clock, the byte side.
- In ``scan_mode`` each synchronizer and reset register passes its input pin,
  which the tester holds inactive, and the lane resets are forced off on both
  sides of the buffer, so shifting never resets a domain.

The core reset's release clears some 5,000 registers along the strip, so its
synchronizer drives them through a tree of its own, built by the layout flow
on the final placement (``flow/scripts/core_reset_tree.tcl``):

- The loads of the bypass mux are split by channel (C0, C1, C2) and by the
  strip column above each partition, into twelve regions. Each port edge's
  reset register falls into the C0 region of its own column.
- Each region's loads are cut into compact groups of at most eight, each
  group gets a buffer at its centre, and the buffers are grouped again up to
  one root for the region, three or four levels in all. A trunk of two levels
  joins the twelve roots at the mux.
- Both synchronizer stages and the mux stand in C0 under the trunk's root, in
  the middle of the strip, so the longest branch spans half the strip.
- ``core_rst_n`` reaches the two stages and the five bypass muxes through a
  tree of the same kind, rooted at its port buffer.
- Repair leaves these trees alone, as it does the scan enable tree.
- Inside each partition the reset register and its bypass mux clear about
  1,540 registers (1,535 in release 1.2 and the six delay-line turn
  flops). They get a tree of the same kind, one region for each part of
  the SRAM stack under a one-level trunk, built on the partition's global
  placement (``flow/scripts/port_reset_tree.tcl``) in place of the 26
  levels of buffers that timing-driven placement had put on the net.

There is one synchronizer, so every region leaves reset on the same edge.

Release, counted in edges after the edge at which the pin is seen high:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Logic
     - Leaves reset
   * - top's core logic (bank sets, read port, core registers)
     - after the 2nd core edge
   * - partition ``core_rst_n`` pins, from the edge registers
     - at the 3rd core edge
   * - ``dsp_req_ready``
     - rises at the 3rd core edge
   * - partition logic
     - after the 4th core edge
   * - AXI ready outputs after the core reset
     - at the 3rd ``axi_clk`` edge after the top's core logic, which is the
       7th or 8th core edge depending on the ``axi_clk`` phase
   * - AXI ready outputs after the AXI reset
     - at the 5th ``axi_clk`` edge
   * - ``irq`` after the AXI reset
     - follows IRQ_STATUS and IRQ_ENABLE again at the 3rd ``axi_clk`` edge
   * - a lane's byte side
     - at the 2nd rising byte-clock edge after its lane reset register
       rises (the 3rd if the first synchronizer stage resolves late), which
       needs its enable bit

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every register of the map takes its reset value, IRQ_ENABLE included.
       Lanes are disabled and the virtual channels return to 0 and 1, flags,
       counters and every slot's full and lost flags clear, ``frame_base``
       and the write phase return to 0, and the DSP queue and skid buffer
       empty, so accepted requests get no response. Every lane reset is
       asserted, so the byte sides reset too and the ``enable`` outputs go
       low. ``dsp_req_ready`` is low. The AXI slave keeps its state (a held
       channel, a pending response), holds its ready outputs low from the
       first ``axi_clk`` edge at which it sees the reset, and answers SLVERR
       to a write that the core reset interrupts, also one taken at that
       edge. SRAM contents are
       kept but no longer flagged full.
   * - ``axi_rst_n``
     - The AXI slave returns to reset and drops every transaction without a
       response. ``irq`` is low during the reset and follows IRQ_STATUS and
       IRQ_ENABLE again at the 3rd ``axi_clk`` edge at which ``axi_rst_n`` is
       seen high. A write whose second channel was accepted still takes
       effect, because its command and hand-off registers are cleared by the
       core reset only. The core keeps receiving, and every register of the
       map is kept.
   * - lane enable bit cleared
     - That lane's receiver and elastic buffer reset on both sides, its
       ``enable`` output goes low and its bytes are ignored. A packet in
       progress on the port is aborted as a deskew error, and the port
       receives nothing while any lane is disabled.

Minimum lengths:

- ``core_rst_n`` must be low for at least 4 ``core_clk`` cycles.
- ``axi_rst_n`` must be low for at least 4 ``axi_clk`` cycles.

Assertion needs no clock. Each stage is cleared asynchronously by the one
before it and stays cleared until a clock edge after its clear input rises,
so the clear reaches every register, a stopped byte clock included, and the
release takes the depths above. The minimum of each reset is the depth of its
longest release chain in its own clock:

- core reset, 4 core edges: the two synchronizer stages, the partition edge
  register and the partition register. The lane byte-side synchronizers
  follow from the lane reset registers and add no core edge to it.
- AXI reset, 4 ``axi_clk`` edges: the two synchronizer stages and the two
  stages of the core reset's view on ``axi_clk``, which the AXI reset also
  clears. The slave's register that samples that view releases the readies
  one edge later (the 5th), but the AXI reset clears it at once, so it needs
  no longer pulse.

A pulse of that length holds every stage of the chain in reset for at least
as long as the chain is deep, and a core reset of 4 cycles spans two
``axi_clk`` edges, so the AXI side's view of it is cleared and released like
an AXI reset. The testbench applies each reset at exactly these lengths, alone
and together, from a random start state, in mid-traffic and in each cycle of a
transfer between clocks, and makes an access in the first cycle after each
reset ends.


Floorplan
---------

.. code-block:: text

    north: DSP read port pins                                    3,200 um
    +------------------------------------------------------------------+
    | C2  read port, channel 0 read side, 33 rows  (S4 pins face north) |
    | S4        | S4        | S4        | S4        4 x 4 SRAMs,         |
    | S3        | S3        | S3        | S3        784 x 119 um         |  strip
    | C1  channel 1 bank sets, 22 rows (S3 pins face south, S2 north)   |  907 um
    | S2        | S2        | S2        | S2                            |
    | S1        | S1        | S1        | S1                            |
    | C0  port edges, channel 0 writes, registers, 44 rows (S1 south)   |
    +--------------+--+--------------+--+--------------+--+--------------+
    | port 0       |20| port 1       |  | port 2       |  | port 3       |
    |  result regs |  |              |  |              |  |              |
    |  3 RAMs      |  |  777 um      |  |              |  |              |  1,194 um
    |  FFT 0       |  |              |  |              |  |              |
    |  lane rx 0-3 |  |              |  |              |  |              |
    +--------------+--+--------------+--+--------------+--+--------------+
    south: PHY 0 to 3 pins in lane order; west: AXI, clocks, resets, scan

- The die is 3,200 x 2,120.74 um (6.786 mm^2). The partitions sit in a row
  on the south edge, each above its PHY, and the lane receivers and the
  packet logic line the south edge under their pins. Two rows run under the
  partitions for the PHY port buffers, each between its PHY pin and the
  partition pin above it, and the partitions stand 15.54 um above the die's
  edge. The channels between
  partitions are 19.80 um, and every origin stays on the 0.48 um site grid.
- A partition's three macros are 703 um wide and stack across it. From the
  south come chirp RAM 0 (pins south, onto FFT 0), the stage-2 RAM mirrored
  onto chirp RAM 0's back (pins north, into the channel) and chirp RAM 1
  (pins south, into the channel). At one datapath chirp buffer 1 feeds FFT 0,
  so its logic and the stage-2 butterfly both stand in the channel, each at
  the pins of its own RAM. Chirp RAM 1's back faces the north edge, where six
  rows hold the result and status registers under their pins. The rows are
  shared by register area, since synthesis names registers by their module but
  not the gates between them: 199 south, 10 in the channel and 6 north (the
  north keeps at least six rows for the wires to its pins). Placed, the south,
  channel and north come out at 73.6%, 67.8% and 48.3% in release 1.6, with
  the channel and the north held to the placer's target density during
  global placement (below) (``make floorplan-check``,
  ``runs/port_floorplan_1_2.rst``).
- Timing-driven placement keeps FFT 0's later stages south of the stack.
  Without it the placer drew stages 7 and 8 into the channel towards the
  result registers. It did so once more with the netlist of release 1.5
  (channel 0.927, global routing failed with 789 nets across it), so soft
  blockages now hold the channel and the north rows to the density that
  global placement aims at, the netlist's own density plus
  ``PLACE_DENSITY_LB_ADDON``.
- The SRAMs obstruct Metal1 to Metal4 over their whole area, so every signal
  that passes the stack uses the two side gaps of about 35 um each, which are
  left free of rows. The ``res0_*`` pins sit on the east half of the north
  edge and ``cfg_*`` and ``sts_*`` on the west half, to split that traffic
  between the gaps.
- The top strip has one column of four bank SRAMs above each partition, for
  that port's two bank sets, in back-to-back pairs so that every SRAM faces
  one of the channels C0, C1 and C2. From the south, column ``p`` holds bank
  set ``2p``'s ``u_ram0`` (S1, onto C0), bank set ``2p+1``'s ``u_ram0`` (S2,
  mirrored, onto C1), bank set ``2p+1``'s ``u_ram1`` (S3, onto C1) and bank
  set ``2p``'s ``u_ram1`` (S4, mirrored, onto C2).

.. list-table:: Macro and partition positions (lower left corner, um)
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
   * - ``u_port<p>``
     - R0
     - 15.84 + 796.80 p
     - 15.54 (to 1,209.84)
   * - S1, ``u_bank_set<2p>.u_ram0.u_sram``
     - R0
     - 12.00 + 796.80 p
     - 1,391.04
   * - S2, ``u_bank_set<2p+1>.u_ram0.u_sram``
     - MX
     - 12.00 + 796.80 p
     - 1,512.00
   * - S3, ``u_bank_set<2p+1>.u_ram1.u_sram``
     - R0
     - 12.00 + 796.80 p
     - 1,742.58
   * - S4, ``u_bank_set<2p>.u_ram1.u_sram``
     - MX
     - 12.00 + 796.80 p
     - 1,863.54 (to 1,982.32)
   * - in the partition, ``u_fft_array.u_chirp_buffer0.u_ram.u_sram``
     - R0
     - 36.96
     - 763.56
   * - in the partition, ``u_fft_array.u_fft0.u_stage2_ram.u_sram``
     - MX
     - 36.96
     - 903.42
   * - in the partition, ``u_fft_array.u_chirp_buffer1.u_ram.u_sram``
     - R0
     - 36.96
     - 1,028.16 (to 1,165.13)

- Channel 1 combines its writes in C1 from the edge-registered ``res1_*``
  (43 wires cross the lower pair) and never writes across a pair. Channel 0
  combines in C0, and its one write bus (the 64-bit word, address and
  enables, about 75 wires) goes north to ``u_ram1`` on C2.
- Each channel's registers form a placement group. C0 holds the partition
  edges, channel 0's write side, ``u_core_regs``, ``u_axi_regs``, the reset
  synchronizers and the clock muxes. C1 holds channel 1's bank sets. C2 holds
  ``u_read_port`` and the read side of channel 0's ``u_ram1``. Logic whose
  inputs all come from one channel joins it, and the middle fifth of each
  channel's rows is left open for logic between channels and for buffers.
- C1 takes at least 23 rows for its wiring along the strip, and C0 and C2
  share the rest by cell area. The SRAM rows snap to the row grid, which can
  take a row from C1, so C1 asks for more until it holds its 23 wiring rows
  between its keep-outs: it asks for 24, and C0, C1 and C2 hold 44, 23 and 32
  rows, with 9, 5 and 6 of them open in the middle.
- The read stage of every bank SRAM sits in the channel that the SRAM faces.
  By the read select's port order, channel 0's merged words end in the west
  half of the strip and channel 1's in the east half, under their DSP pins.
- On the north edge come ``dsp_req_*``, ``dsp_rsp_valid`` and
  ``dsp_rsp_ready``, then ``dsp_rsp_data`` with the two slots of a channel
  alternating bit by bit (bit ``i`` beside bit ``i+64``), channel 0 (bits
  127:0) in the west half and channel 1 (bits 255:128) in the east half. The
  west pins (AXI, clocks, resets, scan and ``irq``) lie beside C0, alternating
  Metal3 and Metal5.
- TopMetal1 is the only vertical layer over the SRAM rows, about 240 tracks
  per column. The data flow needs about 160 nets per column across the lower
  pair, not only the read data, because the write bus and ``res1_*`` cross
  too, and at most 197 nets cross a pair in one column. Global routing gives
  Metal2 a low adjustment in the gaps between SRAM columns and Metal4 and
  Metal5 5%. TopMetal1's wires are 1.64 um wide and keep 1.64 um on a
  2.28 um track pitch, so only two of the three tracks of a gcell can carry
  wires side by side, and global routing keeps a third of them. Without that
  the router rested with up to 3,197 violations over the SRAM pairs on three
  builds of release 1.2. Detailed routing ends with no violation, and the
  repair rounds route again any net that an incremental route leaves in
  violation.
- A column of short rows, one at each row level that holds no other row,
  stands at the core's east edge beside ``u_port3`` and the end SRAMs, under a
  placement blockage, with its rails joined to a Metal2 pair. Sign-off's
  legality check gives its verdict only when every row level holds a row
  (``runs/top_placement_legal.rst``).
- SRAM keep-outs are 10 um at the pin edges and sides, 2 um at every back
  edge (which has no pins), between the backs of a pair too, and 2 um round
  the partitions. In the partition a chirp RAM's pin edge keeps two rows
  (7.56 um) and the stage-2 RAM's one row, and the keep-outs reach the core's
  sides.
- Partitions route signals on Metal1 to Metal5. The top routes signals up to
  TopMetal1.

.. figure:: images/evreux_csirx_routed.png
   :width: 640
   :alt: Routed top, four partitions along the south edge under the strip of 16 bank SRAMs

   The routed top. The partitions are drawn as their abstracts.

.. figure:: images/csirx_port_routed.png
   :width: 320
   :alt: Routed partition, the SRAM stack in the north part above the logic

   The routed partition: chirp RAM 0, the stage-2 RAM and chirp RAM 1 from
   the south, with the lane receivers along the south edge.

Area budget
~~~~~~~~~~~

Utilization is the synthesized standard-cell area, before scan and before
the floorplan's timing repair, over the area of the rows. The rows leave out
the SRAMs and their keep-outs, and the keep-outs reach both sides of the
core, so the rowless side gaps beside the stack are not counted. The
specification asks for a starting utilization of 62% in the partitions.

A full partition row is 772.32 x 3.78 um (2,919.37 um^2). The core holds
314 rows (1,186.92 um), and the partition is 777 x 1,194.30 um with 3.78 um
below the core and 3.60 um above it (``runs/port_floorplan_1_1.rst``). The
stack with its keep-outs takes 99 rows, since the two chirp RAMs' pin edges
keep two rows each and the stage-2 RAM's one, and 215 rows are left for the
cells. The stage-2 RAM has a quarter of a chirp RAM's words and the pins of
two 32-bit ports. The synthesized partition of release 1.7 (22,386 cells,
389,281 um^2) starts at 62.0% of them, 62.02% (``make utilization``). With
10 um in front of each pin edge the stack took 103 rows, and the same
netlist would start at 63.2% of 211.

.. list-table::
   :header-rows: 1

   * - Partition item
     - Area (mm^2)
     - Share of the rows
   * - outline 777 x 1,194.30 um
     - 0.928
     -
   * - core, 772.32 x 1,186.92 um (314 rows)
     - 0.917
     -
   * - SRAM stack with keep-outs, 99 rows
     - 0.289
     -
   * - rows for standard cells, 215
     - 0.628
     -
   * - synthesized cells, before scan
     - 0.389
     - 62.0%
   * - placed, with scan flops, port and repair buffers
     - 0.457
     - 72.8%
   * - routed, with the clock trees, the reset tree and hold repair
     - 0.494
     - 78.6%
   * - two datapaths (four macros), synthesized before scan
     - 0.620
     - 99%

The two-datapath row is the reason for ``FFT_DATAPATHS`` = 1. That partition
synthesized to 35,550 cells, 84% of the 0.742 mm^2 that the earlier 777 x
1,440 um outline left beside four macros, and placed at 95% there, where
repair did not converge (``runs/port_first_placement.rst``). At 62% it would
need about 136 more rows and a fourth macro, some 600 um more height, and the
die would pass 7 mm^2. A delay line holds words of its stage's output width,
so stages 3 to 8 of one datapath hold
``2 * (32*15 + 16*16 + 8*16 + 4*16 + 2*16 + 1*16)`` = 1,952 bits, of which 440
are bank heads with scan flops (190 in release 1.2, with one bank a line).

The top's strip is sized by its wiring and not by its cells. The partitions
of release 1.0, 260.82 um shorter than planned, freed exactly 69 rows of the
top. We placed the top with 0 to 69 of them kept in the strip, and the route
estimate fell from 12,493 at none to 149 at 45, with no gain beyond (168 at
69). The strip keeps 45 rows, 906.96 um from the partitions' top to the
core's. With the 1,194.30 um partitions of release 1.1 the freed height is
245.70 um (65 rows), and the die shrinks by the other 20. The core then ends
at 15.54 + 1,194.30 + 906.96 = 2,116.80 um and the die 3.94 um above it.

.. list-table::
   :header-rows: 1

   * - Top item
     - Plan (680 um strip, 40 um channels)
     - As built
   * - die
     - 3,260 x 2,120 um, 6.91 mm^2
     - 3,200 x 2,120.74 um, 6.786 mm^2
   * - partitions, channels between them
     - 777 x 1,440 um, 40 um
     - 777 x 1,194.30 um, 19.80 um
   * - strip height
     - 680 um
     - 906.96 um
   * - 16 bank SRAMs, 784 x 119 um, with keep-outs
     - 1.79 mm^2
     - 1.67 mm^2
   * - rows for the top's standard cells
     - 0.43 mm^2
     - 101 rows of 3,194.88 um, 1.220 mm^2
   * - synthesis, 12,004 cells, 0.31 mm^2 before scan
     - 72%
     - 25%
   * - the same with scan flops, 0.38 mm^2
     - 89%
     - 31%
   * - placed, routed (``runs/top_closure.rst``)
     - not placed
     - 0.451 mm^2 (37%), 0.522 mm^2 (43%)

The plan's strip would have been about 90% full before its clock tree, which
does not place or route. The die as built stays 0.21 mm^2 under the
specification's 7 mm^2. The two rows of port buffers under the partitions
cost 11.34 um of height (three rows, since the third falls to the
partitions' keep-out).


Power
-----

- Partitions carry their grid on Metal5 (horizontal, across the SRAMs'
  Metal4 supply pins) and TopMetal1 (vertical), with supply pins on
  TopMetal1.
- The top distributes power on TopMetal2, joined to the partitions'
  TopMetal1 pins, and has vertical straps of its own over its channels.
- A TopMetal1 pair runs up the middle of each channel between partitions,
  3.9 um from either partition, and on through the gap between the SRAM
  columns above it. It joins the TopMetal2 straps over the partitions to the
  strip's grid. Without it VDD and VSS were cut off at the four partitions.
- TopMetal2 lines wider than 5 um keep 5 um to any neighbour that runs beside
  them for more than 50 um, straps and rings included. We measure this on the
  final layout.
- Static IR drop is limited to 3% per rail. The drops of the two levels add,
  so each level gets 1.5% of the supply of the corner at which it is
  measured (16.2 mV at the slow corner's 1.08 V), with the activity of the
  sustained workload.


Clock trees and timing budgets
------------------------------

Every setup target is at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is checked at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 0.2 ns
     - 50 ps
   * - byte clocks
     - 0.3 ns
     - 50 ps
   * - ``axi_clk``
     - 0.4 ns
     - 50 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Budget
     - Limit
     - Split
   * - ``core_clk`` insertion, west pin to any flop or SRAM
     - 5.1 ns
     - 2.6 ns from the west pin to a partition's ``core_clk`` pin, 2.0 ns
       inside a partition, 0.5 ns margin
   * - ``core_clk`` skew, block-wide
     - 0.7 ns
     - 0.2 ns inside a partition, 0.35 ns over the top's own registers and
       SRAMs and the offsets between the partitions' clock pins, 0.15 ns
       margin (first split 0.35, 0.2 and 0.15; review finding C1). In
       release 1.2 the top's own sinks span 0.342 ns at the slow corner and
       each partition 0.169 ns, and the block's skew is 0.505 ns (review
       finding D4). In release 1.3 they are 0.360, 0.226 and 0.404 ns, so
       each partition is 0.026 ns over its share and the block 0.30 ns
       under its limit
   * - byte-clock insertion
     - 2.7 ns
     - aim 1.0 ns, at most 2.0 ns at the capture and pointer registers for
       the front-end latency
   * - byte-clock skew within a lane
     - 0.5 ns
     -
   * - each of the 32 Gray buses (16 lanes, write and read pointer), datapath
       delay at both corners
     - 3.0 ns
     -
   * - the same, bit-to-bit skew
     - 0.5 ns
     -
   * - pin to merged word, last-arriving lane
     - 10 core cycles
     - see `Front-end latency`_

- The DSP subsystem balances its read port to the ``core_clk`` latency, and
  the top's tree starts from the partitions' latency in their timing views.
  The partition's SRAMs get a small clock lead for their read paths (below),
  the top's none.
- The tree builder's skew bound is 0.12 ns in a partition, inside its 0.2 ns
  share, and 0.25 ns at the top. The partition's core clock mux stands inside
  the north pin, and its loads are split by the part of the SRAM stack that
  they stand in (south, channel and north). Each part gets a tap buffer at the
  centre of its loads, which the builder takes as the root of that part's
  tree and balances against the others, so that no tree net takes loads on
  both sides of an SRAM. A clock gate whose registers stand in more than one
  part (FFT 0's step gate, whose stage-2 registers are in the channel) gets a
  tap for each part other than its own. The mux and the taps are held where
  they were put, since the builder otherwise took the mux south and fed the
  channel from there. The builder joins the mux to the taps by a trunk of its
  own through the side gaps, whose wire is the delay that levels the parts,
  and the partition's insertion comes to about 2.1 ns, over its 2.0 ns share
  and well inside the block's 5.1 ns (review finding E2). There is no clock
  balance after routing (``runs/port_floorplan_1_2.rst``).
- The builder left the parts' trees up to 0.17 ns apart on the placement's
  wires, and routing brings the south part's registers 0.063 to 0.078 ns
  earlier than that estimate (three layouts), the channel's and the north's
  within 0.01 ns. After the tree, each root tap whose registers' median, with
  0.07 ns taken off in the south, is earlier than the latest tap's by over
  half a lag buffer's delay gets up to three ``sg13g2_buf_8`` lag buffers in
  front of it. A clock gate's tap into another part stands beside its gate,
  so that the gate's output, of the smallest size, drives a short wire and
  the tap the one round the stack. Routed, the parts' medians then lie
  within 0.08 ns and the partition's skew is 0.177 ns, set by the SRAMs'
  lead (``runs/port_route_1_7.rst``).
- IHP's fanout limit of 8 caps a leaf at 8 sinks, and the builder's leaf
  clusters are at most 80 um across in a partition and 120 um at the top.
  At 60 um the partition's leaves held 4.7 sinks on average (1,078 tree
  buffers) and the top's 3.1 (2,133). Of the sizes tried on the partition,
  80 um gave the least clock power (6.41 mW, against 6.77 mW at 60 um and
  7.27 mW at 100 um, where the builder chose larger buffers on longer leaf
  wires), and 120 um took 1.7 mW off the top's (``runs/power_1_3.rst``).
- An SRAM clock pin at the top joins the nearest leaf with room in the
  channel that its pins face. Where that leaf is over 100 um away, the SRAM
  gets a copy of the nearest leaf driver of its channel beside its pin, fed
  from that driver's input, so that it is clocked at the leaf's depth. In a
  partition an SRAM gets a buffer in front of its clock pins only where it
  leads the registers' median by over 0.25 ns on the placement's wires,
  since the stack's routed clock nets come out later than that estimate.
  An SRAM that leads the median by less than 0.11 ns there takes its clock
  through a buffer of its own on its leaf buffer's input net, about 0.05 ns
  earlier, because its read path needs the lead and routing brings the
  stack's SRAMs about 0.06 ns later than the estimate: release 1.4's SRAMs
  led by 0.02 to 0.11 ns and its partition kept 0.42 ns of setup, while a
  release 1.5 netlist whose stage-2 RAM came 0.02 ns after the median kept
  0.11 ns on that RAM's read path. Taken from that net without the buffer,
  one level up, an SRAM came 0.17 ns ahead once routed and set the
  partition's skew.
- The lag buffers in front of each partition's ``core_clk`` pin bring the
  middle of its inner tree to 0.2 ns ahead of the mean of the top's
  registers on the placement's wires, because routing moved the partitions
  0.15 to 0.27 ns later against the top in two builds.
- The core reset synchronizer is an ordinary sink of the top's tree. Its
  release reaches the latest of its loads about 2.6 ns after its clock
  through the tree of `Resets`_, so the recovery keeps over 3 ns at the slow
  corner with no clock lead (run record Core reset distribution).
- The PPI changes 1.0 to 3.5 ns after its byte clock's rising edge at the pin.
  The 1.0 ns minimum must exceed insertion plus hold at the capture flops, so
  we aim at 1.0 ns of byte-clock insertion. Each extra 0.1 ns costs hold
  buffers on 40 inputs per partition (four lanes of eight data bits,
  ``rx_valid`` and ``rx_active``).
- Pointer registers and their first synchronizer stages are placed together
  in the lane's region to hold the Gray bus delay and skew.
- At the slow corner the SRAMs give read data 5.2 to 5.3 ns after the clock
  (5.6 ns with the derate), which leaves about 0.5 ns of the 6.666 ns cycle.
  Read data is therefore registered at the macro pins with nothing in
  between.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode fixes ``scan_mode`` and ``scan_en`` by case analysis (0 and 0 in
``func``, 1 and 1 in ``shift``). Port budgets count from the mean clock
arrival at the registers (``at_mean_arrival``), except the PPI inputs, which
count from their byte clock's pin. ``axi_clk`` and ``core_clk`` have no
exception between them. These are all the exceptions of the four constraint
files.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode, level
     - Exception and what it covers
     - Reason, and what stands for it
   * - ``func``, both
     - ``set_max_delay 3.0 -ignore_clock_latency`` from every register of
       the level (at the top, from every register outside the partitions)
       to every scan input (``*/SCD``)
     - ``scan_en`` is held 0, so no scan input is captured, but the
       library's scan-input checks carry no condition on the enable. Where a
       chain changes clock tree through a lockup latch these paths cross
       clocks, and the bound keeps every such endpoint constrained. The
       ``scan_in`` ports keep their port budget. The partitions' scan
       outputs feed the heads of the top's chains on the same core tree
       across the strip, so those paths keep the ``core_clk`` period.
   * - ``func``, both
     - ``set_false_path -hold`` from every register to every scan input
     - Proof: ``scan_en`` is held 0 by case analysis, so every scan flop's
       multiplexer selects D and no scan input is captured. The routed
       netlist of each level is proved equal to its RTL with ``scan_en`` at 0
       (``make equiv-final-port equiv-final-top``), so no register or output
       depends on a scan input in this mode. The hold of these paths is
       checked in ``shift``, which has no such cut.
   * - ``func``, partition
     - ``set_max_delay 3.0 -ignore_clock_latency`` to the first stages of the
       write and read pointer and overflow toggle synchronizers
       (``u_lane_rx*.u_buffer.u_*_sync.meta_q*/D``)
     - The pointers cross between a lane's byte clock and ``core_clk`` in
       Gray code, so one bit changes per step and a first stage that samples
       a change takes the old or the new value. The overflow toggle flips
       once per dropped byte. The bound keeps each bus settled within a
       cycle with little skew between bits (the specification's 3.0 ns and
       0.5 ns). The testbench runs every lane on its own clock phase
       and frequency offset.
   * - ``func``, partition
     - ``set_false_path -hold`` to the same first stages
     - The two clocks are asynchronous, so a first stage has no hold
       relation to its launching clock. The second stage takes a resolved
       value.
   * - ``func``, partition
     - ``set_max_delay 3.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from the elastic buffer storage (``storage_q``) to
       ``core_clk``
     - The core reads the storage directly. An entry is written two core
       edges before the synchronized write pointer admits it, so the bound
       keeps it settled at the read, and the read never takes an entry while
       it changes.
   * - ``func``, partition
     - ``set_max_delay 3.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` to the clear pins of the lane's byte-side reset synchronizer
     - The lane reset leaves the core domain and clears the byte-side
       synchronizer asynchronously. Its release is timed on the byte clock by
       the synchronizer's own stages.
   * - ``func``, top
     - ``set_max_delay 3.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``core_rst_n`` and ``axi_rst_n``
     - Both resets are asynchronous and reach only the clear pins of the
       reset synchronizers in C0 and the scan bypass muxes of these and of
       the port edges' reset registers. The release is timed in each
       synchronizer's own clock. ``+test=resets``, ``+test=reset_sweep`` and
       ``tests/reset_four_state.sh`` cover the resets at their minimum
       length.
   * - ``shift``, partition and flat block
     - ``set_false_path -hold`` from every register to the D pin of every
       scan flop (``sg13g2_sdf*``), the synchronizer first stages among them;
       in the flat block from the ports too, as the top cuts them at the
       partitions' pins
     - Proof: ``scan_en`` is held 1 by case analysis, so in shift every scan
       flop takes its scan input and its D input is never captured.
       ``tests/scan_shift.sh`` flushes a walking one and random bits through
       every chain of both placed levels, and a captured D input would change
       the bits that come out. The scan inputs (SCD), the plain delay-line
       flops, whose D pins are links of the chains, and the lockup latches
       keep their hold checks, and so do the partition's own ports, whose
       setup its tester budget times. Without the cut the byte trees, which clock
       about 0.9 ns before the core tree in shift, failed the first stages,
       and the shift repair put 196 hold buffers on such D pins
       (``runs/shift_hold_cut.rst``).
   * - ``shift``, top on the partitions' shift views
     - ``set_false_path -hold`` to the partitions' PPI and ``cfg_*`` pins,
       and through their ``sts_*``, ``res0_*`` and ``res1_*`` pins
     - Proof: ``scan_en`` is held 1 by case analysis. These pins meet only
       D inputs of scan flops (the partition's lane capture and configuration
       registers, the top's edge registers), and in shift every scan flop
       takes its scan input, as ``tests/scan_shift.sh`` shows for every
       chain. The flat timing cuts the same holds at the flops. The cut is
       made only where the partitions are timed by their shift views (the
       shift pass of the route repair and ``make flow-checks-top``), and not
       in sign-off, which times the top on the functional views.


Scan
----

Every register but the spare flops (see Spare cells) is on a scan chain, in
the ``shift`` mode on ``scan_clk``.

- A partition has eight chains. The top has eight, ``scan_in[i]`` to
  ``scan_out[i]``, each running through chain ``i`` of ``u_port0``,
  ``u_port1``, ``u_port2`` and ``u_port3`` in that order and then through
  the top's own registers. The partitions so keep the scan inputs that the
  RTL gives them, and only the top's scan outputs are rewired.
- Chains are ordered by clock tree, with a lockup latch wherever a chain
  changes tree.
- Delay-line flops stay plain cells. Each bit line of a bank is scanned
  through its own shift path, with one scan flop at its head (element 0 of
  the bank in ``line_q``) and the bank's clock gate opened by its test
  enable (``scan_mode``).
- The reset synchronizers and reset registers are on the chains and are
  bypassed by their pins in ``scan_mode``, so no shifted value resets a
  domain.
- In the RTL the partition drives ``scan_out`` to 0 and the top wires the
  partitions in series. The flow inserts the scan flops and stitches the
  chains.

A scan shift simulation (``tests/scan_shift.sh``) shifts a walking one and
random bits through every chain of the placed partition and the placed top.
It traces the chain lengths from the netlists, checks them against the
stitching's report, and passes with every reset register on the chains (13
per partition and 10 in the top). The same shift of the partition must fail
when the test enable of any one of its 17 clock gates is tied low in a copy
of the netlist (``tests/scan_fault.sh``), since that gate's registers then
shift only when its functional enable happens to be high.


Spare cells
-----------

The job after release 1.2 is a metal-only ECO, so both levels keep spare
cells that can be wired in by changing metal and vias alone. We keep about 1%
of each level's routed cells as spares. Release 1.1 routed 28,084 cells in
the partition and 26,228 in the top (``make utilization``, fill and antenna
diodes left out), which asks for 281 and 262 spares. They come in groups of
ten, so that a fix finds every kind of cell within one group's reach: 28
groups (280 cells) in the partition and 26 (260) in the top. Each level's
configuration sets the count and the mix (``SPARE_GROUPS``,
``SPARE_GROUP_CELLS``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Partition, per group and in all
     - Top, per group and in all
     - What a fix takes it for
   * - ``sg13g2_inv_2``
     - 2, 56
     - 2, 52
     - a wrong polarity, the most common one-gate fix
   * - ``sg13g2_buf_4``
     - 1, 28
     - 1, 26
     - a long ECO wire or a hold fix, up to the fanout limit of 8
   * - ``sg13g2_nand2_2``
     - 2, 56
     - 1, 26
     - a missing term of an enable or a condition
   * - ``sg13g2_nor2_2``
     - 1, 28
     - 1, 26
     - the same in the other polarity
   * - ``sg13g2_xor2_1``
     - 2, 56
     - 1, 26
     - CRC, ECC and Gray-code logic
   * - ``sg13g2_mux2_2``
     - 1, 28
     - 2, 52
     - a select or a bypass in a datapath
   * - ``sg13g2_sdfrbpq_1``
     - 1, 28
     - 2, 52
     - a missing state or pipeline bit

- Two-input gates and inverters together make any small function, so they
  are the bulk. The gates are of size 2, since an ECO wire is longer than a
  placed one, and the top's dont-use list bars the size-1 buffer and
  inverter anyway.
- The partition's logic is 10% XOR and XNOR gates (2,942 of 28,084: the
  CRCs, the header ECC and the Gray pointers), the top's under 1%. The top is
  mostly selection (read port, bank sets) and 19% flops (5,023 of 26,228,
  against 16% in the partition), so its groups take a second mux and a
  second flop in place of an XOR and a NAND.
- The spare flop is the scan flop that scan replacement makes of every other
  register, with an active-low reset, so that a fix can put it on a chain in
  the same ECO.

Every input is tied. Resets (``RESET_B``) go to a tie-high cell, every other
input to a tie-low cell, a flop's clock, data, scan data and scan enable
among them. The kit's Liberty limits every output to a fanout of 8, so a tie
cell serves at most eight pins of its own group. A partition group has 20
low inputs and one reset (three ``sg13g2_tielo`` and one ``sg13g2_tiehi``), a
top group 23 and two (also three and one). That adds 112 tie cells in the
partition and 104 in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Group width, cells and ties
     - All groups
     - Share of the rows
   * - partition
     - 53.76 um, 203.2 um^2
     - 5,690 um^2
     - 0.92% of 615,987 um^2
   * - top
     - 69.12 um, 261.3 um^2
     - 6,793 um^2
     - 0.56% of 1,219,741 um^2

Placement:

- The spares are added once global placement has given every cell a place
  (``PRE_RESIZE_TCL``, ``flow/scripts/spare_cells.tcl``), before repair,
  detailed placement and the clock trees, so that legalization makes room for
  them among the other cells.
- Rows that follow one another without a gap form a band. Each band gets
  groups in proportion to its row area, and at least one. In the partition
  the rows south of the SRAM stack take 26 groups, the channel between chirp
  RAM 0 and the delay RAM one, and the six rows north of the stack one. In
  the top the two rows of PHY port buffers take one, and channels C0, C1 and
  C2 take 11, 6 and 8.
- Within a band the groups stand on a grid whose pitch gives each group the
  same row area (130 to 150 um apart in the partition and 210 to 230 um in
  the top). Points in a keep-out or on a row piece too short for a group are
  dropped, and the grid is found from the block's rows, so a change of
  floorplan moves the spares with it.
- The top's channels are a single grid line high, which falls on each
  channel's open middle rows, outside its region. A group on a region's rows
  would join that region. With the groups inside the regions of C1 and C2
  instead, the top's detailed route did not close (``runs/spare_cells.rst``).
- Each group stands on one row. The detailed placer then moves spares like
  other cells, by 10 um on average in the partition.

The spares are kept from repair and from the tree builder:

- Gates, muxes, buffers, tie cells and the tie nets are dont_touch, so no
  repair sizes them, buffers their nets or takes them out.
- The flops are not dont_touch, because the tree builder stops on a
  dont_touch flop. Their clock is tied low, so no clock tree reaches them,
  their output is open, so no path ends or starts there, and their tie nets
  are dont_touch.
- Scan replacement (floorplan) and chain stitching (first global placement)
  run before the spares exist, so no spare flop is on a chain. The floorplan
  check and the scan shift simulation leave flops named ``spare_*`` out of
  their count of registers that must be on a chain.

With the spares in, the routed netlists of both levels are proved equal to
the RTL, and the flow checks, the floorplan check and the scan shift
simulation pass at both levels, with every chain as long as before. The
partition's sign-off items and margins stay met. At the top the spares moved
the placement enough to expose a split of ``scan_clk`` by repair, which is now
prevented (see Clocks and modes). The top's core tree then came out with a
block skew of 0.700 ns against the 0.7 ns limit and a flat shift hold of
-0.031 ns at the DSP read port (``runs/spare_cells.rst``). ``make
flow-checks-port`` and ``make flow-checks-top`` fail when a level's layout
does not hold every planned spare, or when a free spare has an input that no
tie cell holds.

Release 1.4 metal ECO
---------------------

Release 1.4 made the interrupt rule of the register map as a metal-only ECO
of the routed release 1.3 top: in each port one NOR input of the
``any_error`` tree moved from ERROR_FLAGS bit 0 to a tie-low net, and eight
nets were routed again on Metal2 to Metal4 (``runs/eco_1_4.rst``). Since
release 1.5 the rule is in the RTL and both levels are laid out again, so the
ECO is no longer built. Its script and sign-off configuration stay in the
tree and run at commit 106fdac.
