Flow and sign-off extraction capacitance
========================================

The flow's final stage extracts each level with the kit's pattern rules and
writes ``6_final.spef``. The partition's views, the layout reports and the
hand-off read that file. Sign-off extracts the routed DEF again in OpenROAD's
own extractor and scales the capacitance alone for its corners (1.12 slow,
0.88 fast, resistance unchanged). On the release 1.1 layouts of 8daed9e the
flow's extraction holds 5.2% more capacitance than sign-off's at the
partition and 2.7% more at the top, which the release record notes under the
thin flat setup margins.

Comparison
----------

Both SPEFs are those of the release 1.1 run (``runs/release_1_1.rst``): the
flow's ``6_final.spef`` and sign-off's typical extraction from its whole run
of each level (``build/signoff/LEVEL/parasitics/typ_1p20V_25C.spef``). They
were compared net by net with ``flow/scripts/spef_compare.py``::

    python3 flow/scripts/spef_compare.py \
        flow=build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/base/6_final.spef \
        signoff=build/signoff/csirx_port/parasitics/typ_1p20V_25C.spef \
        --def build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/base/6_final.def

.. list-table:: Capacitance of the nets in both SPEFs (pF)
   :header-rows: 1

   * - Level, extraction
     - Nets
     - Total
     - Ground
     - Coupling
   * - partition, flow
     - 28,221
     - 167.328
     - 81.500
     - 85.828 (51.3%)
   * - partition, sign-off
     - 28,221
     - 159.055
     - 105.371
     - 53.684 (33.8%)
   * - top, flow
     - 28,004
     - 661.113
     - 272.736
     - 388.377 (58.7%)
   * - top, sign-off
     - 28,004
     - 643.778
     - 377.929
     - 265.849 (41.3%)

The excess lies on the short nets. Long nets agree to within 0.5% at the
partition and about 2% at the top.

.. list-table:: Partition nets by sign-off's total
   :header-rows: 1

   * - Sign-off total (fF)
     - Nets
     - Flow (pF)
     - Sign-off (pF)
     - Ratio
   * - under 2
     - 14,464
     - 15.884
     - 13.597
     - 1.168
   * - 2 to 5
     - 5,785
     - 19.777
     - 18.249
     - 1.084
   * - 5 to 10
     - 4,293
     - 33.148
     - 30.840
     - 1.075
   * - 10 to 20
     - 2,549
     - 36.421
     - 34.893
     - 1.044
   * - 20 to 50
     - 758
     - 22.077
     - 21.632
     - 1.021
   * - 50 to 100
     - 171
     - 12.016
     - 11.952
     - 1.005
   * - 100 and over
     - 201
     - 28.006
     - 27.893
     - 1.004

A least-squares fit of each net's total over its wire length on each layer
(from the routed DEF), its cuts and its pins gives the capacitance of each
kind of metal in either extraction. The wires agree, and the excess sits on
the first cuts above the cell pins:

.. list-table:: Partition fit (fF per um of wire, per cut and per pin)
   :header-rows: 1

   * - Term
     - Count
     - Flow
     - Sign-off
     - Excess (pF)
   * - Metal2 wire
     - 289,444 um
     - 0.1961
     - 0.1988
     - -0.78
   * - Metal3 wire
     - 383,797 um
     - 0.1890
     - 0.1883
     - +0.29
   * - Metal4 wire
     - 207,597 um
     - 0.1350
     - 0.1357
     - -0.15
   * - Metal5 wire
     - 155,194 um
     - 0.1316
     - 0.1296
     - +0.31
   * - Via1
     - 93,557
     - 0.2787
     - 0.2236
     - +5.15
   * - Via2
     - 79,798
     - 0.0381
     - 0.0119
     - +2.09
   * - Via3
     - 13,781
     - 0.2298
     - 0.2379
     - -0.11
   * - Via4
     - 5,419
     - 0.8356
     - 0.8085
     - +0.15
   * - pins
     - 94,531
     - -0.554
     - -0.570
     - +1.51

Via1 and the pin count are nearly collinear, since almost every pin is
reached through one Via1, so the last row belongs with the Via1 row. Together
they hold 6.7 of the 8.27 pF.

Cause
-----

The rules and the layout are the same. The platform's
``rcx_patterns.rules``, which its configuration names as ``RCX_RULES``, and
the kit's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``, which
sign-off reads, are the same file byte for byte. Both extractions also take the technology LEF's
cut resistances, and the total resistance agrees to 0.5%. Each extraction was
repeated on the partition's routed DEF, in the router and in OpenROAD, and
each gave its own total to the last digit (167.328 and 159.055 pF). The
difference is therefore that of the two extraction engines. The flow's final
stage runs in the router (``tools/README.rst``), whose ``extract_parasitics``
is its own engine and not OpenROAD's, although it reads the same rules file.

To tell self capacitance from coupling, the wires of all nets but one in 15
were removed from the DEF (1,881 nets kept) and both engines extracted that
layout. The flow's engine still gave 9.4% more (6.370 against 5.823 pF), with
the wires within 4% of each other and 0.161 fF against 0.069 fF at each Via1.
The excess is thus the capacitance that the router's engine gives the cut and
the pin metal that it lands on, and not neighbouring wires. The router's
engine also puts 51% of the capacitance into couplings where OpenROAD puts
34%. Sign-off's extractor grounds every coupling under 0.1 fF::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.

That moves capacitance between the two columns without losing any. Neither
the flow nor sign-off times crosstalk, so only the totals reach timing.

The flow makes no error here. Both engines read the kit's rules as the kit
gives them, and the kit ships no field-solver reference to say which engine
is closer.

Hand-off
--------

The hand-off's SPEFs carry the flow's extraction. ``make handoff`` extracts
each level's ``6_final.odb`` again in the router with the platform's rules
(``flow/scripts/handoff_extract.tcl``), fails unless the result equals
``6_final.spef`` byte for byte, and scales it by 1.12 and 0.88 for the slow
and fast SPEFs. We keep it that way, for these reasons:

- Every figure that the hand-off ships was timed on the SPEFs that it ships:
  the partition's timing views of each corner, the Gray-bus report, the clock
  targets and the port tables. Switching the SPEFs to sign-off's extraction
  alone would break that link.
- It is the larger of the two, so the setup and delay figures taken from it
  are pessimistic against sign-off's, by at most 0.5% of the wire
  capacitance on long nets.
- Hold goes the other way. Sign-off checks hold on its own, smaller
  capacitance, and passed at the fast corner (+0.047 ns in the partition and
  +0.061 ns at the top). At the block's boundary an integrator who times hold
  on the hand-off sees the short nets about 17% heavier. On a 2 fF net that is
  0.3 fF, about 1.5 ps behind a 5 kOhm driver, against the 50 ps hold
  uncertainty of the specification.

Not run
-------

- No field solver was run, so which engine is closer to silicon is not known.
- The fit explains 95% of the spread of each net's total. It attributes the
  excess to terms and does not measure single cuts.
- Timing was not repeated on sign-off's extraction in the flow's own reports.
