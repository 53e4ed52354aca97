Release 1.7
===========

Release 1.7 mends the fault in which a packet whose lanes held ``rx_valid``
low for about 60 core cycles before ``rx_active`` fell was aborted and lost,
and signs off both levels again on a new layout of both. The deskew merge is
the only RTL that changes.

The fault and its tests
-----------------------

The interface specification (PHY interface) ignores bytes with ``rx_valid``
low within a burst, with no bound on how long, and the merge waits for a
missing lane for a skew window of 64 core cycles. Release 1.6 made the last
word of a packet wait for the end marks of the lanes that owe no byte of it,
which come only at those lanes' fall. With about 60 cycles of ``rx_valid``
low before every fall (4 byte clocks at 80 Mb/s, 8 at 160 Mb/s) the wait ran
into the window and aborted the packet before its last word: a deskew error
and the chirp's position lost, for every packet with ``N mod 4`` not 0. The
trail after the last word waited for all lanes together under the same
window, and its abort, which counts nothing, lost the CRC error of a packet
that a lane had ended one byte short whenever unequal trail bytes left one
lane waiting through the hold.

The release's merge waits in each word for the lanes that owe a byte of it
(all of them in a burst whose header is uncorrectable). After the last word
every lane drops its trail bytes and leaves at its end mark on its own, and
a lone start that waits outside the burst is dropped at its window's end
there as outside a packet. The first version also ended that trail when an
enabled lane's buffer held 7 entries, which let a sign-off mutant survive
(``mutant_survivors.rst``), and the second had no drop of a lone start in the
trail, which the review found (``doc/design_review.rst``, release 1.7, F3).

.. list-table:: ``tests/lane_break.sh``, cases that fail
   :header-rows: 1

   * - Run
     - Release 1.6
     - Last word only
     - Second version
     - Release 1.7
   * - hold_slow, 80 Mb/s, 3 to 8 byte clocks of ``rx_valid`` low
     - 55 of 72
     - 0 of 72
     - 0
     - 0
   * - hold_slow, 160 Mb/s, 6 to 12 byte clocks
     - 55 of 84
     - 0 of 84
     - 0
     - 0
   * - rest_hold_slow, 80 Mb/s (holds before the break of 3 and 10)
     - 121 and 123 of 144
     - 38 and 22
     - 0
     - 0
   * - rest_hold_slow, 160 Mb/s (holds before the break of 6 and 16)
     - 119 and 120 of 168
     - 26 and 16
     - 0
     - 0
   * - trail_break, a rest of 20 to 40 bytes in a long trail
     - 72 of 72
     - not run
     - 72 of 72
     - 0
   * - the release 1.6 sweeps and checks
     - 0 (its own record)
     - not run
     - 0
     - 0 of 948

"Last word only" is the release's RTL without its trail, run to separate the
two causes. ``tests/bench/valid_hold.patch`` runs the sign-off bench's slow
lanes run again with 20 byte clocks of ``rx_valid`` low before every fall,
long packets of every ``N mod 4`` and a chirp whose lane 3 breaks right after
its share behind 4 trail bytes on the other lanes; the run fails on release
1.6 with 40 errors and on the last-word-only RTL with 12 (the CRC error lost
in the trail), and passes on the release's.

``tests/frontend_latency.sh`` timed the last word from the fall of the lanes
that carry no byte of it, which release 1.6 waited for. It now times the
bytes of the last-arriving lane, as the specification states the limit
(6.39 and 9.10 cycles at 900 and 450 Mb/s, as before), and every word in
order from the latest pin of its own bytes and of the words before it (7.17
and 9.68). Release 1.6's RTL reads 7.43 and 11.60 on the second measure, over
the limit of 10, since its last word waited for the fall.

Left open, and listed in the README: a lane disabled in the trail of a packet
that ends as a CRC error loses that error (review F1, also in release 1.6),
and an end mark at a lane's head counts as data for the skew window (review
F2), on which the specification is silent.

Layout
------

``port_route_1_7.rst`` records the partition's runs. The partition starts at
62.0% (62.02%) of its 215 rows. A clock gate's tap into another part of the
SRAM stack now stands beside its gate, and the repair round on the routed
wires keeps the partition's setup at its sign-off goal of 0.3 ns. The
partition's skew is 0.177 ns, 5 ps over release 1.6's, and the block's
0.307 ns. The top's flow is unchanged.

Sign-off on the main build
--------------------------

Both levels' whole sign-off runs on the main build of this layout
(``signoff run ... --record``) gave SIGNOFF PASS and wrote their figures to
``signoff.csv``::

    SIGNOFF PASS csirx_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS evreux_csirx: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.420 / +1.911
     - +0.334 / +1.977
   * - hold, func slow / fast
     - +0.295 / +0.093
     - +0.263 / +0.088
   * - hold, shift slow / fast
     - +0.295 / +0.093
     - +0.201 / +0.067
   * - static IR drop (limit 1.5% a level)
     - 0.079%
     - 0.308%
   * - line and branch coverage
     - 98.3% / 96.7%
     - 98.7% / 97.1%
   * - mutants caught, all and control
     - 90.0% / 95.0%
     - 96.7% / 95.0%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules
   * - power, workload run at the typical corner (mW)
     - 32.11
     - 150.04, the partitions included (goal 170.0)

Project checks on the same layout: flat timing passes in both modes and at
both corners (``core_clk`` setup +0.310 ns slow and hold +0.093 ns fast,
recovery +1.727 ns slow, ``scan_clk`` hold +0.169 ns slow and +0.070 ns
fast); the 32 Gray buses pass (worst 0.479 ns and 0.046 ns slow, 0.194 ns
and 0.017 ns fast); the clock targets pass (``core_clk`` 3.731 to 4.038 ns,
skew 0.307 ns block-wide and 0.177 ns in each partition, byte clocks 0.927 to
1.193 ns and at most 0.022 ns within a lane); the partition starts at 0.620
(62.02%) of 215 rows.

The release run
---------------

We cloned commit c04ba86 beside the locked limits into an empty folder with
an empty build folder and ran ``make signoff SIGNOFF_CORES=14`` once, with an
empty ``HOME`` and the installed tools only. It built both levels from the
RTL to GDS, ran the project's checks, the whole sign-off runs of both levels,
the power tables and the hand-off (47 files, no fault), and ended with exit 0
after 66 min 48 s, alone on the machine but for one solver of ``make
mutant-proofs`` (8 of 8) in its first 20 minutes. Its routed DEFs equal the main
build's byte for byte (partition ``0cba0194747cac3f``, top
``7f57803f14e5ea9d``, sha256 prefixes), every sign-off figure equals the main
build's, and its record checks passed against ``signoff.csv``::

    SIGNOFF PASS csirx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS evreux_csirx: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off, and ``signoff/pending`` is empty. The project's
checks of that run gave the figures of the main build above, and the
front-end latency test its 6.39 and 9.10 cycles (7.17 and 9.68 for any word
in order). The integration notes' generated tables and
``gray_bus_report.rst`` come from its hand-off. Not run on this layout: the
top's extra DRC rules.
