Partition layout of release 1.7
===============================

Release 1.7 changes only the deskew merge, which adds 255 um^2 to the
partition's synthesized cells (389,281 um^2), so it starts at 62.0% (62.02%)
of the same 215 rows. We laid the partition out four times from the clock
tree on, judged each at the routed database with sign-off's timing checks
(``signoff run signoff/csirx_port.toml --only slack,clocks,electrical``), and
read its ``core_clk`` arrivals on the final extraction sink by sink. All runs
ran in the main build on four threads.

Release 1.6's flow
------------------

Run A is release 1.6's flow on the new netlist. Two things went wrong.

Sign-off's timer rejected the extracted SPEF. The tree's cell script names a
clock gate's tap after the gate, and in this netlist FFT 0's delay-8 bank 0
gate, inside a generate block, had registers in two parts of the SRAM stack
for the first time. Its escaped brackets went into the tap net's name, which
the extraction writes in a form the timer cannot read::

    [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 26640, syntax error

The tap now takes a name of word characters only.

Sign-off setup was +0.199 ns, under the partition's goal of 0.3 ns. The path
runs from chirp RAM 1's read register ``read_q[3]`` through the first-stage
arithmetic back to the RAM's write data. Global placement put part of the
cone south of the stack and part in the channel, and the incremental routes
after the last repair took three of its nets round the stack's west side gap
(0.357, 0.082 and 0.075 pF), where the estimate had seen no detour::

    6  356.7195  1.1363  1.1224  3.3184 ^ u_fft_array.u_chirp_buffer1.read_q[3]$_DFF_PP0_/Q
    2   82.3865  1.1170  0.9600  6.1277 ^ _18690_/Y (sg13g2_a22oi_1)
    2   74.9019  1.0508  0.9274  7.6096 ^ _18704_/Y (sg13g2_a22oi_1)

The repair round on the routed wires only acted on misses below zero. The
partition's functional pass now repairs setup to the sign-off goal
(``PORT_SETUP_FLOOR``), on its own extraction, which reads setup about
0.08 ns short of sign-off's.

The partition's skew was 0.181 ns (flat clock targets). The latest registers
were the 25 of delay-8 bank 0's 32 that stand in the channel. Their gate
stood south of the stack, and their tap stood at the centre of its loads, so
the gate's own output, a clock gate of the smallest size, drove the wire
round the stack. They came 0.09 ns after the channel's other registers.

The clock gates' taps
---------------------

Run B moved a clock gate into the part with most of its registers, so that
only the others would take a tap across the stack. The builder then drew a
different tree, FFT 0's step gate's ten registers north of the stack became
the latest, the north part's own registers came early, and the registers
spread over 0.179 ns on the unscaled extraction (run A: 0.163 ns).

Run C ran the existing leaf balance on the extraction (``PORT_CLOCK_BALANCE
= 1``). It kept 229 leaf buffers, left the sinks 0.168 ns apart in its own
view, and its buffers cost the setup repair its floor: +0.17 ns in the repair
round's view after five rounds. It stays off.

Run D, the release's, keeps the gates where placement put them and stands a
gate's tap for another part beside the gate, so that the gate drives a short
wire and the tap's size-16 buffer the one round the stack. The registers
spread over 0.122 ns on the unscaled extraction. The partition's skew is now
set by the SRAM clocks: chirp RAM 1 and the stage-2 RAM lead the registers'
median by 0.13 ns, as the read paths want, and the south part's lag buffer,
the only size that the balance has (0.132 ns for a need of 0.08 ns), puts the
south 0.05 ns past the channel. A lag of each buffer size was tried as well,
and the smaller sizes only come slower.

.. list-table:: Partition runs, slow corner
   :header-rows: 1

   * - Run
     - Change
     - Skew, flat (ns)
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
   * - A
     - release 1.6's flow on the release 1.7 netlist, tap names of word
       characters
     - 0.181
     - +0.199
     - +0.089
   * - B
     - A, clock gates moved to the part of most of their registers, setup
       repaired to 0.3 ns on the routed wires
     - not run (registers 0.179 unscaled)
     - +0.403
     - +0.079
   * - C
     - B, leaf balance on the extraction
     - not run
     - not run (+0.17 in the repair round's view)
     - not run
   * - D
     - A, gates' taps beside their gates, setup repaired to 0.3 ns
     - 0.177 (registers 0.122 unscaled)
     - +0.420
     - +0.093

Run D misses release 1.6's partition skew (0.172 ns) by 5 ps and keeps the
plan's share of 0.2 ns. The block's skew is 0.307 ns (release 1.6:
0.344 ns). Detailed routing and the repair rounds end with no violation.
