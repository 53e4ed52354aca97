Top, port buffers, setup margin and GDS
=======================================

The top was taken again from its floorplan to its final stage and GDS, on a
pinned copy of the routed partition's views (``csirx_port.lef``, the three
Liberty views and ``csirx_port.gds`` of ``build/csirx_port/views``) and of the
top's synthesized netlist, in a work folder of its own. The stages are those
of ``flow/flow.mk`` with ``TOP_WORK``, ``PORT_VIEWS``, ``TOP_NETLIST`` and
``TOP_SDC`` given on make's command line, on four threads. Every figure below
comes from a partial sign-off run of the final layout::

    signoff run signoff/evreux_csirx.toml -j 4 --only slack,electrical \
        -D layout=LAYOUT -D views=VIEWS -D netlist=NETLIST --out OUT

The first run is the committed flow before these changes, on the same views.
On them it missed far more than the earlier partial runs had shown.

Port buffers
------------

The PHY pins lie on the south edge under the partition pins that they feed,
and the top had no rows there, so ``DONT_BUFFER_PORTS = 1`` left 320 ports
without a buffer. The partitions now stand at y = 15.54 um. The two rows
below them (3.78 to 11.34 um) run the whole width of the die, and the third
falls to the partitions' 2 um keep-out. The die grows by those three rows to
3,200 x 2,105.62 um (6.738 mm^2), and the strip above the partitions is
unchanged.

- ``DONT_BUFFER_PORTS = 0``. The 160 PHY input buffers and 16 enable output
  buffers are placed in the two rows.
- The stock ``cut_rows`` cut those rows again under the partitions with a
  halo of its own, so the top's tapcell script gives it none
  (``top_tapcell.tcl``). The floorplan hook has already cut every keep-out.
- The tree builder's root buffer on each byte clock stays as its port
  buffer and is moved under its partition pin. Sign-off counts it, because
  ``port_buffers`` passes with no other buffer on those ports.
- ``core_clk``, ``axi_clk`` and ``scan_clk`` enter clock muxes, which
  sign-off does not count. Each gets a buffer at its pin after the tree.
- The TopMetal2 straps start 8 um up instead of 20 um, so the first strap
  lies over the new rows. With the old offset the channel pairs got two 2 um
  TopMetal2 pieces 2 um apart of their own there, which the floorplan check's
  TopMetal2 spacing test failed, and at 52 places a strap touched only the
  top edge of the partitions' TopMetal1 pins and got no via (PDN-0110).

On the last run's layout, byte-clock insertion at the slow corner is 0.81
to 1.10 ns from the pin (0.14 to 0.25 ns to the partition pin and the view's
0.68 to 0.85 ns inside), with at most 0.07 ns of skew within a lane, from the
flow's extraction and the slow view's clock tree tables. The PPI constraints
are unchanged. The lane enable outputs keep at least +1.61 ns against their
3.0 ns budget.

Shift mode
----------

In the functional mode ``scan_clk`` is a data net, and repair had put a
``sg13g2_buf_1`` with 136 fF of load on the branch to the AXI clock mux and a
partition's ``scan_clk`` pin, while the core clock mux stayed on the pin's
net. In the shift mode that put the AXI tree 0.7 ns behind the core tree::

     5  136.3768    0.8626    0.6990    0.7361 ^ fanout13082/X (sg13g2_buf_1)
     1    4.1212    0.0876    0.4392    1.1753 ^ u_axi_clock_mux.u_mux/X (sg13g2_mux2_2)
                                        -0.5167   slack (VIOLATED)

That removal miss at ``axi_rst_n`` and the 63 shift-mode hold misses into
``u_axi_regs`` had the same cause. Both ``scan_clk`` nets, from the pin to its
port buffer and from the buffer to both muxes and the partitions, are now
kept from repair.

Setup
-----

The worst paths were the merged read words from the bank sets' read stages
in C0 to the read port in C2, across both SRAM pairs::

     2    0.340    2.135    1.654    7.143 ^ load_slew6045/X (sg13g2_buf_1)
                                    -0.427   slack (VIOLATED)

The global routes had that net at 179 fF and +1.292 ns. Two things made the
difference:

- The platform estimates Metal5 at 0.086 fF/um. A least-squares fit of the
  extracted slow corner against the routed lengths of 5,137 nets longer than
  100 um gives 0.162 fF/um on Metal5 and within 10% of the platform on the
  other layers. Metal5 carries 883 mm of the top's wiring. ``top_rc.tcl``
  now sets Metal5 to the fitted value, so the global-route repair sees those
  nets' load.
- The router leaves TopMetal1 over the SRAM pairs for some of these nets and
  takes them round the SRAMs on Metal3 and Metal4. One such net extracted at
  276 fF against 105 fF on its global route, and another at 224 fF against
  64 fF. Behind a ``buf_1`` or ``inv_1`` that cost 1.2 to 1.6 ns, so repair
  now uses no buffer or inverter of the smallest size.

With the Metal5 value alone, one run met with +0.163 ns and the next, with
the scan_en and TopMetal2 fixes, missed by 0.052 ns on one such net. With the
smallest sizes left out, sign-off gives +0.279 ns.

A third trial buffered every net over 400 um before global routing. It
inserted 3,203 buffers, and the global routes overflowed 1,932 tracks and
missed core_clk by 0.356 ns, so it was not kept.

Scan enable tree
----------------

In the first run with port buffers, setup repair after placement took the
upper levels of the scan stitch's ``scan_en`` tree apart and rebuilt them as inverter pairs
with ten loads on a net, which the floorplan check fails. ``scan_en`` is held
by case analysis in both modes, so ``top_place.tcl`` keeps the tree (720
buffers) from repair.

GDS
---

The final stage now runs the flow's GDS merge with the partition's GDS from
the views beside the SRAMs'. In KLayout the top cell of ``6_final.gds`` is
``evreux_csirx``. It holds four instances of ``csirx_port`` (218,339 shapes of
its own and 79 child cells, among them both partition SRAMs with their
layout) and 16 bank SRAMs with their layout. Only the SRAMs' eight bit-cell
edge and corner cells are empty, which the platform allows
(``GDS_ALLOW_EMPTY``). The standard cells and seven via cells are defined
in both the platform's GDS and the partition's, and the merge adds the two
copies into one cell, so each of their shapes is there twice, identical (88
shapes in ``sg13g2_buf_1`` against 44 in the kit's GDS).

Results
-------

.. list-table:: Partial sign-off, slow corner unless named (ns)
   :header-rows: 1

   * - Item
     - Before (``signoff_0``)
     - Metal5, port buffers, scan_clk (``signoff_1``)
     - Scan enable, TopMetal2 offset (``signoff_2``)
     - Smallest sizes left out (``signoff_3``)
   * - setup, func, core_clk
     - -0.839 (49 endpoints)
     - +0.163
     - -0.052 (1)
     - +0.279
   * - hold, func, fast
     - +0.037
     - +0.028
     - +0.008
     - +0.056
   * - removal, shift, fast
     - -0.184
     - +0.123
     - +0.146
     - +0.096
   * - hold, shift, fast
     - -0.217
     - +0.018
     - +0.035
     - +0.021
   * - min_period at ``u_port<p>/core_clk``
     - -0.233
     - -0.233
     - -0.233
     - -0.233
   * - ports without a buffer
     - 320
     - 0
     - 0
     - 0
   * - capacitance, over 300 fF
     - 2 pins (351.6 fF)
     - 0
     - 1 pin (308.3 fF)
     - 0
   * - slew, over the pin's limit
     - 0
     - 0
     - 0
     - 1 pin (0.865 against 0.595)

The out folders are ``build/top_closure/signoff_N``. Each run took 65 to 95 s.
The flow's own final report of the last run gives core_clk +0.360 ns and
hold +0.169 / +0.042 ns (slow / fast), and the floorplan check passes on its
placement.

Open
----

- The last run misses the slew limit of one SRAM data input,
  ``u_bank_set4.u_ram1.u_sram/A_DIN[21]`` (0.865 ns against 0.595 ns),
  behind a ``sg13g2_buf_4``. It is channel 0's write bus to its ``u_ram1`` on
  C2, which crosses both pairs and was taken round the SRAMs like the read
  words. The global routes count more TopMetal1 tracks over the pairs than
  the router can use, and that is not solved.
- ``min_period`` fails at every partition clock pin, because the slow view
  gives ``core_clk`` a minimum period of 6.899 ns. That is the partition's
  own timing, which the top cannot change.
- Hold at the fast corner keeps only 0.021 ns in the shift mode and 0.056 ns
  in the functional mode.
- Sign-off's ``placement`` check stops in OpenROAD's ``check_placement``
  (``vector::_M_range_check``), on this layout and on the layout before these
  changes alike. A ``grid`` run on the layout of ``signoff_1`` passed every
  item (``build/top_closure/signoff_1_grid``).

Not run
-------

DRC, LVS, antennas, IR drop, ``clocks`` and the other sign-off checks were not
run on this layout, and no whole sign-off run was made. The GDS was checked
only for its cell tree. The runs used a pinned copy of the partition's views,
so a later partition needs the top rerun from its floorplan.
