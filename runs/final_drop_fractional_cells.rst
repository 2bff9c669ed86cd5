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
     - see below
     - see below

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
nets listed. The same kind of net delays the released layout (Clock arrivals of the final drop, estimated against
extracted), where its worst cost 46 ps.

Not routed. Next: the tree with ``FLOW_TREE_REPEAT`` (repeaters on clock nets longer than a given length after
the split), on this netlist and on the released one, judged at global route.
