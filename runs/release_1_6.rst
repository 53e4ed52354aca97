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

The release run
---------------

We cloned commit f525686 beside the locked limits into an empty folder with
an empty build folder and ran ``make signoff`` once, with an empty ``HOME``
and the installed tools only. It built both levels from the RTL to GDS, ran
the project's checks, the whole sign-off runs of both levels, the power
tables and the hand-off, and ended with exit 0 after 81 min 7 s, beside a CI
run of the same commit (``ci_time.rst``). Its routed DEFs equal the main
build's byte for byte (partition ``38d23845dd32d38a``, top
``de0b0e2ee8fe1fba``, sha256 prefixes), and its record checks passed against
the figures recorded on the main build (``signoff.csv``). Both levels are
signed off, and ``signoff/pending`` is empty.

::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evreux_csirx: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.457 / +1.914
     - +0.320 / +1.986
   * - hold, func slow / fast
     - +0.283 / +0.084
     - +0.236 / +0.071
   * - hold, shift slow / fast
     - +0.261 / +0.088
     - +0.220 / +0.064
   * - static IR drop (limit 1.5% a level)
     - 0.055%
     - 0.316%
   * - line and branch coverage
     - 98.2% / 96.9%
     - 98.6% / 97.2%
   * - mutants caught, all and control
     - 90.0% / 95.0%
     - 96.7% / 95.0%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules
   * - power, workload run at the typical corner (mW)
     - 31.90
     - 149.35, the partitions included (goal 170.0)

Project checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - ``project-tests``: front-end latency, register collisions, the elastic
       buffer, resets from four states and from random start states, the FFT
       after mid-chirp resets, and the tests of the faults of releases 1.5
       and 1.6
     - pass; mutant 10 fails the elastic buffer test and mutant 28 the FFT
       reset test, as they must; front-end latency 6.39 cycles at 900 Mb/s and
       9.10 at 450 Mb/s
   * - scan shift through every chain of both placed levels, and the
       partition's with each gate's test enable tied low (``scan-shift``)
     - pass
   * - flat timing, both modes and corners (``flat-timing``)
     - pass; ``core_clk`` setup +0.289 ns slow and hold +0.080 ns fast,
       recovery +1.159 ns slow, ``scan_clk`` hold +0.236 ns slow and
       +0.064 ns fast
   * - Gray buses (``gray-bus-report``)
     - 32 pass, worst 0.481 ns and 0.053 ns slow, 0.196 ns and 0.019 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.781 to 4.125 ns, skew 0.344 ns block-wide and
       0.172 ns in each partition; byte clocks 0.912 to 1.178 ns, at most
       0.017 ns within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.620 (61.98%) of 215 rows
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, with 280 and 260 spare cells; shift hold in the flow's view
       +0.051 ns (partition) and +0.070 ns (top) at the fast corner
   * - routed netlists against their RTL (``equiv-final-port``,
       ``equiv-final-top``), TopMetal2 spacing (``tm2-spacing``)
     - equivalent; pass
   * - hand-off views (``handoff``)
     - 47 files of f525686 (clean), no fault; the integration notes' tables
       and ``gray_bus_report.rst`` are generated from it

``make mutant-proofs`` passed 8 of 8 on the release RTL in the main
checkout. Not run for release 1.6: the top's extra DRC rules and the release
bars.
