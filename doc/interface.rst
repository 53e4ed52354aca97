Evreux-CSIRX interface specification
====================================

Evreux-CSIRX has four PHY ports on its south edge (four lanes each, in PHY lane
order), the DSP read port on its north edge, and AXI4-Lite, clocks, resets and
scan on its west edge. This document gives what is seen at every port and
register of both levels. The register fields are in the register map of the
design plan, and the FFT's arithmetic is in its FFT section.


Top-level ports
---------------

Every budget is at the block pin. ``p`` is the port (0 to 3) and ``l`` the lane
(0 to 3). Every input is driven by a ``sg13g2_buf_4`` and every output
drives 20 fF. In ``shift`` every input and output has 10 ns of delay on
``scan_clk``.

South edge, one group per lane in lane order above partition ``p``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
   * - ``phy<p>_lane<l>_byte_clk``
     - in
     - (clock, up to 112.5 MHz)
     - insertion at most 2.7 ns, skew within the lane 0.5 ns
   * - ``phy<p>_lane<l>_rx_data[7:0]``
     - in
     - own byte clock
     - changes 1.0 to 3.5 ns after the byte clock's rising edge at the pin
   * - ``phy<p>_lane<l>_rx_valid``
     - in
     - own byte clock
     - as ``rx_data``
   * - ``phy<p>_lane<l>_rx_active``
     - in
     - own byte clock
     - as ``rx_data``
   * - ``phy<p>_lane<l>_enable``
     - out
     - ``core_clk``
     - output delay 3.0 ns

North edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
   * - ``dsp_req_valid``, ``dsp_req_addr[9:0]``, ``dsp_rsp_ready``
     - in
     - ``core_clk``
     - input delay 3.0 ns
   * - ``dsp_req_ready``, ``dsp_rsp_valid``, ``dsp_rsp_data[255:0]``
     - out
     - ``core_clk``
     - output delay 3.3 ns

The DSP subsystem balances its side to the block's ``core_clk`` insertion,
which is at most 5.1 ns.

West edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``,
       ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_araddr[11:0]``, ``s_axi_rready``
     - in
     - ``axi_clk``
     - input delay 5.3 ns
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_bresp[1:0]``, ``s_axi_arready``, ``s_axi_rvalid``,
       ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``irq``
     - out
     - ``axi_clk``
     - output delay 5.3 ns
   * - ``core_clk``
     - in
     - (clock, 150 MHz)
     - insertion at most 5.1 ns, skew 0.7 ns block-wide
   * - ``axi_clk``
     - in
     - (clock, 75 MHz, rising edges aligned with ``core_clk``)
     - balanced to the ``core_clk`` registers it exchanges data with
   * - ``core_rst_n``, ``axi_rst_n``
     - in
     - asynchronous
     - see `Resets`_
   * - ``scan_clk``
     - in
     - (clock, 25 MHz)
     -
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - ``scan_clk``
     - 10 ns in ``shift``; ``scan_mode`` is static
   * - ``scan_out[7:0]``
     - out
     - ``scan_clk``
     - 10 ns in ``shift``; in ``func`` ``scan_in`` and ``scan_out`` carry
       nothing and have 20% of the ``core_clk`` period outside

In ``shift`` the tester drives every input and samples every output on the
rising edge of ``scan_clk``. An input may change from 0 to 10 ns after the
edge. An output changes no earlier than 0 ns after the edge and is valid from
10 ns before the next one. Both times count from the mean arrival of
``scan_clk`` at the top's own registers, those outside the partitions, which
is the reference that the top is signed off against. The partitions take
``scan_clk`` at their own pins straight from the block pin, and not through
the top's clock mux, so their registers are clocked later (the mean over
every register of the block lies 0.623 ns after the top's at the slow corner,
runs shift_mode) and are left out of the reference. On the release layout the
reference lies 3.42 ns after the ``scan_clk`` pin at the slow corner and
1.44 ns after it at the fast corner (sign-off's clock arrival figures). The
flat timing of the block (``make flat-timing``) counts from the top register
nearest that mean.


Partition ports
---------------

``csirx_port`` has the lane groups on its south edge under the same names
without the ``phy<p>_`` prefix, with the same budgets. Every other port is on
its north edge and on ``core_clk``, and every port is registered inside the
partition, so a boundary path runs from a top register to a partition register
or back within one core cycle. The cycle is shared 40% outside and 60% inside
for the inputs (input delay 2.67 ns), and 60% outside and 40% inside for the
outputs (output delay 4.0 ns), both measured from the mean clock arrival at the
partition's registers. ``core_rst_n`` is among these inputs, because the top
drives it from a ``core_clk`` register and every partition must leave reset on
the same edge.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock, and the reset from the top's edge register
   * - ``cfg_lane_enable[3:0]``
     - in
     - lane enables
   * - ``cfg_vc0_id[1:0]``, ``cfg_vc1_id[1:0]``
     - in
     - virtual channel received as channel 0 and as channel 1
   * - ``sts_ecc_corrected``
     - out
     - pulse, a header had one bit corrected
   * - ``sts_header_error``
     - out
     - pulse, a header had an uncorrectable error and its burst was lost
   * - ``sts_crc_error[1:0]``
     - out
     - pulse per channel
   * - ``sts_deskew_error``
     - out
     - pulse, a burst was aborted by the merge
   * - ``sts_lane_overflow[3:0]``
     - out
     - pulse per lane, bytes were dropped at a full elastic buffer
   * - ``sts_chirp_overrun[1:0]``
     - out
     - pulse per channel, a chirp was refused by admission
   * - ``sts_sequence_error``
     - out
     - pulse, a chirp's virtual channel disagrees with its position
   * - ``sts_length_error``
     - out
     - pulse, a RAW12 packet of a channel has a word count other than 768
   * - ``sts_chirp_good[1:0]``
     - out
     - pulse per channel, a chirp was accepted for the FFT
   * - ``sts_chirp_lost[1:0]``, ``sts_lost_slot0[1:0]``, ``sts_lost_slot1[1:0]``
     - out
     - pulse per channel, a chirp position was lost, with its slot valid in
       the same cycle
   * - ``sts_frame_start``, ``sts_frame_slot[1:0]``
     - out
     - pulse, a frame started at the slot given
   * - ``sts_frame_end``
     - out
     - pulse
   * - ``res<v>_valid``
     - out
     - one range bin of channel ``v``, at most one every two cycles
   * - ``res<v>_bin[7:0]``
     - out
     - the bin's natural index
   * - ``res<v>_data[31:0]``
     - out
     - {I[15:0], Q[15:0]}, two's complement
   * - ``res<v>_slot[1:0]``
     - out
     - slot of the chirp
   * - ``res<v>_first``, ``res<v>_last``
     - out
     - first and last output of the chirp (output positions 0 and 255)
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     -
   * - ``scan_out[7:0]``
     - out
     - 0 in the RTL, the chains after scan insertion

Results leave in bit-reversed order. Output position ``p`` (0 to 255) carries
bin ``bitrev8(p)``, so positions ``2m`` and ``2m+1`` carry bins ``j`` and
``j+128`` with ``j = bitrev8(2m)``.


PHY interface
-------------

Each lane is an 8-bit PPI on its own byte clock. The block samples
``rx_data``, ``rx_valid`` and ``rx_active`` on the rising edge of the lane's
byte clock.

- A burst is the time that ``rx_active`` is high. Bytes with ``rx_valid`` low
  are ignored.
- The first valid byte of every burst must be the sync byte 0xB8. A burst
  whose first valid byte is anything else is ignored until ``rx_active``
  falls.
- A lane that leaves reset or is enabled while ``rx_active`` is high waits
  for ``rx_active`` to fall before it looks for a sync byte.
- Byte ``i`` of a packet travels on lane ``i mod 4``, and every packet is its
  own burst, starting on all four lanes with their sync bytes. The lanes may
  be skewed by up to four byte times against each other, each on its own
  clock phase.
- Lanes from 80 Mb/s up to 900 Mb/s are received and checked. With
  ``FFT_DATAPATHS`` = 1 (CONFIG bits [3:0]) a port sustains chirps on lanes
  up to 450 Mb/s, and at faster lanes the chirps that its shared datapath
  cannot take are refused as overruns.
- The byte clock may stop in LP. It must give two rising edges after
  ``rx_active`` falls and be running again when ``rx_active`` rises. The
  write side's copy of the read pointer is then stale, which shows the buffer fuller than it is, and it is current
  again two byte clocks after the clock restarts, long before the sync byte.
- A port receives only while all four of its lanes are enabled. Until then
  every byte is discarded without an error or a chirp position. Start marks
  that wait for the other lanes when a lane is disabled are discarded the
  same way.
- The merge waits for a missing lane that owes a byte of the next word for a
  skew window of 64 core cycles, which ends early when an enabled lane's
  buffer holds 7 entries as seen from the core. A start mark that waits
  alone outside a packet ends its window four spacings of its lane's entries
  plus 8 cycles after it reached the head of its lane, at most 64, where the
  spacing is the least since the lane last stayed idle for 48 cycles (design
  plan, rates), also where the merge is still in the packet then, so that
  the rest of a broken lane burst is dropped before the next packet, which
  comes at least 50 core cycles after the last ``rx_active`` fall.
- The merge reads the packet's length from its corrected header (``N = 4 +
  WC + 2`` bytes, 4 for a short packet). Every lane owes a byte of each word
  before the last, and lanes 0 to ``(N mod 4) - 1`` owe one in the last word
  (all four when ``N mod 4`` = 0). The owed lanes end in order when, in each
  word, those that still carry a byte are the lowest ones, and no owed lane
  carries a byte in a word after one in which an owed lane ended. A lane
  that owes no byte in the last word may end one byte early, in the word
  before it, if the lanes that carry a byte in that word are still the lowest
  ones. That is a CRC error.
- Bytes beyond a lane's share (trail bytes with ``rx_valid`` high, any
  number and any data, different on each lane) are not checked and are
  ignored.
- A packet is aborted when, before its last word:

  - a lane that owes a byte of the next word (any lane of the burst where
    the header is uncorrectable) stays empty past the skew window while
    another holds data,
  - a lane still in the packet shows a new start,
  - a lane is disabled while the merge is in a packet,
  - the owed lanes end out of order.

  An abort pulses ``sts_deskew_error`` once and flushes every lane to its
  next start mark. A burst whose header is uncorrectable has no known length,
  so its end order is not checked, and its aborts do count.
- Once the packet's last word has been merged (by its word count, or the
  header word of a short packet), every lane runs on to its end mark on its
  own and without a check, however long its ``rx_valid`` stays low. Only a
  lane disabled or a new start on a lane still in the burst ends the burst
  sooner. Such an abort pulses nothing and counts nothing, and the packet's
  outcome stands.
- A start mark that no other lane joins within the skew window is dropped,
  with the bytes that follow it on its lane, and is no burst, so it takes no
  chirp position. It pulses ``sts_deskew_error`` once, except between an
  abort and the next burst received on all four lanes, where it is the rest
  of a lane burst that broke and counts nothing. The same holds while any
  lane is disabled and until the first burst received on all four lanes
  after they are enabled, so a port enabled in mid-traffic shows no error
  for a partial burst. A lane whose burst breaks and starts again in
  mid-packet therefore costs one deskew error and one position (a CRC error
  and a deskew error where the lanes still end in order without its missing
  bytes), and the next packet is received.
- A burst in which two or three lanes show the sync byte is aborted before
  its header and counts one deskew error. It takes a position only when the
  lowest lane that showed its start carries at least 128 bytes (see the
  chirp numbering of the design plan). One in which no lane shows the sync
  byte is never seen.
- A lane that receives a byte while its buffer is full drops it, and
  ``sts_lane_overflow`` pulses once per dropped byte.
- ``phy<p>_lane<l>_enable`` is high while the lane is enabled and out of
  reset. It is loaded at the same core edge as the lane's reset register,
  two core edges after ``cfg_lane_enable[l]`` changes at the partition pin.
  It falls at the edge at which the lane reset asserts, and the byte side is
  cleared at once. After a rise the byte side leaves reset at the 2nd rising
  byte-clock edge (the 3rd if its first synchronizer stage resolves late),
  or later if the byte clock is stopped. Bytes sampled before that are
  ignored.


Packets
-------

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - data identifier, {VC[1:0], DT[5:0]}
   * - 1
     - WC[7:0]
   * - 2
     - WC[15:8]
   * - 3
     - {2'b00, ECC[5:0]}; bits 7:6 are ignored

The ECC covers ``D[23:0] = {byte2, byte1, byte0}``. Each parity bit is the XOR
of the data bits whose column has a 1 in that bit. The syndrome is the
received ECC XOR the computed one.

.. list-table::
   :header-rows: 1

   * - Data bit
     - Column {P5..P0}
     - Data bit
     - Column {P5..P0}
     - Data bit
     - Column {P5..P0}
   * - D0
     - 0x07
     - D8
     - 0x1A
     - D16
     - 0x31
   * - D1
     - 0x0B
     - D9
     - 0x1C
     - D17
     - 0x32
   * - D2
     - 0x0D
     - D10
     - 0x23
     - D18
     - 0x34
   * - D3
     - 0x0E
     - D11
     - 0x25
     - D19
     - 0x38
   * - D4
     - 0x13
     - D12
     - 0x26
     - D20
     - 0x1F
   * - D5
     - 0x15
     - D13
     - 0x29
     - D21
     - 0x2F
   * - D6
     - 0x16
     - D14
     - 0x2A
     - D22
     - 0x37
   * - D7
     - 0x19
     - D15
     - 0x2C
     - D23
     - 0x3B

- A zero syndrome is a good header.
- A syndrome equal to one data bit's column, or to one parity bit alone
  (0x01, 0x02, 0x04, 0x08, 0x10, 0x20), is one error. The header is corrected
  and ``sts_ecc_corrected`` pulses.
- Any other syndrome is uncorrectable. ``sts_header_error`` pulses and the
  burst is dropped. It takes a chirp position only when it is as long as a
  chirp (the chirp numbering of the design plan).

Data types
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - DT
     - Packet
     - Handling
   * - 0x00
     - frame start
     - on channel 0's virtual channel starts a frame; on any other it is
       ignored
   * - 0x01
     - frame end
     - on channel 0's virtual channel pulses ``sts_frame_end``
   * - 0x02 to 0x0F
     - other short packets
     - ignored
   * - 0x2C
     - RAW12, on channel 0's or channel 1's virtual channel
     - a chirp
   * - other values from 0x10
     - other long packets, and RAW12 on other virtual channels
     - received, CRC-checked and dropped

If both channels are set to one virtual channel, channel 0 takes it. A
packet is classified by ``cfg_vc0_id`` and ``cfg_vc1_id`` as they stand when
its header is decoded, and it keeps that channel (CRC state,
``sts_crc_error``, chirp channel, slot and samples) to its end. A change of
PORT_CTRL acts from the next header.

Long packets
~~~~~~~~~~~~

A long packet is the header, ``WC`` payload bytes and a CRC-16 of two bytes,
low byte first. The packet ends on its word count, and any bytes after the
CRC up to the end of the burst are ignored.

- CRC-16 polynomial x^16 + x^12 + x^5 + 1, processed LSB first (reflected
  0x8408), initial value 0xFFFF, no final XOR. The check value of the ASCII
  string "123456789" is 0x6F91.
- The CRC covers the payload only. Every readable long packet is checked,
  refused chirps and length errors included. A mismatch pulses
  ``sts_crc_error`` of the channel whose virtual channel the packet has, and
  of channel 0 for any other.
- A burst that ends before the packet's last CRC byte is a CRC error. A word
  that lacks a byte the packet still needs is a CRC error only when the
  burst ends after it. A packet that the merge aborts before it is complete
  gives the deskew error only, and an abort after a packet is complete
  leaves its outcome unchanged.
- A chirp is a RAW12 packet with ``WC`` = 768 (256 samples). A RAW12 packet of
  a channel with any other word count pulses ``sts_length_error``, and its
  position is lost.
- A RAW12 sample is three bytes ``b0``, ``b1``, ``b2`` with
  ``I[11:0] = {b0, b2[3:0]}`` and ``Q[11:0] = {b1, b2[7:4]}``, two's
  complement.

A 774-byte chirp puts 194 bytes on lanes 0 and 1 and 193 on lanes 2 and 3, so
its last merged word holds two bytes.

Chirp numbering, slots and frames follow the rules in the design plan
(chirp numbering and slots). A chirp whose header is decoded while its
channel is not admitted is received and CRC-checked, pulses
``sts_chirp_overrun`` and is reported lost. Consecutive chirps of one channel
need the admission threshold between their starts, across a frame boundary
too, so a frame that ends on channel 0 and is followed at once by the next
frame's channel 0 chirp loses that chirp (design plan, admission threshold).


DSP read port
-------------

The DSP reads range bins from the bank sets with 256-bit beats. The request
and the response are valid/ready channels on ``core_clk``, and a transfer
takes place at a rising edge where both valid and ready are high.

- ``dsp_req_addr = {p[1:0], k, j[6:0]}`` selects port ``p``, slot pair ``k``
  (slots ``2k`` and ``2k+1``) and bin pair ``j``. The beat holds bin pair
  ``j`` of both slots of both channels of that port, in the layout of the
  design plan (bank sets and DSP beats).
- ``dsp_req_ready`` depends only on the request queue (4 entries) and the
  skid buffer, never on the address offered. ``dsp_req_valid`` and
  ``dsp_req_addr`` are registered at the port, and ``dsp_rsp_ready`` enables
  the response register directly.
- Responses return in request order, one per request.
- ``dsp_rsp_ready`` may fall in any cycle. No beat is lost and none is
  repeated.
- While ``dsp_rsp_ready`` stays high the port returns one beat per cycle,
  except that reads of port ``p`` skip the cycles of its write phase, so one
  port alone gives three beats in four cycles.
- With an empty queue and ``dsp_rsp_ready`` high, ``dsp_rsp_valid`` rises
  six cycles after the edge that accepts the request, or seven when the read
  meets the port's write phase. Later requests queue behind it. At most ten
  requests are accepted and not yet answered: four in the request queue and
  six reads, which the skid buffer and the output register can hold.
- ``dsp_req_ready`` is low while the core is in reset, and the queue and skid
  buffer are emptied by the reset. A request that was accepted before the
  reset gets no response.

A beat carries whatever the four SRAMs hold at the moment of the read. The DSP
learns from the full flags in SLOT_STATUS which slots hold a complete chirp
and must read a completed slot pair within the drain deadline of the design
plan. It reads SLOT_STATUS, then the beats, then SLOT_STATUS again. A full
bit that is still set in the second read proves that every beat of that slot
was read intact when ERROR_FLAGS bit 9 (slot overrun), clear at the first
read, is still clear. A chirp that overwrites the slot and completes within
the read sets the full bit again, and the overrun flag records it. A cleared
full bit, or a set overrun flag, means the slot must be taken as torn,
although the read may have been intact.


AXI4-Lite
---------

The register file is an AXI4-Lite slave with 12-bit byte addresses and 32-bit
data on ``axi_clk``. Address bits [1:0] are ignored.

Writes:

- The slave takes one write at a time. Write address and write data are
  accepted independently, and each ready falls at the edge that accepts its
  channel and rises again at the edge at which the B handshake takes place.
- The write takes effect at the ``axi_clk`` edge at which ``s_axi_bvalid``
  rises, one ``axi_clk`` cycle after the edge that accepts its second
  channel. A clear that it makes acts in the core cycle that ends at that
  edge, exactly one core cycle.
- ``wstrb`` is honoured per byte for RW fields. PORT_CTRL byte 0 holds the
  lane enables and channel 0's virtual channel, byte 1 channel 1's virtual
  channel, and IRQ_ENABLE is in byte 0.
- For W1C registers and counters a write with at least one strobe set acts on
  the whole register, and a write with ``wstrb`` = 0 does nothing. A W1C field
  clears where the written data has a 1. A write to a counter clears it,
  whatever the data.

Reads:

- The slave takes one read at a time. ``s_axi_arready`` falls at acceptance,
  the registers are sampled at the next ``axi_clk`` edge, where
  ``s_axi_rvalid`` rises, and ``s_axi_arready`` rises again at the edge at
  which the R handshake takes place.
- Core flags and counters are read as levels. ``s_axi_rresp`` is always
  OKAY.

Responses and resets:

- Every access to a mapped or unmapped address is answered OKAY, except a
  write that a core reset interrupts. Unmapped addresses read 0 and ignore
  writes. Reserved bits read 0.
- A write is answered SLVERR, and changes no register, if the synchronized
  core reset (the output of the core reset synchronizer, which asserts with
  ``core_rst_n`` and releases two core edges after it) is asserted at any
  time after the ``axi_clk`` edge that accepts the write's first channel
  (address or data, whichever comes first) and before the edge at which its
  response is given. Otherwise it is answered OKAY and took effect at that
  edge. This includes a write whose address was accepted before a core reset
  and whose data could only be accepted after it.
- The response is taken from ``u_core_regs.write_taken_q``, which is loaded
  from the same write request as the decoded strobes, in the same core
  cycle, and is cleared by the same reset. OKAY therefore means that the
  core registers took the write, and a later core reset returns them to
  their reset values. Only a reset that asserts within the recovery and
  removal window of the response edge itself is left open, and there the
  strobes and ``write_taken_q`` are cleared together, so every register ends
  at its reset value with either answer.
- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at once when
  ``axi_rst_n`` asserts, and at the first ``axi_clk`` edge at which the slave
  sees the synchronized core reset asserted. They stay low until both the AXI
  slave and the core's registers have left reset, at the release times in the
  design plan (resets). A handshake at that first edge, where a ready may
  still be high, is taken by master and slave alike: a write is then answered
  SLVERR and changes no register, and a read returns the reset values, OKAY.
- During a core reset the slave keeps its state (a held channel, a pending
  ``s_axi_bvalid`` or ``s_axi_rvalid``). A read whose data is sampled during a
  core reset returns the reset values, OKAY. One sampled at the ``axi_clk``
  edge at which the core reset asserts returns, bit by bit, the old or the
  reset value.
- An AXI reset drops every transaction without a response. A write whose
  second channel was accepted before ``axi_rst_n`` fell still takes effect in
  the core registers at the next ``axi_clk`` edge, because its command and
  hand-off registers are cleared by the core reset only. One that was not
  complete has none. A write whose second channel meets an edge at which
  ``axi_rst_n`` has only just fallen takes full effect or none. Every register
  of the map, IRQ_ENABLE included, is kept.

Events and ``irq``:

- An ``sts_*`` pulse sets its flag and counts three core edges after it leaves
  the partition's register.
- A slot's full flag is set three core edges after ``res<v>_last`` leaves the
  partition's register, and cleared three core edges after ``res<v>_first``
  of the next chirp on that slot, 2 to 5 cycles before that chirp's first
  SRAM write. If the flag was still set there, the slot overrun (ERROR_FLAGS
  bit 9 and OVERRUNS) is recorded one edge later.
- FRAME_STATUS takes ``sts_frame_slot`` and counts ``sts_frame_start``.
- IRQ_STATUS bit ``4 + p`` is the OR of ERROR_FLAGS bits [11:1] of port
  ``p``. ERROR_FLAGS bit 0 (ECC corrected) still sets, reads and clears like
  the other flags and is counted in ECC_CORRECTED, but raises no interrupt.
  Release 1.3 and earlier took all twelve bits.
- ``irq`` is a register on ``axi_clk`` whose input is the OR over the eight
  bits of IRQ_STATUS AND IRQ_ENABLE. It follows at the first ``axi_clk`` edge
  after a core register changes and stays high until software clears the
  flags that cause it or their enable. It falls at once when ``axi_rst_n``
  asserts and follows again at the 3rd ``axi_clk`` edge at which
  ``axi_rst_n`` is seen high.


Resets
------

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles and ``axi_rst_n``
for at least 4 ``axi_clk`` cycles. Both are asynchronous inputs, asserted at
any time and released at any time, and they may overlap. What each does alone,
its release times and why these lengths suffice are in the design plan
(resets).

At the ports:

- During the core reset every lane ``enable``, ``dsp_req_ready`` and
  ``dsp_rsp_valid`` are low, and the AXI ready outputs from the first
  ``axi_clk`` edge after it asserts. ``dsp_req_ready`` rises
  at the 3rd core edge after ``core_rst_n`` rises, and the lane enables stay
  low until software enables the lanes.
- During the AXI reset the AXI ready outputs, ``s_axi_bvalid``,
  ``s_axi_rvalid`` and ``irq`` are low. The lanes and the DSP port keep
  working.
- After the core reset every register reads its reset value. The lanes are
  disabled until software writes PORT_CTRL again.
- An access offered in the first cycle after a reset ends waits for ready,
  which rises only when the AXI slave and the core registers have both left
  reset, and is then accepted and performed normally.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - DSP read and bank write on one bank SRAM
     - Never in one cycle. Port ``p``'s bank sets write only in phase ``p``
       of the write phase and its reads use the other three phases. A read
       that would fall in the write phase waits one cycle.
   * - DSP read of a slot that is being written
     - Returns whatever the SRAM holds, older or newer bin pairs as the
       write has progressed. The full flag is cleared 2 to 5 cycles before
       the new chirp's first write and set again after its last.
   * - DSP read right after the full flag is set
     - The flag can be set up to three cycles before the last bin pair is
       written, but a read that follows the flag through ``irq`` or an AXI
       read reaches the SRAM later.
   * - DSP read of a slot after the drain deadline
     - Returns the newer chirp's bins where they have been written. The
       slot's full flag is clear from the newer chirp's start until it
       completes, and the slot overrun flag records the overwrite, so the
       second read of SLOT_STATUS and ERROR_FLAGS shows the read as torn.
   * - Chirp-RAM port A and port B on one address in one cycle, and the same
       on the stage-2 RAM
     - Never happens by the schedule. Assertions in the RAM wrappers check
       it.
   * - A flag set by hardware and a clear by AXI in one core cycle
     - The set wins and the flag stays 1.
   * - A count and a clear of one counter in one core cycle
     - The counter holds that cycle's events, 1 for a single event. CRC_ERRORS
       and CHIRPS can take two in one cycle (one per channel) and OVERRUNS up
       to four.
   * - A count at 0xFFFF
     - The counter stays at 0xFFFF.
   * - A chirp starting on a slot whose full flag is still set and not
       cleared in the cycle of its first output
     - The data is overwritten, and the slot overrun flag (ERROR_FLAGS bit 9)
       and the OVERRUNS counter record it one edge after the full flag is
       cleared.
   * - A lost position and a full set on one slot in one cycle
     - The full set wins. Otherwise a lost position sets the lost flag and
       clears the full flag.
   * - A full set on a slot whose lost flag is set
     - The lost flag stays set, and both read 1 until software clears them.
   * - AXI read sampled at the edge at which a write to the same register
       takes effect
     - The read returns the value before the write.
   * - AXI read of a flag in the cycle that hardware sets it
     - The order is free. The read returns 0 or 1, and a later read
       returns 1.
   * - AXI access during a core reset
     - Not accepted from the second ``axi_clk`` edge of the reset on, because
       ready is low. One taken at the first edge is answered as a transfer in
       flight: a write SLVERR, a read with the reset values, OKAY
       (`AXI4-Lite`_).
   * - AXI access during an AXI reset
     - Not accepted. A transaction in flight is dropped without a response.
   * - Two DSP requests to one address
     - Each returns the SRAM contents at its own read.
