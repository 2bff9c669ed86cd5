Last round of the final drop
============================

The final drop's layout after the port round (run First closure run of the final drop, build/final_flow2) failed
sign-off on slack only: setup by 10.9 ps at SS on 2 endpoints (``direct_index[1]_reg`` into the accuracy unit's
``open_filled`` and ``open_held`` of stream 0) and hold by 18.2 ps at FF on 59 lookup inputs into the port
registers that the port round had moved, with 2.0 ps of hold at SS on ``scan_in[3]``. The earlier attempt at a
last round stopped in repair_timing in every form (RSZ-0074 with the routed guides, signal 11 without them), so
this round makes its own edits. It runs on the same build at 12 threads, from the port round's swapped layout
(5_7_eco) and its extraction.

The round
---------

flow/eco_fix.tcl (stage 5_8_fix) reads the extracted wires before the SDC and then:

- sizes, while setup at SS misses, each gate on the worst data path at SS to the size of its family and threshold
  voltage that helps that path most, and keeps a size only if the worst setup at SS does not fall by more than
  0.5 ps. The clock network is left out: the data path starts after the launching register's clock pin;
- puts, where hold misses at either corner, a delay cell (HB1 to HB4, RVT) in front of every register D or SI
  pin within 5 ps of a miss, connected with OpenDB. Each of up to four passes takes the next larger cell where
  hold is under 10 ps and setup at SS over 20 ps, and the next smaller one where setup has fallen under 20 ps;
- legalises the new and resized cells, takes the wires off the signal nets of cells within 0.5 um of them (as
  the port round does, against DRT-1231) and routes those nets again.

Two faults were found in trial sessions that stopped before the route. The first took the worst path of the
first path group, which was ``axi_clk``'s, and resized 23 gates on that path, among them 16 buffers of the
clock tree, which left setup at -29.8 ps. The paths are now sorted by slack and the clock network is left out.
The second looked gates up by their timing names in OpenDB, whose names escape the brackets; the gates are now
found through the timer. On the base, the hold step first took 5 pins within 5 ps of a miss although nothing
missed; the run was stopped before its route, and the round now acts only where hold misses.

Before its route the round read::

    slow setup wns -10.9 tns -14.7 hold wns -0.6 (extracted, after the port round's swaps)
    fast setup wns 175.1 tns 0.0 hold wns -17.5 (extracted, after the port round's swaps)
    eco: 12 gates resized on the worst paths at SS, worst setup 2.8 ps
    eco: 72 delay cells in front of short register pins, hold 14.7 ps at SS and 5.2 ps at FF
    eco: 84 cells edited, 519 cells beside them, 958 of their nets cleared for new pin access

The delay cells went in front of 55 lookup ``high`` registers, 19 ``u_fill.input_data`` registers and scan inputs
of 14 others (HB4 where setup allowed, 27 to 33 ps of setup left at SS on the worst lookup pins). The route ran
to the end without a stop in 48 minutes (35.0 GB at its peak), with markers after each pass::

    3688, 368, 281, 2, 0

Extracted again (5_9_eco), setup at SS read -9.1 ps and hold at FF +5.4 ps, so the route took 12 ps of setup
from the estimate of the sized path. The threshold swaps (flow/eco.tcl) moved 23 cells to SLVT, among them the
delay cells of the two worst lookup pins, and left one endpoint at -1.1 ps whose data path was all SLVT::

    eco: round 1, 5 paths under 0, 23 cells to SLVT, worst -1.1 ps
    eco: round 2, 1 paths under 0, 0 cells to SLVT, worst -1.1 ps

Clock-buffer swaps
------------------

flow/eco_balance.tcl (stage 5_10_balance) mends a setup miss whose data path is already SLVT on its clocks: the
buffer that drives the capturing register's clock pin takes its slower twin, or the one that drives the
launching register's its faster twin. Twins keep the footprint, so no wire changes. A swap stands only if it
helps that endpoint, leaves the worst setup at SS no lower and hold at both corners at 2 ps or more, and keeps
the port registers on that buffer within 40 ps of the mean arrival at SS. A first version left out every buffer
of a port register and found nothing to swap; with the arrival check it took one::

    eco: clock_pad_4416948 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R for g_feedback.u_accuracy.g_stream[0].open_filled_reg/D, -1.1 to 6.9 ps; worst setup 0.5, hold 13.9 and 5.4 ps
    slow setup wns 0.5 tns 0.0 hold wns 13.9 (extracted, after the clock buffer swaps)

The base
--------

On the base both new stages found nothing to mend (``eco: nothing misses, the layout is written back
unchanged``, ``eco: 0 clock buffers swapped``), and its 6_final.odb, 6_final.def and 6_final.v are byte for
byte those of the signed-off build (``cmp``).

Sign-off
--------

The views were written again (``make drop-views``), the committed LEF and Liberty copied from them, and a whole
``signoff run signoff/l1pf_final.toml --record`` run on the new layout. Every check of the layout passed,
slack among them, and slack failed only on the two pending rows of the old misses, which nothing now fails
under::

    FAIL  slack        36 of 38 items passed
            fail pending/setup/func/SS: nothing fails under the pending row l1pf_final:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row l1pf_final:slack:hold/*: remove the row
    figures: ... cell_area_um2=11922 ... power_mw=104.05 period_ns=1.0416 setup_slack_ns=0.000493 hold_slack_ns=0.004869 ...

The worst setup path at SS is ``lookup0_line[34]`` into ``u_lookup.g_lk1[0].high[24]_reg`` (+0.5 ps), one of the
lookup inputs that now carry a delay cell, and the worst hold path is ``lookup0_line[1]`` into
``u_lookup.lk0_line[1]_reg`` at FF (+4.9 ps). The two rows were removed from signoff/pending and the run was made
again (see the README for its result).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - after the port round
     - after the last round
   * - setup at SS
     - -10.9 ps, 2 endpoints
     - +0.5 ps
   * - hold at FF
     - -18.2 ps, 59 endpoints
     - +4.9 ps
   * - hold at SS
     - -2.0 ps, 1 endpoint
     - met
   * - cell area (sign-off)
     - 11,915.3 um2
     - 11,921.5 um2
   * - utilization (own check)
     - 56.95%
     - 56.97%
   * - SLVT share (own check)
     - 5.25%
     - 5.27%
   * - clk skew at SS (own check, placement parasitics)
     - 154.8 ps
     - 154.8 ps

The project's own checks on the new layout: ``make drop-final-vt``, ``drop-final-clocks``, ``drop-final-frozen``,
``drop-frozen-start-check``, ``drop-power-sources-check`` and ``drop-scan-flush`` (16 chains) passed, and
``drop-final-utilization`` failed at 56.97%.

Utilization: area recovery on the routed layout
-----------------------------------------------

The third attempt at the utilization target worked on the routed layout itself (5_9_eco and its extraction),
in sessions that wrote nothing back.

- ``repair_timing -recover_power 100 -skip_pin_swap -skip_gate_cloning -skip_buffering`` stopped with signal 11
  right after its first line (WNS -10.864 ps on that layout's predecessor).
- A scripted downsizing then gave each logic cell and buffer off the clock network whose output had more than
  60 ps of setup slack at SS the smallest allowed size of its family and threshold voltage, and gave the old size
  back to every cell on a path that then missed by more than 5 ps, in six passes::

      before: area 11921.5 um2, setup SS -1.1, hold SS 13.9 FF 5.4, slew misses 0, cap misses 0
      area: 3453 of 70548 cells with more than 60 ps at their output have a smaller size
      all downsized: area 11755.4 um2, setup SS -218.1, hold SS 13.6 FF 5.4, slew misses 8168, cap misses 57
      pass 6, 2 reverted: area 11764.9 um2, setup SS -4.7, hold SS 13.7 FF 5.4, slew misses 7594, cap misses 57

  So downsizing frees 166 um2 at most before any repair, and leaves 7,594 slew misses on the extracted wires. At
  that bound the layout would read 56.2%, above the 54% target, so the layout was not changed. The cells barred
  from the flow (the fractional drives ``*xp*`` and ``*x1p*``) were not considered.

With the attempts of the records Area mapping of the final drop (amap, 51.89% at global route but setup -558 ps
at SS) and Hold buffers and scan order of the final drop (55.46% at global route, setup -93.9 ps), three
attempts have now missed the target, and it stays in signoff/pending with the final layout's 56.97%.

Not run
-------

- A clean rebuild of the final drop from synthesis with these scripts. The stages 5_8 to 5_10 ran on the build's
  own earlier stages, which the stamps show unchanged.
- scripts/area_recovery.tcl made the downsizing figures (``AREA_STAGE=5_9_eco AREA_SPEF=5_9_eco.spef AREA_SLACK=60``, 3 threads); it writes no layout.
- The margins are thin: +0.5 ps of setup at SS on the lookup inputs that carry delay cells, whose window between
  setup and hold comes from their late leaves (about 40 ps after the mean), and +4.9 ps of hold at FF.
