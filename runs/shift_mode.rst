Shift mode across the hierarchy
===============================

In scan shift every clock mux passes ``scan_clk``, but the partitions do not
take it behind the top's tree. The top wires its ``scan_clk`` pin straight to
each partition's ``scan_clk`` pin, and the partition's own muxes feed its
core and byte trees from there. The top's own timing saw none of this,
because it read the partitions' functional views in shift too. Two checks
disagreed with it: the routed-layout check found 160 partition pins
unconstrained in shift, and flat timing missed hold at output ports. We gave
the partition timing views of the shift mode, timed and repaired the top's
shift mode on them, and fixed the reference of the shift port budgets.

Every figure comes from the layouts that ``make route-top`` builds in
``build/`` on four threads (partition, its views, then the top), read with
``make flow-checks-top flow-checks-port``, ``make -f tools/tools.mk -f
flow/checks.mk layout-reports`` and ``signoff run signoff/evreux_csirx.toml
-j 4 --only slack,electrical,constrained --out build/so_shift_top`` (and
``--only sdc,exceptions --out build/so_shift_top_sdc``). The "before" figures
are those of the layout of 68f1a74. The "after" figures are those of this
branch merged with main at 226dba6, whose partition has the deeper pin
channel, the tree buffer copies beyond the SRAM stack and the cut resistance
in its final extraction.

Before
------

At 68f1a74 the routed-layout check of the top read::

    open evreux_csirx shift endpoints constrained: 160 unconstrained endpoints
      (u_port0/lane0_rx_active; u_port0/lane0_rx_data[0]; ...), pending as
      flow_checks/evreux_csirx/unconstrained

and the flat timing of the block::

    FAIL hold scan_clk -0.057, 52 of 52 failing endpoints at ports
    flat_timing shift_slow: FAIL
    FAIL hold scan_clk -0.058, 3 of 3 failing endpoints at ports
    flat_timing shift_fast: FAIL

Cause
-----

The partition's functional view times its PPI pins against the lane byte
clocks, which the shift mode does not define, so those pins were
unconstrained. It also times every other pin from the partition's
``core_clk`` pin, which in shift carries ``scan_clk`` through the top's mux
and tree, while the partition's registers really take it at their
``scan_clk`` pin. On the routed top of 68f1a74 that pin is reached 0.34 ns
(``u_port0``) to 1.80 ns (``u_port3``) after the block pin at the slow
corner. The partitions' registers have their mean ``scan_clk`` arrival at
2.62, 3.15, 4.12 and 4.15 ns, and the top's own registers at 3.24 ns.

The flat timing counted the port budgets from the mean over every register
of the block, 3.449 ns at the slow corner and 1.452 ns at the fast one,
against 3.245 ns and 1.408 ns for the top's own registers. Output by output,
the top timed on the partitions' shift views gave 0.22 ns (AXI outputs) to
0.26 ns (``dsp_rsp_data``, the lane enables) more hold slack at the slow
corner than the flat timing, and 0.05 to 0.07 ns at the fast one. The top's
own sign-off, whose mean covers its own registers, passed them.

Fix
---

- **Shift views.** The partition's flow writes ``csirx_port_shift_slow``,
  ``_typ`` and ``_fast`` into ``build/csirx_port/views``, each corner in a
  session of its own, from ``constraints/csirx_port.shift.sdc`` without
  ``set_driving_cell``. In them ``scan_clk`` has the tree latency (2.08 to
  2.99 ns at the slow corner on the merged partition), and the PPI pins have
  their checks against it. The top's floorplan stamp takes the three files.
- **Routed-layout check.** A session links every instance to the first view
  that it reads: with both views read, the functional mode came out with 708
  unconstrained endpoints. The check therefore times the shift mode in a
  second session of its own on the shift views and takes its items into the
  same verdict. It fails where a shift view is missing
  (``tests/test_flow_checks.sh``).
- **Shift pass of the route repair.** It reads the shift views. The tree
  stage stays on the functional views: there the placement estimate puts
  the top's registers 0.7 to 0.8 ns later at the slow corner than routed (a
  read port register at 3.810 to 4.211 ns against 3.081 to 3.405 ns), while
  the partitions' pins hang on the ``scan_clk`` net itself, so on the shift
  views the errors no longer cancel. Tried there, the stage found 1,070 hold misses (worst
  -0.814 ns at ``phy0_lane0_enable``), inserted 1,536 buffers, and the lane
  enables lost their functional setup (-0.276 ns).
- **No hold kept in hand at the top's shift pass.** This pass cannot see the
  functional setup, and the repair spends the shift mode's 18 ns of setup
  slack on hold in hand. A lane enable that missed by 0.122 ns got six delay
  cells (+0.907 ns at the fast corner), which broke its functional setup by
  0.905 ns. The pass now pads only the ends under the margin: 21 buffers in
  place of 732 on the same database, one cell on that enable.
- **Boundary data pins.** On the shift views the partitions' PPI and
  ``cfg_*`` pins reach only data inputs of scan flops, and so do their
  ``sts_*``, ``res0_*`` and ``res1_*`` pins at the top's edge registers.
  On the layout of 68f1a74 these showed -0.893 ns at the PPI pins of
  ``u_port3`` and -0.107 ns at the edge registers (97 of them under 0 at
  the fast corner). The shift constraints cut these holds
  where the partitions are shift views, as the flat constraints cut them at
  the flops (plan, timing exceptions).
- **Reference of the shift budgets.** We first gave every output the
  difference measured above, 0.26 ns more hold on the views. On the
  partition of 68f1a74, with the pass repairing to 0.1 ns, that passed flat
  at both corners (+0.098 ns slow, +0.052 ns fast). On the merged partition the partitions' registers come
  0.64 ns later in shift (``u_port0`` from 2.62 to 3.26 ns), and the
  block's mean lies 0.623 ns (slow) and 0.186 ns (fast) after the top's,
  beyond the latest register of the top (3.56 ns). The outputs would then
  need 0.73 ns more hold at the slow corner and 0.22 ns at the fast one. An
  output delay holds at every corner of the repair session, so the fast
  corner would be padded 0.5 ns beyond its need, about 1.1 ns at the slow
  corner on outputs that had 1.4 ns of functional setup slack at 68f1a74,
  and no register of
  the top lies near that mean to count from at each corner. We therefore
  hold the budgets to the mean over the top's own registers, which is the
  reference that the top is signed off against. The interface specification
  states it, the top's shift constraints choose the reference among the
  top's registers also in a flat session, and the flat timing reports the
  register that the constraints chose.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 68f1a74
     - after, merged with 226dba6
   * - flat shift hold, slow (ns)
     - -0.057, 52 output ports
     - +0.006
   * - flat shift hold, fast (ns)
     - -0.058, 3 output ports
     - +0.065
   * - flat functional setup / hold, slow (ns)
     - +0.300 / +0.052
     - +0.279 / +0.094
   * - flat functional hold, fast (ns)
     - +0.002
     - +0.044
   * - unconstrained endpoints in shift, ``make flow-checks-top``
     - 160, pending
     - 0
   * - top's shift hold, slow / fast, ``make flow-checks-top`` (ns)
     - +0.100 / +0.034, functional views
     - +0.212 / +0.064, shift views
   * - top's shift hold, slow / fast, sign-off (ns)
     - +0.128 / +0.062 (signoff_first_pass)
     - +0.218 / +0.066
   * - top's sign-off setup / worst hold (ns)
     - +0.082 / +0.017 (signoff_first_pass)
     - +0.279 / +0.066

Sign-off's ``slack``, ``electrical``, ``constrained``, ``sdc`` and
``exceptions`` pass for the top. The flat block, the 32 Gray buses (0.460 ns
and 0.061 ns at the slow corner), the clock targets and the outline pass
``make layout-reports``, and ``make handoff`` writes its 47 files, among
them the shift views of both levels. Both rows in ``signoff/pending``,
``flow_checks/evreux_csirx/unconstrained`` and ``flat_timing``, are removed.

The flat session's reference for ``scan_clk`` is
``u_axi_regs.address_held_q``, on the AXI tree, which shares only the
``scan_clk`` net with the core-tree registers that launch the DSP outputs.
Those outputs therefore get little reconvergence credit flat and hold
+0.006 ns at the slow corner, where sign-off's reference
(``u_bank_set1.data1_q[56]``) gives them +0.218 ns.

Not checked
-----------

- No whole sign-off run of either level, and no partial run of the
  partition, whose constraints did not change.
- The scan shift simulation (``tests/scan_shift.sh``) and the routed
  netlists' equivalence were not run again on these layouts.
- The routed-layout check times the shift views at the slow and fast
  corners only. The typical views were read by nothing here but the
  hand-off (``make handoff``).
- The 0.64 ns by which the merged partition's registers moved in shift was
  taken as it is. Its cause lies in the partition's clock tree, which this
  work did not touch.

Commits: 0b95dcb (shift views), 97ac71f (shift mode of the routed-layout
check), e352c36 (shift pass on the shift views, first with 0.26 ns of output
hold), eda8722 (interface specification), 80e7b9f (merge of 226dba6),
7dc16b1 (stamp of the shift views) and b7028ea (reference of the shift
budgets). ``make route-top`` at b7028ea rebuilt the same final DEF as the
runs above.
