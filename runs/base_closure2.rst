Second closure run of the base
==============================

This run takes the base through the flow again after the changes that the first closure run's open checks
called for. It used the RTL of commit ``7fbd59d`` and the scripts of commit ``ad1cbbd``, in build/flow at 8 threads
(detailed routing and the routed ECO at 12). The sign-off run read the RTL of the landed commit, whose only
change since ``7fbd59d`` is inside the final drop's logic; the base's netlist from flow/synth.tcl is
byte-identical.

Changes
-------

- The L2 request registers hold by their own enable instead of a clock gate (commit ``7fbd59d``). Their enable
  comes from ``l2_req_ready``, which was timed against the gate's early clock and missed setup by 6.7 ps at SS.
- Stacked macros stand four rows (1.1 um after snapping) apart (commit ``98dff86``). Abutted, the M4 access to the
  lowest pin of the upper macro came within spacing of the lower macro's blockage, and the first closure run's
  detailed route kept 4 markers there through 64 passes. flow/l1pf_floorplan.def was written again from this
  floorplan, so the final drop takes the same macro places.
- Global route repairs slew and capacitance with a margin of 20%, since 103 pins, most of them scan-enable pins,
  came out over Liberty's 320 ps once routed.
- The tree moves a port register that lies more than 35 ps from the mean after padding (none did here, of 1,923).
- The post-route ECO routes its repairs (commits ``98dff86`` to ``ad1cbbd``), as described below.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First closure run
     - This run
   * - Cells after synthesis
     - 66,960
     - 67,290
   * - Placed cells, utilization
     - 69,251, 44.68%
     - 69,369, 44.81%
   * - Densest 10 um bin at placement
     - 61.1%
     - 62.6%
   * - Setup WNS at SS after placement (ideal clocks)
     - not recorded here
     - +19.6 ps
   * - After the tree: setup at SS, hold at FF
     - +8.9 ps, -1.7 ps
     - +6.0 ps, +4.4 ps
   * - Hold buffers after the tree
     - 34
     - 316
   * - Global route: setup at SS, TNS
     - -13.1 ps, -13.1 ps
     - -12.4 ps, -34.7 ps
   * - Global route: hold at FF
     - -0.3 ps
     - -16.0 ps
   * - Global route overflow, usage
     - none, 35.6%
     - none, 35.9%

At global route the three setup misses are port paths into the lookup's first registers
(``lookup0_line[41]`` to ``u_lookup.g_lk1[0].high[31]_reg``, -12.4 ps); the slew repair there found 159 nets
over the limit with its margin and buffered 156 of them. Hold repair added 798 buffers and stopped with RSZ-0064.

Detailed route
--------------

Detailed routing ran to the end at 12 threads in 54 minutes (30.5 GB at its peak), with markers after each pass::

    19861, 2560, 1587, 26, 1, 1, 0

The stacked macros left no marker.

Post-route ECO
--------------

The routed base, extracted in a session of its own (flow/extract.tcl), read -33.0 ps of setup at SS and -55.8
ps of hold at FF. The hold misses sat on the ``l2_req_ready`` paths into the stream table's slot states, whose
leaf was clocked 130 ps after the mean; hold repair could not buffer them without breaking setup (one buffer in
222 endpoints), and 91 port registers lay more than 40 ps after the mean, most of them slot states. The cause is
a long clock wire: ``clkbuf_4_14__f_clk_regs`` drives 54.5 fF, and the leaf buffer behind it came 153.6 ps (FF)
after it once routed, against 83.8 ps in the tree's placement estimate::

    10   54.5   10.3   17.0  223.4 ^ clkbuf_4_14__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    12   11.8   22.7  153.6  377.0 ^ clkbuf_leaf_14_clk_regs/Y (BUFx8_ASAP7_75t_L)
                22.9    1.0  378.0 ^ u_stream_table.slot_state[97]_reg/CLK (SDFHx1_ASAP7_75t_L)

The ECO therefore runs in two routed rounds, each on wires extracted in a session of its own:

- The clock round (flow/eco_clock.tcl) puts a buffer halfway between the driver and the far sinks of every clock
  net whose sinks lie more than 30 ps of routed wire from it: 19 repeaters on the 208 clock nets wider than
  40 um, 55 nets routed again.
- The repair round (flow/eco_repair.tcl) moves port registers that lie more than 40 ps after the mean from their
  padding or split buffer to its input net, then repairs slew, setup and hold, and routes the touched nets.
- The threshold swaps of the first closure run follow (flow/eco.tcl).

The first run of the clock round stopped in its route with DRT-1231 on the scan-enable pin of
``u_stream_table.stage_wrap[4]_reg``, a cell that the round had not touched. Routed again in the same session,
the design started from 20,997 markers and kept 751 through 64 passes, since a router that stops loses the wires
it had taken in. That database was discarded. A round whose router stops now writes the pin to the build's
eco_stops.txt and ends, and the flow runs it again in a fresh session, which first takes the wires off the
nets of the listed pins. The file of this build was written by hand from that first run's log, with the one pin
that the round would have written. The clock round then routed in 37 minutes with markers after each pass::

    1405, 743, 730, 1, 0

Extracted again, the clock round's layout read -66.3 ps of setup at SS (TNS -7,116 ps) and -40.5 ps of hold
at SS, -30.2 ps at FF, with 3 port registers more than 40 ps after the mean. The repair round moved those three,
buffered 16 nets for slew, resized 338 cells for setup (267 of them to another threshold voltage) and added 203
hold buffers; 496 cells and 978 nets were routed again in 33 minutes (34.3 GB at its peak), with markers after
each pass::

    3196, 525, 459, 0

The threshold swaps then found two paths under 0 and moved 16 cells to SLVT::

    slow setup wns 0.1 tns 0.0 hold wns 10.1 (extracted)
    fast setup wns 145.4 tns 0.0 hold wns 3.5 (extracted)

Sign-off
--------

``signoff run signoff/l1pf.toml --record`` on the final layout, with signoff/pending emptied, took 11 minutes and
wrote runs/signoff.csv::

    SIGNOFF PASS l1pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - First closure run
     - This run
   * - setup at SS (func)
     - -6.7 ps, 1 endpoint
     - +3.1 ps, ``u_inval.high[18]_reg`` to ``event_inval_hit_reg``
   * - hold at FF (func and shift)
     - -14.7 ps, 44 endpoints
     - +3.5 ps, a Markov write register to an LK1 scan-in pin
   * - slew, worst pin
     - 103 pins over 320 ps at SS
     - 300.1 ps at SS, 315.5 ps at FF (a scan-enable pin)
   * - port registers of clk, largest distance from the mean
     - 62.5 ps, 2 of 1,819 over
     - 34.9 ps, 0 of 1,820 over
   * - clock slew at TT
     - 48.1 ps
     - 54.9 ps
   * - router markers, DRC, LVS
     - 4, clean, clean
     - 0, clean, clean
   * - IR drop, VDD and VSS
     - 2.92%, 2.49%
     - 2.22%, 2.46%
   * - power on the workload (TT)
     - 103.7 mW
     - 104.1 mW
   * - placed cells, cell area
     - 78,379, 10,611.5 um2
     - 79,947, 10,801.1 um2

The project's checks on the final layout (``make final-checks``, ``make scan-flush``, tests/xcheck/run.sh) pass:
utilization 51.69%, SLVT 1.83% of 79,947 cells, ``axi_clk`` mean 11.0 ps before ``clk`` at SS (7.5 ps at FF),
the 15 macros at their frozen places, the feed points unchanged, 16 of 16 chains shifted, and the four-state
check. Register arrivals of ``clk`` spread 88.8 ps at SS on placement parasitics (474.9 to 563.7 ps), so the
50 ps aimed at is not met (64.5 ps in the first closure run). Setup and hold pass with 3.1 and 3.5 ps, which
leaves little room for the chip's flat timing.

The seed sweep ran on this RTL afterwards and passed 240 of 240 (Bench seed sweep).
