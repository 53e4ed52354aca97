Release 1.6
===========

Release 1.6 mends the lane break fault that release 1.5 had mended only in
part, brings the partition's start utilization and skew back inside release
1.4's figures, and signs off both levels again. The deskew merge is the only
RTL that changes.

The fault and its tests
-----------------------

The interface specification (PHY interface) has a lane whose burst breaks
and starts again in mid-packet cost one deskew error and one position, and
the next packet received. With a break of 2 to 4 byte clocks of LP one or
two bytes before a lane's end, the rest of the broken burst (its start mark
and its end mark) reached the lane's buffer while the merge was still in the
packet. Release 1.5 measured the lone start's spacing only from arrivals
that came while the merge was idle at that start, and ran its window only
once the merge had left the packet, so the rest waited the full 64 cycles
and the next packet's start marks joined it: SLOT_STATUS 0x1102 where 0x0112
is specified.

The change went through three versions. The first measured every lane's
spacing at all times. The review of the repair (``doc/design_review.rst``,
release 1.6) showed that the window must also run from the rest's own load
while the merge is still in the packet (F1, byte clocks of 87 to 96 ns) and
that bytes with ``rx_valid`` low before the fall leave the rest's two
arrivals too far apart to show a byte time (F2). The release's RTL keeps
each lane's least spacing since it last stayed idle for 48 cycles, runs the
start marks' window from the first start's load in a counter of its own, and
lets a waiting start's window only shrink.

.. list-table:: ``tests/lane_break.sh``, cases that fail
   :header-rows: 1

   * - Run
     - Release 1.5
     - First version
     - Second version
     - Release 1.6
   * - lane1_crc, the reported case and lane 1 leading
     - 12 of 24
     - 0 of 24
     - 0 of 24
     - 0 of 24
   * - short_break900, short_break450
     - 34 and 25 of 72
     - 0
     - 0
     - 0
   * - rest_slow, 80 to 95 Mb/s, next chirp 50 cycles after the last fall
     - 72 of 240
     - 48 of 240
     - 0
     - 0
   * - rest_hold, 4 to 8 bytes of ``rx_valid`` low, 900 and 450 Mb/s
     - 177 of 240
     - 87 of 240
     - 19 of 240
     - 0
   * - the release 1.5 sweeps and the 80 Mb/s skew check
     - 0 of 300
     - 0
     - 0
     - 0

``tests/bench/short_break.patch`` puts 12 such breaks into the sign-off
bench's errors run, with the next chirp of each channel about 50 cycles
later; the errors run fails on release 1.5's RTL with 32 errors and passes
on the release's. ``tests/bench/mutant_checks.patch`` fills each lane's
elastic buffer to exactly 15 and 16 entries in the lanes run, at a byte clock
of 0.5 ns, far above the lane rate, so that the core reads nothing while the
burst is written; it catches the mutant of the read pointer's synchronizer
that survived the bench in releases 1.4 and 1.5 (``mutant_survivors.rst``).
Both patches follow ``eco/tb.patch`` and ``tests/bench/late_resync.patch``.

Left open: two lanes that break at once still lose the next packet in 3 of
12 cases at 900 Mb/s and 2 of 12 at 450 Mb/s (review F3, for which the
specification gives no outcome), and at 160 Mb/s with 8 bytes of
``rx_valid`` low before every lane's fall 7 of 12 of the review's cases lose
the chirps, as with the second version.

Layout
------

``port_route_1_6.rst`` records the partition's runs. The three pin edges of
the SRAM stack keep two rows, one at the stage-2 RAM, where 10 um took three,
so the partition has 215 rows, and the synthesized cells start at 62.0%
(61.98%). After the tree, each part of the stack's tree is balanced at its
root tap with lag buffers, against the south part's routed shift of
-0.07 ns, and every SRAM read register, also one behind an inverter pair,
stands at its pin. The partition's skew is 0.172 ns (release 1.5: 0.273 ns,
release 1.4: 0.226 ns). The top's flow is unchanged.
