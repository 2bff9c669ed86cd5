Fractional-drive cells in the final drop's synthesis
=====================================================

The platform bars every ``*xp*`` cell (and ``*x1p*``) from mapping and repair. These are the kit's
fractional-drive logic cells: NAND2xp5 and NOR2xp33 take 0.0583 um2 against NAND2x1's and NOR2x1's 0.0875 um2,
AOI21xp5 and OAI21xp5 0.0729 against 0.1166, XOR2xp5 0.1312 against 0.1750. The flow kept that bar until now, and
ABC mapped the final drop's logic to x1 cells and up. ``FLOW_SYNTH_XP=1`` (``flow/synth.tcl``) frees them for
synthesis only; the hold buffers (HB) stay barred there, and repair keeps the platform's list. With the option
unset, the base's netlist was rebuilt byte for byte as released (``make FLOW_BUILD=build/base_synth_check synth``
against the released base's ``1_synth.v``).

All runs below start from the final drop's RTL as released, in the frozen floorplan, with the released stage
scripts unless named. Figures are from each run's stage reports (``3_3_place.txt``, ``4_cts.txt``,
``5_1_grt.txt``) and area tables (``make area-table``).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells / area (um2)
     - Placed cells / area (um2)
     - Utilization at placement
     - Setup at SS after placement (WNS / TNS, ps)
   * - released final drop
     - 76,869 / 9,316.8
     - 79,238 / 10,396.2
     - 49.07%
     - +18.9 / 0
   * - ``FLOW_SYNTH_XP=1`` (xp8, 8 threads; the same at 4)
     - 72,478 / 7,552.3
     - 81,087 / 9,154.4
     - 43.21%
     - -22.3 / -284.2
   * - ``FLOW_SYNTH_XP=strong`` (xq), the xp33 cells with a stronger twin of the same area barred as well
     - not read
     - 81,566 / 9,145.5
     - 43.17%
     - -48.4 / -3,081.4

At placement the freed cells take 1,595.6 um2 off the logic (4,412.4 against 6,008.0 um2) and the placer's
buffers put 342.6 um2 back (11,852 ``place*`` buffers, 1,042.0 um2, against 7,522 and 699.4 um2): 1,241.8 um2
less in all, 5.9 points of the free core area. OpenROAD's pin access on the placed layout (``pin_access``, xp
run at 4 threads) found an access point on every one of 283,523 standard-cell pins.

A tighter ABC delay target was tried by passing ``-D 850`` to ABC: the netlist came out byte for byte the same,
since ``flow/abc.script`` maps with ``map -B 0.9`` and reads no delay target, so the option was dropped again.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS after the tree (WNS / TNS, ps)
     - Hold after the tree (SS / FF, ps)
     - Setup at SS at global route (ps)
     - Hold at FF at global route (ps)
   * - released final drop
     - -8.4 / -55.7
     - 5.2 / -2.0
     - -47.5
     - -28.3
   * - xp8, released tree
     - -79.6 / -42,379.2
     - 5.7 / 2.5
     - -696.9
     - -172.9
   * - xp8t, tree options of the B4 run (split on the parent, gate delays, input padding, SRAM step, leaf scan
       order, spread 35 ps), at 4 threads
     - -77.4 / -33,592.4
     - -35.2 / -22.8
     - -748.5
     - -388.8

With the freed cells, the tree's repair ended at -79.6 ps with 1,321 endpoints failing, against 57 at placement's
-22.3 ps (``scripts/endpoints.tcl`` on the placed database): the netlist leaves far more paths near the limit, and the tree's skew takes them over. 83 of the 1,000
worst of them run through a hold buffer that the tree stage's hold repair put on a scan flop's QN net, which also
feeds logic (one of 127 ps at SS on ``u_markov.t2_line[6]_reg`` to ``u_markov.t3_delta_ok_reg``, -78.0 ps).

At global route the run broke down. Its worst hold path at FF ends on ``direct_index[0]_reg`` (-172.9 ps), whose
clock arrives 244 ps late through one net: ``clkbuf_3_6__f_u_stream_table.direct_clk``, a leaf of the
``u_stream_table`` direct gate, feeds split buffers 113 um away (at x = 56 to 60 um from a driver at 158.5 um),
26.4 fF of wire estimated at the tree stage and 72.7 fF at global route, with 23.9 ps of wire delay at the tree
and 203.6 ps at global route (``scripts/clock_nets.tcl``, tree stage against global route). The global route's
hold repair then stopped (RSZ-0064), and setup repair ended at -692.9 ps. Over all 3,654 tree nets, global route
sees 18% more clock wire capacitance than the tree stage (8,909 against 7,556 fF), and the gain sits in the long
nets listed. With the tree options (xp8t) the worst hold path at global route ends on ``direct_index[2]_reg`` (-385.7 ps after the
hold repair), on the same gate's branch. The same kind of net delays the released layout (Clock arrivals of the final drop, estimated against
extracted), where its worst cost 46 ps.

Repeaters on long clock nets
----------------------------

``FLOW_TREE_REPEAT=60`` runs ``repair_clock_nets -max_wire_length 60`` once the leaves are split (35 long wires,
59 buffers on the released netlist; the resizer warns that under 151 um repeaters add delay). Both runs at 4
threads from their placements above, tree options otherwise off:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS after the tree (WNS / TNS, ps)
     - Setup at SS at global route (WNS / TNS, ps)
     - Hold at global route (SS / FF, ps)
     - Utilization at global route
   * - released final drop
     - -8.4 / -55.7
     - -47.5 / -477.6
     - 5.3 / -28.3
     - 56.33%
   * - relr, released netlist, repeaters
     - -16.9 / -213.5
     - -37.6 / -223.9
     - -26.9 / -27.3
     - 56.55%
   * - xp8r, fractional-drive cells, repeaters
     - -78.0 / -32,291.7
     - -595.4 / -226,662.7
     - -55.5 / -93.5
     - not read

On the released netlist the repeaters take 10 ps off the worst setup at global route and half its TNS, at 45.8 um2
more: the clock tree holds 93.7 um2 more (3,994 cells, 768.6 um2: the repeaters, and padding that balances them),
and hold buffers 39.4 um2 less (4,973 cells, 507.3 um2; area tables of both global routes). With the fractional-drive cells they do not save the run:
the global route's worst setup path starts on ``direct_index[1]_reg``, whose clock reaches it through a repeater
net (``wire33162``, 57.4 fF, then 188.2 ps to the next repeater). That net joins pins 72 um apart (x = 75 to 143
um at y = 56 to 60 um), but its global-route guides span x = 17.7 to 143.6 um and y = 55.3 to 120.8 um: it goes
round the line store's SRAMs (``u_line_store.u_data2`` stands at x = 77 to 110 um, y = 23.8 to 70.6 um). Why the
global route leaves M5 and M6 over that macro was not read. The new net is not marked as a clock net, so it routes
as a signal.

Not routed: no run here meets the conditions for detailed routing.

Fractional-drive twins on the global route
------------------------------------------

Where synthesis with the cells freed everywhere broke setup, ``flow/area_swap.tcl`` swaps them in only where
there is slack, on the repaired global route: a NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AOI211, NAND3, NOR3,
XOR2, XNOR2 or AOI221 of x1 takes its fractional-drive twin (same pins and threshold, no wider) where its output
has 40 ps or more of setup slack at SS and drives at most 4 pins; then, round by round on fresh estimates, every
swap on a path under 25 ps goes back, and so does a swapped cell that drives a slew or capacitance miss. A driver
outside the flow (the stage's layers and adjustments, ``global_route -start_incremental`` around the swaps, the
func SDC read as in the stage's report) ran it on two global routes at 4 and 6 threads:

.. list-table::
   :header-rows: 1

   * - Global route
     - Swapped, kept (rounds)
     - Cell area (um2), utilization
     - Setup at SS (WNS / TNS, ps)
     - Hold (SS / FF, ps)
   * - released, before
     - none
     - 11,933.6, 56.33%
     - -47.5 / -528.9
     - 10.1 / -18.9
   * - released, after
     - 15,507, 14,301 (6)
     - 11,440.1, 54.00%
     - -47.4 / -577.1
     - 6.5 / -18.9

On ``ub``'s global route (the placer's leftover buffers taken off; 6 threads) the driver stopped with an error
after ten rounds (854, 148, ... 5, 4 and 2 swaps back), since each round's swaps back slow other paths that hold
swaps; the limit is now 40 rounds, and the run inside the stage follows. The incremental route around the swaps
reported nothing and ``check_placement`` found no fault; no swapped layout has been detail-routed, so whether the
router reaches the twins' pins on the old guides has not been seen. The driver reads its estimates in a fresh
session, so its figures before the swaps differ from the stage reports (released: hold -18.9 ps at FF against
the report's -28.3 ps).

Inside the stage
----------------

``FLOW_GRT_XP=40,25,4`` with ``FLOW_PLACE_UNBUFFER=60`` (run ``ubx``: ``ub``'s placement and tree, the global
route stage rerun at 6 threads with the swaps after its setup repair) swapped 15,217 cells and kept 14,003 after
11 rounds, none sent back for slew or capacitance. The stage's report:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup at SS (WNS / TNS, ps)
     - Hold (SS / FF, ps)
     - Cell area (um2), utilization
   * - released
     - -47.5 / -477.6
     - 5.3 / -28.3
     - 11,933.6, 56.33%
   * - ``ub``, 8 threads, no swaps
     - -42.9 / -375.0
     - -9.4 / -30.2
     - 11,777.0, 55.59%
   * - ``ubx``, swaps in the stage
     - -42.6 / -358.7
     - -9.4 / -30.2
     - 11,297.0, 53.33%

The first global route had no overflow. The incremental route after the swaps wrote no congestion report, as it
found no net to route again (a master swap does not mark its nets), so the guides stay those of the repaired
route. ``ubx`` misses the conditions for detailed routing by 0.03 points of utilization (53.33% against 53.3%) and
by 1.9 ps of hold at FF (-30.2 against -28.3 ps), and was not routed.

The port budgets' reference on the route's estimate
---------------------------------------------------

The stage's report and a fresh session disagree on the same database: read in a session that loads ``ubx``'s
``5_1_grt.odb`` and its constraints before the global-route estimate, hold at FF is -18.6 ps; with the
constraints read after the estimate, as the stage's report and every later stage read them, it is -30.2 ps. The
constraints count the port budgets from a register nearest the mean clock arrival (``at_mean_arrival``), and
that register is chosen when the file is read. The stage reads the file once on the tree's database, before any
wire is estimated, so its repairs time the ports from a register 35.6 ps later at SS (550.6 against 515.0 ps of
clock network delay at ``lookup1_line[41]``) and 11.6 ps later at FF (273.1 against 261.5 ps) than the register
that the report chooses. A second read replaces the delays (``set_input_delay`` with another reference pin took
the place of the first), so the report is not a mix of both. The worst hold paths at FF are the lookup inputs
into ``u_lookup.g_lk1[*].high`` registers on a leaf 84 ps after the reference; 74 endpoints were under 0 and
5 under -28.3 ps. The same cause explains why the swap driver's fresh session read -18.9 ps at FF on the
released global route where the report says -28.3 ps.

``FLOW_GRT_HOLD=<margin>`` (flow/global_route.tcl, off by default) reads the constraints again on the first
global-route estimate, so that every repair of the stage times the ports as the report does, and repairs hold
once more after setup repair, with that margin. The first form put that last hold repair after the swaps; it
stopped both runs with EST-0104 (inconsistent parasitics state) right after the swaps, and the pass now stands
ahead of them, since the swaps only slow cells or put the old ones back.

Both runs below rerun only the global-route stage of ``ubx`` (``ub``'s placement and tree, restamped for their
own build folders; commit ``2692af4``'s scripts plus this option) with ``FLOW_PLACE_UNBUFFER=60 FLOW_GRT_HOLD=0``,
at the flow's 8 threads, side by side. ``v1`` keeps ``ubx``'s swaps (``FLOW_GRT_XP=40,25,4``), ``v2`` swaps from
32 ps of slack on cells of up to 6 loads (``FLOW_GRT_XP=32,25,6``). With the early read, the first hold repair
put in 888 buffers (870 in ``ubx``) and ended at +2.2 ps, short of its 8 ps margin on lookup registers
(RSZ-0064); setup repair then found 1,621 endpoints under its margin and ended at -39.2 ps with 20 of them
left (``ubx``: -41.5 ps, 280 left), and the second hold repair found 38 endpoints under 0 and mended them with
3 buffers. The stage's report and the area table (``make area-table AREA_STAGE=5_1_grt``; runs/area/v1_5_1_grt.txt
and v2_5_1_grt.txt, the released global route's in released_5_1_grt.txt):

.. list-table::
   :header-rows: 1

   * - Global route
     - Swapped, kept (rounds)
     - Setup at SS (WNS / TNS, ps)
     - Hold (SS / FF, ps)
     - Cell area (um2), utilization
   * - released
     - none
     - -47.5 / -477.6
     - 5.3 / -28.3
     - 11,933.6, 56.33%
   * - ``ubx``
     - 15,217, 14,003 (11)
     - -42.6 / -358.7
     - -9.4 / -30.2
     - 11,297.0, 53.33%
   * - ``v1``
     - 15,252, 14,043 (12)
     - -40.1 / -447.5
     - 7.5 / -6.2
     - 11,287.5, 53.28%
   * - ``v2``
     - 15,738, 14,117 (12)
     - -38.9 / -443.0
     - 7.5 / -5.3
     - 11,285.4, 53.27%

Both global routes had no overflow (37.46% of the resources used). Against the released global route, ``v2``'s
logic is 471.6 um2 smaller (6,014.1 to 5,542.5 um2; the x1 cells swapped to their twins), its placement buffers
216.9 um2 smaller (709.0 to 492.1 um2, with the leftover ones taken off before repair), its hold buffers 20.9 um2
smaller (546.7 to 525.8 um2: the line store's SRAM pins 24.1 um2 less, the lookup inputs 5.4 um2 more) and its
clock tree equal (675.0 um2). Its worst
setup paths at SS are those of the closure run (``u_inval.high[3]_reg`` into the accuracy counters' open flags,
``u_deliver.raw_beat_reg`` into the error events), then lookup inputs into ``u_lookup.g_lk1[*].high`` registers.
``v2`` meets every condition for detailed routing (no overflow, 53.3% or less, setup and hold no worse than the
closure run's -47.5 ps and -28.3 ps at FF) and went on to detailed routing and the routed rounds.
