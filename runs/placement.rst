Placement of the base at 12 streams
===================================

The flow ran from the RTL of commit ``996107f`` through synthesis, floorplan, scan swap, power grid, global
placement, chain stitching and detailed placement with timing repair (``make place``, 8 threads). It is the
first placement that met setup at the slow corner, and it fixed the outline.

Two runs led here. The first placement at 16 streams on the plan's 258 x 129 um core stopped in repair:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0025] max utilization reached.

Its worst path ran from the LK1 registers through the LK2 grant into the priority counters
(``u_stream_table.counter[7]_reg/D``, -172 ps after repair, from -763 ps before it). We set ``STREAMS = 12``
(see First synthesis and the stream count) and moved the hit count into the counters one cycle after the grant, which the
specification allows because the counters only rank streams. The outline was then sized from the measured
area: 8,955 um2 of cells and taps, 8% more at the final drop, at 54% of the free area, gives 17,900 um2 free
beside 18,544 um2 of macros, so the core is 270.0 x 135.0 um (500 rows) and the die 274.32 x 137.16 um.

Repair in detailed placement started from -235 ps on the slot states of the stream table and ended positive:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -235.156 |   -18453.7 |   -49187.9 |    614 | u_stream_table.slot_state\[144\]_reg/D
    final |       0 |     849 |       34 |      2 |    44 |    +0.0% |   20.078 |    -4166.4 |        0.0 |      0 | u_stream_table.slot_state\[96\]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 streams, 258 x 129 um
     - 12 streams, 270 x 135 um
   * - placed cells
     - 75,510 (stopped in repair)
     - 62,401
   * - cell area (um2)
     - 10,338
     - 8,822
   * - utilization
     - about 70%
     - 50.2% (scripts/check_utilization.py)
   * - setup WNS at SS, ideal clocks
     - -172 ps
     - +18.8 ps, TNS 0
   * - hold WNS at FF, ideal clocks
     - not reached
     - -11.8 ps (repaired after the tree)
   * - SLVT share
     - not reached
     - 1.1% (scripts/check_vt.py)

The same flow from a clean checkout of commit ``e26d78c`` (RTL of ``9524764``, whose issue choice differs) gave
59,890 cells after synthesis, 63,628 placed cells, 8,896 um2, 50.6% utilization, 0.8% SLVT, +7.5 ps of setup
slack at SS with TNS 0, and -11.2 ps of hold at FF before the tree. Its density check found 10 bins of 10 um
above 70%, the highest 79.3%, all in the band between the line store and the north edge (y 130 um), where the
L2 fill logic stands under its pins. That band is 19.8 um high. The miss is listed in signoff/pending.

``signoff run --early`` on both databases passed lock, placement (taps), exceptions, constrained and sdc in both
modes. Not checked here: clock tree, routing, parasitics and everything after them.
