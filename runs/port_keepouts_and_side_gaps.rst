Partition, keep-outs, read registers and the side gaps
======================================================

Still at two datapaths, we changed the floorplan in four steps and read each
at placement and at a global route estimate (``flow/scripts/route_estimate.tcl``,
the flow's layer adjustments, no clock tree).

Keep-outs by edge
-----------------

The SRAMs have pins on one long edge only. A 10 um halo on their backs only
cost rows, so back edges now keep 2 um and the delay RAMs stand 2 um apart,
back to back. Pin edges and short sides keep 10 um. The stack shrank from
541.5 um to 507.5 um and the rows grew from 731,657 um^2 to 759,185 um^2
(utilization 0.946 to 0.914). The check script now holds each SRAM to these
keep-outs by its orientation.

Read registers at the SRAM pins
-------------------------------

At the top the first placement had the SRAM read registers up to 0.14 pF away
from their pins, which cost 0.39 ns behind a read that already takes 5.47 ns::

    ^ u_bank_set0.u_ram0.u_sram/A_DOUT[55] (RM_IHPSG13_1P_256x64_c2_bm_bist)   5.472
    ^ max_cap3738/X (sg13g2_buf_1)                                             6.185
                                                          -0.392   slack (VIOLATED)

Global placement weighs that net no more than the register's other nets.
``flow/scripts/macro_registers.tcl`` now moves every register that an SRAM
output drives in front of its pin after global placement, before repair and
legalization. In the partition that is 108 registers at two datapaths (80 at
one), at the top 1,024. The top's read paths then met (see top_outline.rst).

The side gaps
-------------

The plan lets signals pass the stack "on Metal4 between the macros' supply
stripes". The SRAM LEFs do not allow it: Metal1 to Metal4 are obstructed over
each macro's whole area, and no Metal4 track crosses it. Everything that passes
the stack uses the two side gaps of about 34.6 um. The first estimate put all
its overflow there, four times more in the west gap than in the east one::

    Metal2     66365     28649    43.17%     0 / 14 / 4884
    Metal4    187900     55041    29.29%     0 /  5 / 1881
    Tightest area (28.8, 763.2) (57.6, 792.0) um: 147% of what detailed routing can fill

Counting nets with pins on both sides of a chirp RAM gave about 180:
stage-1 and stage-2 traffic between the FFTs and the delay RAMs' pin channels,
the unpacker's writes into chirp RAM 1, res0 on its way to the north pins, and
the configuration and status ports. Even with every layer adjustment at 0.05
the estimate kept 1,521 of overflow, so the gaps lack tracks rather than
settings. We took the rows out of the side gaps beside the SRAMs, which leaves
them to the wires, and moved res0 to the east half of the north edge while
configuration and status stay in the west, so that each gap carries about half.

.. list-table::
   :header-rows: 1

   * - Two datapaths
     - Keep-outs by edge
     - Read registers at pins
     - Side gaps without rows
     - res0 to the east
   * - utilization
     - 0.914
     - 0.914
     - 0.941
     - 0.953
   * - core_clk WNS (ns)
     - +0.257
     - +0.248
     - -1.226
     - -6.013
   * - estimate overflow
     - not run
     - 6,927
     - 4,684
     - 21,984

Above 0.94 the setup repair no longer converged: nearly equal runs ended at
+0.25 and -6.0 ns, with weak gates driving long detours. These figures say the
partition was too full, not which floorplan change was right, and we kept all
four changes. At one datapath (port_one_datapath.rst) the same floorplan places
at 0.535 with an overflow of 562.

Not checked: a real detailed route of the side gaps.
