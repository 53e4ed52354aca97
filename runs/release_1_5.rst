Release 1.5
===========

Release 1.5 mends four RTL faults of release 1.4, two in the partition and
two in the top's AXI slave, takes release 1.4's interrupt rule into the RTL,
and lays out both levels again. Each fault came with its rule, its case and
its cause, and each has a test of the project that fails on release 1.4's RTL
and passes on release 1.5's.

Faults and their tests
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - Case and cause
     - Mend
     - Test, before and after
   * - An uncorrectable frame start restarts the chirp numbering (design
       plan, chirp numbering and slots)
     - Chirps VC 0, VC 1, VC 0, a frame start with header bytes 0x00 0x01
       0x00 0x01 (syndrome 0x1B), chirps VC 1, VC 0: the packet layer's
       stage-3 branch that restarts the position and loads the frame base
       tested a frame-start decode without the readable term
     - The readable term enters the stage-2 class decodes (RAW12, frame
       start, frame end), so every use takes it (08cc641)
     - ``tests/frame_start_error.sh``: SLOT_STATUS 0x045B and ERROR_FLAGS
       0x402 on ports 0 and 2 before, 0x0037 and 0x002 after
   * - A lane that breaks in the last bytes of a packet costs the next packet
       too (interface specification, PHY interface)
     - The rest of the broken lane burst is a lone start mark, which waited
       for the whole 64-cycle skew window (four byte times at 80 Mb/s), longer
       than the 50-cycle LP gap, so the next packet's start marks joined it
     - A lone start ends its window after four measured spacings of its
       lane's entries and 8 cycles, at most 64 (08cc641, 73ba55f)
     - ``tests/lane_break.sh``: 72 of 144 cases fail at 900 Mb/s and 36 of
       144 at 450 Mb/s before (SLOT_STATUS 0x1102), none after; the 80 Mb/s
       skew cases pass on both. The bench's errors run (the patch
       ``tests/bench/late_resync.patch``) fails before with 14 errors
   * - A core reset alone can hang the AXI master (AXI4 handshake rule)
     - The ready registers were cleared at once by the core reset's view,
       which the master does not share, so with core_rst_n falling 0.5 ns
       before an edge the master took AW and W (or AR) and the slave did not
     - One register samples the core reset's view at each edge, and the
       readies are the ready registers ANDed with it (fbe890b)
     - ``tests/axi_reset_race.sh`` (master sees the slave 1.0 ns late): 20
       of 48 core reset cases fail before (no BVALID or RVALID in 200
       cycles), none after
   * - An AXI reset alone can make the core write a register with another
       write's address or data (interface specification, responses and
       resets)
     - The write command registers loaded under terms built from registers
       that the AXI reset clears between edges; with the issue term 0.3 ns
       late, 0x00F0 went to PORT_CTRL of port 0
     - Address and data follow the bus while their channel is not held, the
       held flags clear at an edge, and only the toggle samples the handshake
       (fbe890b)
     - ``tests/axi_reset_race.sh`` (each assignment 0.3 ns late in turn): 20
       of 468 cases fail before (PORT_CTRL 0x0F to 0x30, or IRQ_ENABLE
       taking the earlier write's 0x0F), none of 504 after

The interface specification and the design plan state the new behaviour
where it is seen: the AXI readies at the first edge after a core reset, a
write that meets an AXI reset, and the lone start's window. The locked
testbench was changed to allow the readies at that first edge.

The build
---------

Release 1.4's ECO on release 1.3's routed top is no longer part of the
build: ``rtl/csirx_port_status.sv`` holds its rule, and both levels' final
layouts are the flow's base variant. Its scripts, the RTL patch and its
sign-off configuration stay in the tree and run at commit 106fdac. The locked
testbench still checks release 1.3's interrupt rule, so ``eco/tb.patch`` is
applied to a copy for every bench run, and ``tests/bench/late_resync.patch``
after it.

The partition's layout needed two changes to close on the new netlist
(``port_route_1_5.rst``): soft partial blockages over the SRAM stack's
channel and the north rows during global placement, and an SRAM clocked late
on the placement's wires taking its clock one level up the tree. The top's
flow is unchanged.

The release run
---------------

We cloned commit a25b458 beside the locked limits into an empty folder with
an empty build folder and ran ``make signoff`` once, with an empty ``HOME``
and the installed tools only. Before its sign-off steps began, the clone was
brought to commit 9ac5a9c, which adds the top's recorded figures
(``runs/signoff.csv``) and the top's pending row and changes no build input.
It built both levels from the RTL to GDS, ran the project's checks, the whole
sign-off runs of both levels, the power tables and the hand-off, and ended
with exit 0 after 68 min 52 s. Its routed DEFs equal the main build's byte for
byte (partition ``ca3d051d4112b58e``, top ``38894795841e6d8f``, sha256
prefixes), and its record checks passed against the figures recorded on the
main build.

::

    SIGNOFF OPEN csirx_port (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN evreux_csirx (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults

Neither level is signed off. The partition misses the mutant bar alone (25
of 30 of the all set caught, 83.3% against 85%, ``mutant_survivors.rst``),
and the top's levels check asks for a signed-off partition. Both stand in
``signoff/pending``. The release bars were not run, since they allow nothing
open.

.. list-table:: Sign-off figures (ns and percent)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, func slow / fast
     - +0.595 / +1.979
     - +0.186 / +1.840
   * - hold, func slow / fast
     - +0.269 / +0.068
     - +0.149 / +0.035
   * - hold, shift slow / fast
     - +0.294 / +0.093
     - +0.113 / +0.044
   * - static IR drop (limit 1.5% a level)
     - 0.047%
     - 0.471%
   * - line and branch coverage
     - 98.2% / 97.1%
     - 98.6% / 97.4%
   * - mutants caught, all and control
     - 83.3% / 95.0%
     - 96.7% / 100%
   * - DRC, LVS
     - clean, main and extra rules
     - clean, main rules
   * - power, workload run at the typical corner (mW)
     - 31.92
     - 149.45, the partitions included (goal 170.0)

Project checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Result
   * - ``project-tests``: front-end latency, register collisions, the elastic
       buffer, resets from four states and from random start states, the FFT
       after mid-chirp resets, and the tests of the four faults
     - pass; mutant 10 fails the elastic buffer test and mutant 28 the FFT
       reset test, as they must
   * - scan shift through every chain of both placed levels, and the
       partition's with each gate's test enable tied low (``scan-shift``)
     - pass
   * - flat timing, both modes and corners (``flat-timing``)
     - pass; ``core_clk`` setup +0.252 ns slow and hold +0.048 ns fast,
       recovery +1.611 ns slow, ``scan_clk`` hold +0.085 ns slow and
       +0.073 ns fast
   * - Gray buses (``gray-bus-report``)
     - 32 pass, worst 0.488 ns and 0.095 ns slow, 0.198 ns and 0.035 ns fast
   * - clock targets (``clock-targets``)
     - pass; ``core_clk`` 3.632 to 4.031 ns, skew 0.399 ns block-wide and
       0.273 ns in each partition; byte clocks 0.899 to 1.053 ns, at most
       0.014 ns within a lane
   * - utilization (``utilization``)
     - pass; partition start 0.626 (over the specification's 62%)
   * - routed-layout checks (``flow-checks-port``, ``flow-checks-top``)
     - pass, with 280 and 260 spare cells; top shift hold +0.096 ns slow and
       +0.063 ns fast in the flow's view
   * - routed netlists against their RTL (``equiv-final-port``,
       ``equiv-final-top``), TopMetal2 spacing (``tm2-spacing``)
     - equivalent; pass
   * - hand-off views (``handoff``)
     - 47 files of 9ac5a9c (clean), no fault; the integration notes' tables
       and ``gray_bus_report.rst`` are generated from it

CI on commit 9ac5a9c passed 27 of 27 steps in 17 min (``ci_time.rst``).

``make mutant-proofs`` passed 8 of 8 on the release 1.5 RTL of the main
checkout (``mutant_survivors.rst``). Not run for release 1.5: the top's extra
DRC rules and the release bars.
