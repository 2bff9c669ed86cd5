Clock arrivals of the final drop, estimated against extracted
==============================================================

The released final drop's tree was balanced on the tree stage's estimates, and its routed clock and port rounds
then mended it. This run compares those estimates with the routed wires, per register clock pin, per leaf and
per tree net, before any routed round.

Run
---

- Layout: the released final drop's stages in ``build/final_flow2``, with the tree options off, whose tree stage
  writes the released ``4_cts.odb`` byte for byte (record: Clock tree and scan order of the final drop). Its
  detailed route (``5_2_route``) was rebuilt from the released global route with the released script at 12
  threads: 54 minutes, 849,026 um of wire, 0 violations at the end, peak memory 31.6 GB. ``5_3_route.spef`` is
  the extraction of the first routed round (``flow/extract.tcl``).
- Command: ``make FLOW_DESIGN=design_final.json FLOW_BUILD=build/final_flow2 clock-compare``. It runs
  ``scripts/clock_arrivals.tcl`` on the tree stage (placement estimate, the one the tree builder balances on),
  on the global route (its own estimate) and on the detailed route with the SPEF, and ``scripts/clock_nets.tcl``
  on the tree stage and the detailed route, then ``scripts/clock_compare.py`` and
  ``scripts/clock_nets_compare.py``. Both comparers were seen to fail on a line that does not parse and on an
  empty file.
- Arrivals are late rising arrivals at the slow corner, the corner of the register skew target. The fast corner
  was not compared.

Register arrivals
-----------------

.. list-table::
   :header-rows: 1

   * - ``clk``, 9,665 registers
     - mean (ps)
     - earliest (ps)
     - latest (ps)
     - skew (ps)
   * - tree stage, placement estimate
     - 508.9
     - 490.5
     - 616.1
     - 125.6
   * - global route estimate
     - 514.6
     - 481.5
     - 619.0
     - 137.5
   * - detailed route, extracted
     - 492.7
     - 461.5
     - 595.7
     - 134.2

``axi_clk``'s 14 registers stay within 0.7 ps of each other in all three.

Per leaf (1,071 leaves), the extracted mean arrival less the tree stage's is -15.9 ps on average, with a spread
(standard deviation) of 12.0 ps, from -32.1 to +49.1 ps. Against the global route's estimate it is -21.5 ps on
average with a spread of 8.6 ps, from -32.8 to +3.7 ps: the global route's estimate is some 21 ps late
everywhere, which does not change skew, and it follows the routed leaves more closely than the tree stage's.

Where the estimate goes wrong
-----------------------------

Per tree net, the tree stage's wire model is right on the whole: over the 3,152 nets with the same loads in both,
extracted wire capacitance is 7,893 fF against 7,696 fF estimated (ratio 1.03), and the median ratio is 1.02 to
1.04 in every class of net from 2 fF up (0.76 on the nets under 2 fF, a few um long). So the per-um resistance and
capacitance that the tree stage uses for clock wires (``set_wire_rc -clock -layer M5``) do not need a new value.

The misses sit on single nets whose routed wire is far longer than the estimate's Steiner tree:

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Estimated wire delay (ps) / wire capacitance (fF)
     - Extracted
   * - ``clkbuf_4_1__f_clk_regs``
     - 13
     - 35.5 / 21.9
     - 82.0 / 36.8
   * - ``wire16722`` (a clock-net repair buffer)
     - 9
     - 45.7 / 31.4
     - 85.2 / 49.3
   * - ``clkbuf_3_0_0_u_deliver.raw_line_clk``
     - 2
     - 3.3 / 5.6
     - 33.5 / 24.4
   * - ``clkbuf_3_1_0_u_deliver.raw_line_clk``
     - 1
     - 3.0 / 5.6
     - 29.0 / 23.1
   * - ``clkbuf_2_3_0_u_deliver.d1_clk``
     - 5
     - 17.2 / 25.0
     - 42.5 / 37.7

``clkbuf_3_0_0_u_deliver.raw_line_clk`` spans 32.6 um (half-perimeter) along the core's bottom edge, from x = 17
to 47 um at y = 3 to 5 um, and its routed wire holds over four times the estimated capacitance, a detour whose
reason (clock wires are kept to M5 to M7) was not read in this run. The leaves that arrive latest against
the tree stage (+45 to +49 ps) are twelve padding leaves of 12 registers each, all below
``clkbuf_4_1__f_clk_regs`` (traced on the routed database): 42 to 46 ps of their lateness lies ahead of the
padding buffer, and on one of them the step through that net to the leaf buffer ``clkbuf_leaf_33_clk_regs`` rose
from 73.5 ps to 136.4 ps (``report_checks -format full_clock_expanded`` on both).

What follows for the tree stage
-------------------------------

- The wire model's per-um values stand; the skew that the routed layout adds comes from a few long nets whose
  routed wire holds far more than their Steiner estimate (``clkbuf_4_1__f_clk_regs`` spans 107 um across its
  loads). The global route's estimate already sees them (spread 8.6 ps against 12.0 ps). Two fixes follow:
  repeaters on clock nets above a length once the leaves are split (``FLOW_TREE_REPEAT`` in ``flow/cts.tcl``,
  tried in Fractional-drive cells in the final drop's synthesis), and the padding and port-register steps
  reading arrivals on a global route of the clock nets rather than on the placement estimate (not made).
- Not done: the same comparison on a layout built with the tree options, and the skew targets (50 ps at SS,
  clock slew, port registers within 52.1 ps, ``axi_clk`` within 30 ps of ``clk``) on a final layout.
