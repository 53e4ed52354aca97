Shift-mode hold at scan flop data inputs
========================================

In the shift mode ``scan_en`` is held at 1, so every scan flop takes its scan
input and never its D input. The partition's shift constraints still timed
hold at D, and the shift pass of the partition's repair round after routing
padded those ends: in release 1.0 it found 39 endpoints, the worst
``u_deskew_merge.head_entry_q[6]/D`` at -0.004 ns, and inserted 196 hold
buffers, some of them on the 3.0 ns bounded read of the lane elastic buffers
(review C5).

The partition's shift constraints now cut the hold from every register to the
D pin of every scan flop (``constraints/csirx_port.shift.sdc``, section SCAN
FLOP DATA INPUTS), and the flat constraints cut every path to those pins in the
block, as the top's own shift constraints cut them at the partition pins. The cut
finds its flops by query and stops the session if it finds none. The scan
inputs (SCD), the plain flops of the delay lines, whose D pins are links of
the chains, the lockup latches and the partition's own ports keep their hold
checks.

The first form of the cut took every path to those D pins, the ports' too.
Sign-off's constraint check then failed the partition (``constrained``,
``port_hold``: 48 ports, ``cfg_*`` and the PPI among them, timed for setup in
shift with their hold cut), so the cut starts at the registers. The scan shift simulation
(``tests/scan_shift.sh``) shows every chain of both levels shifting on the
routed layouts of release 1.1 (``runs/release_1_1.rst``), which is the proof
that the D inputs capture nothing in shift. The top's shift pass keeps its
guard, which pads only the ends that miss.

Figures are from the repair round's log (``5_5_eco_shift.log``) and, for the
bounded read, from the routed layout and its extraction at the slow and fast
corners.

.. list-table:: Partition shift pass, release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - ends that miss the hold margin
     - 39
     - 7
   * - hold buffers inserted
     - 196
     - 83
   * - area added by the pass
     - +0.2%
     - +0.1%
   * - kind of ends padded
     - D of scan flops, SCD, delay-line D
     - SCD, delay-line D, D from the partition's ports
   * - worst bounded elastic-buffer read, slow / fast (ns)
     - +0.491 / +1.966
     - +0.891 / +2.141
   * - sign-off hold in shift, worst of the corners (ns)
     - +0.060
     - see ``runs/release_1_1.rst``

The bounded read's gain also holds the other changes of release 1.1 to the
partition (``runs/port_floorplan_1_1.rst``), and was not separated from them.
The cut was not tried alone on the release 1.0 floorplan.
