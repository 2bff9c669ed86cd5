Variscite-L1PF integration notes
================================

Variscite-L1PF is the L1 data prefetch and stream engine of one server core, and the chip has one beside each of
its 96 cores. We hand it over as one hard block in ASAP7: a die of 286.2 x 143.1 um (40,955.2 um2) with 961
signal pins on its south, north and west edges, two supply rails fed on M9, and two clocks, ``clk`` at 960 MHz
and ``axi_clk`` at 480 MHz. Two revisions are delivered, the base (``l1pf``) and the final drop (``l1pf_final``).
They have the same ports, pins and macro places, so one place in the chip floorplan takes either.

What the block does at its ports is specified in the interface note (Variscite-L1PF interface), and its units,
floorplan and clocking in the plan (Variscite-L1PF plan).

Outline and pins
----------------

The core is 522 rows of 0.27 um, 281.88 x 140.94 um, and sits 2.16 um inside the die on the east and west and
1.08 um on the north and south. Coordinates in this note are die coordinates in um, x east and y north from the
die's south-west corner. The plan gives core coordinates, which are 2.16 um less in x and 1.08 um less in y.

The pins are fixed in the frozen floorplan (flow/l1pf_floorplan.def) and in the LEF abstract of each revision.
North and south pins are on M5, west pins on M4, each on its layer's tracks and spread evenly over its group's
span. The east edge has no pins. The table gives each group with its span and the order of its pins, west to
east on the long edges and south to north on the west edge. Buses run from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Span (um)
     - Pitch (um)
     - Order
   * - south, M5
     - L1 fill
     - 301
     - x 42.16 to 131.10
     - 0.30
     - ``fill_valid``, ``fill_beat``, ``fill_error``, ``fill_line``, ``fill_data``
   * - south, M5
     - lookup lane 0
     - 45
     - x 132.11 to 142.09
     - 0.23
     - ``lookup0_valid``, ``lookup0_line``, ``lookup0_resp_valid``, ``lookup0_resp_hit``
   * - south, M5
     - core clock and reset
     - 2
     - x 142.86 and 143.34
     -
     - ``clk``, ``rst_n``
   * - south, M5
     - lookup lane 1
     - 45
     - x 144.11 to 154.09
     - 0.23
     - ``lookup1_valid``, ``lookup1_line``, ``lookup1_resp_valid``, ``lookup1_resp_hit``
   * - south, M5
     - L1 miss training
     - 60
     - x 183.08 to 259.31
     - 1.29
     - ``train_valid``, ``train_ready``, ``train_pc``, ``train_line``
   * - north, M5
     - L2 fill
     - 264
     - x 6.16 to 68.17
     - 0.24
     - ``l2_fill_valid``, ``l2_fill_ready``, ``l2_fill_id``, ``l2_fill_beat``, ``l2_fill_data``
   * - north, M5
     - L2 request, invalidation, feedback
     - 103
     - x 70.14 to 106.28
     - 0.35
     - ``l2_req_valid``, ``l2_req_ready``, ``l2_req_id``, ``l2_req_stream``, ``l2_req_line``,
       ``l2_inval_valid``, ``l2_inval_line``, ``l2_evict_valid``, ``l2_evict_stream``, ``mc_pressure``
   * - west, M4
     - AXI4-Lite
     - 108
     - y 2.08 to 22.76
     - 0.19
     - ``axi_clk``, then the write address, write data, write response, read address and read data channels,
       with ``axi_rst_n`` among the read data pins
   * - west, M4
     - test
     - 33
     - y 119.92 to 141.04
     - 0.66
     - ``scan_en``, ``scan_in``, ``scan_out``

The south edge holds 453 pins, the north edge 367 and the west edge 141. The north pins stand over the line store
only, because the Markov banks reach the north core edge east of x 110.3. The west edge has no pins between
y 23 and y 119, beside the west line-store column.

The pins lie along their layers' preferred directions, so the block can be placed unrotated or mirrored. Turned by
90 degrees, its M5 and M4 pins would lie across their tracks. Signals inside the block route on M1 to M7, and the
block's supply straps cover the core on M8 and M9, so no layer is left for chip wires over the block.

Clocks
------

``clk`` enters at the south centre and ``axi_clk`` at the west edge, low down. ``axi_clk`` is ``clk`` divided by
two outside the block, and its rising edges fall on every other rising edge of ``clk``. The SDC creates both clocks
at their pins with waveforms that start at 0, so the level request, the acknowledge and the reset registers that
pass between the domains are timed as ordinary paths of one ``clk`` period. The chip clock tree must therefore
deliver the rising edges of both clocks to their pins at the same time. The block was timed with no skew between
the two pins, so any skew there comes out of the slack of those paths.

Each clock has a separate tree inside the block, and the tree of ``axi_clk`` reaches far fewer registers. To keep the
crossing paths balanced, the clock tree stage delays the ``axi_clk`` root with buffers until its mean insertion at
the slow corner is no more than 15 ps short of the mean insertion of ``clk``. The project's clock check then
requires the two means to lie within 30 ps of each other at both corners.

Port budgets count from the mean clock arrival at the block's registers (see Port budgets below). The chip tree
should therefore clock the neighbours' port registers at the time that the block's registers see on average, that
is one mean insertion delay after the block's clock pin. Sign-off holds the ``clk`` registers on port paths
within 52.1 ps (5% of the period) of that mean. Both clock pins were timed with a ``BUFx2_ASAP7_75t_R``
driving them.

The figures of the handed-off layout are these, from the sign-off run of the base in the run Second closure run
of the base, except the register arrivals, which the project's clock check (``make final-clocks``) gives on the
final layout with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Bound
   * - ``clk`` insertion, mean
     - 483.1 ps
     - 284.5 ps
     -
   * - ``clk`` register arrivals, earliest to latest, and their spread
     - 474.9 to 563.7 ps, 88.8 ps
     - 272.5 to 326.3 ps, 53.9 ps
     -
   * - ``axi_clk`` insertion, mean
     - 477.9 ps
     - 277.8 ps
     -
   * - ``axi_clk`` register arrivals, earliest to latest, and their spread
     - 478.1 to 484.4 ps, 6.3 ps
     - 278.0 to 280.6 ps, 2.6 ps
     -
   * - ``axi_clk`` mean minus ``clk`` mean (clock check)
     - -11.0 ps
     - -7.5 ps
     - within 30 ps
   * - ``axi_clk`` root delay buffers
     - 14
     -
     -
   * - port registers, largest distance from the mean arrival
     - 34.9 ps (0 of 1,820 over)
     - 34.7 ps
     - 52.1 ps on ``clk``

The final drop's layout gives these figures, from its sign-off run and its clock check (run Last round of the
final drop):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Bound
   * - ``clk`` insertion, mean
     - 462.3 ps
     - 270.4 ps
     -
   * - ``axi_clk`` insertion, mean
     - 478.7 ps
     - 278.2 ps
     -
   * - ``clk`` register arrivals, spread (clock check, placement parasitics)
     - 154.8 ps
     - 106.2 ps
     -
   * - port registers, largest distance from the mean arrival
     - 37.1 ps (0 of 1,842 over)
     - 32.1 ps
     - 52.1 ps on ``clk``

In the ``shift`` mode the tester drives both clocks at 100 MHz from one source, in phase.

Port budgets
------------

The SDC gives the outside a share of each period, counted from the mean clock arrival at the registers. Each
input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF, in both modes. The minimum delays are 0, so
the block meets hold with the neighbour's register clocked at the mean arrival and needing no hold time beyond it.
A hold time, a clock skew against the mean, a weaker driver or a larger load on the chip side must come out of the
chip's share. The last column gives what is left inside, the period less the outside's share and the 30 ps setup
uncertainty.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Share
     - Inside (ps)
   * - ``lookup*_valid``, ``lookup*_line`` in, ``lookup*_resp_*`` out
     - ``clk``
     - 680
     - 65%
     - 331.6
   * - ``train_*`` in, ``train_ready`` out
     - ``clk``
     - 416.64
     - 40%
     - 595.0
   * - ``fill_*`` out
     - ``clk``
     - 468.72
     - 45%
     - 542.9
   * - ``l2_req_ready`` in, ``l2_req_*`` out
     - ``clk``
     - 520.8
     - 50%
     - 490.8
   * - ``l2_fill_*``, ``l2_inval_*``, ``l2_evict_*``, ``mc_pressure`` in, ``l2_fill_ready`` out
     - ``clk``
     - 520.8
     - 50%
     - 490.8
   * - ``axi_*`` and ``axi_rst_n``
     - ``axi_clk``
     - 937.44
     - 45%
     - 1,115.8
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 520.8
     - 50%
     - 490.8
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 1,041.6
     - 50%
     - 1,011.6

In the ``shift`` mode each port has 5,000 ps outside, half of the 10 ns period, against the mean arrival of its
clock. Chain 15 holds the ``axi_clk`` registers and chains 0 to 14 the ``clk`` registers. ``scan_en`` is held
low in the functional mode and high in the shift mode. It opens the clock gates.

What the block assumes of its neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input goes into a register with no logic before it, and every output leaves a register with no logic after
it. No path therefore runs from an input to an output through the block, and no combinational loop can close
through it, whatever the neighbours do with its outputs.

There is one exception. The three ready inputs ``l2_req_ready``, ``axi_bready`` and ``axi_rready`` drive the
enables of the output registers that they hold, because a registered ready would send a transfer twice or drop
one. Inside the block ``l2_req_ready`` reaches the clock gate of the request registers through two gates. The
neighbour may drive these readies from logic, within the budget of their group.

Where the block is the sink, its ready is registered: ``l2_fill_ready``, ``train_ready``, ``axi_awready``,
``axi_wready`` and ``axi_arready``. A transfer is taken in a cycle with valid and ready both high.
``train_ready`` is high in alternate cycles only, so a miss is
taken at most once in two cycles.

Three paths have no flow control. The L1 takes each beat on ``fill_*`` and each lookup response, both lanes may
present a lookup in any cycle, and the L2 sends invalidations without a ready.

Resets
------

Both resets are active low and synchronous to their clocks, because ASAP7 has no scan flop with an asynchronous
reset. Each passes through one reset register in its own domain and has no synchronizer, so the chip must assert
and release it synchronously to that clock, within the input budget above.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - While it is asserted
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Every slot and ID is free, queues and pipelines are empty, and counters and ``CTRL`` take their reset
       values. After release a 256-cycle sweep clears the predictor tables. The AXI side keeps running and
       answers a request that it has accepted with SLVERR.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - The AXI slave is idle and its outputs are low. The core keeps running and keeps its registers, and
       it finishes or drops an access already handed to it, without a response and without replay.

The two resets may be asserted in any order, alone or together, and each then needs only its minimum. The core
reset's 8 cycles cover the reset register, the pipelines that it clears and two ``axi_clk`` edges at which the AXI
side sees it. The AXI reset's 4 cycles cover its reset register and two edges at which the core sees it.

Because of the reset register, ``train_ready`` and ``l2_fill_ready`` are low from the second cycle after ``rst_n``
is first sampled low, and the AXI ready signals from the third. A transfer taken before that is discarded, or
answered SLVERR on the AXI port. After release the block answers the lookups presented from the cycle after the
first one in which ``rst_n`` is sampled high, and raises ``train_ready`` within 260 cycles of that first cycle.
The AXI ready signals rise within 2 ``axi_clk`` cycles of the later of the two releases and the end of the sweep.
The final revision also clears its feedback counters and sets the lookaheads to 8 on the core reset.

While ``rst_n`` is asserted the L1 and the L2 abandon their transactions with the engine. Lookups already answered
hit are not delivered, and outstanding L2 requests are discarded (see The L2 contract).

The L2 contract
---------------

The engine sends prefetch requests to the L2 and takes their fills back. The interface note gives the full rules
(Variscite-L1PF interface, L2 request, L2 fill and L2 invalidation). In short, the two sides keep these rules:

- A request stays on ``l2_req_*`` with its ID, line and stream unchanged until a cycle with ``l2_req_ready`` high.
  No request is repeated or lost.
- IDs are 5 bits wide. An ID is busy from its request until beat 1 of its fill has been taken, so at most 32
  requests are outstanding and no two carry the same ID.
- A fill is two transfers of one ID, beat 0 and then beat 1, with no transfer of another ID between them. Idle
  cycles may separate the beats. Fills of different IDs may return in any order.
- ``l2_fill_ready`` is registered, low while ``rst_n`` is low and during the sweep, and may fall at any time. A
  beat is taken in a cycle with ``l2_fill_valid`` and ``l2_fill_ready`` both high.
- A fill for an ID that is not outstanding is dropped and counted in ``FILL_DROP``.
- A core reset discards the outstanding requests. The L2 must send no beat of a discarded request after
  ``rst_n`` is released, because the engine issues the same IDs again after the sweep and cannot tell an old fill
  from a new one.
- The L2 sends ``l2_inval_valid`` with the line for every line that it invalidates, or hands out for ownership, in
  this core. An invalidation in cycle v frees the slots holding the line at the end of cycle v+1, and a request
  for the line sent in cycle v+2 or later fetches it afresh. A delivery of the line granted before cycle v+1 whose
  beat 1 leaves in cycle v+4 or later carries ``fill_error``. The L1 receives the invalidation too, and matches it
  against the deliveries that leave earlier.
- The engine never requests a line that one of its slots holds in any state but free.

The request rate is what the IDs allow. With the L2 returning beat 1 within L cycles of the request, the engine can
issue one request every two cycles for L up to 60, and 32/(L+4) a cycle beyond. This rate holds only while slots
are left. A slot is in use for at least L+16 cycles from its allocation until its line has been delivered, so S
streams in use carry at most 8S/(L+16) requests a cycle.

Feedback pins and revisions
---------------------------

``l2_evict_valid``, ``l2_evict_stream`` and ``mc_pressure`` are inputs of both revisions, on the north edge after
the invalidation pins. The base reads none of them, and the final drop uses them for its accuracy feedback and
throttle (Variscite-L1PF plan, Final drop). We recommend wiring them in both revisions, so that the revisions can
be swapped without a change to the chip.

The encoding of ``l2_evict_valid`` and ``l2_evict_stream`` is an assumption that awaits the approval of the L2's
owner. The final drop assumes the following of the L2:

- The L2 marks a line that it returns for a request of this engine, and keeps with the mark the ``l2_req_stream``
  of that request.
- A demand access to the line at the L2 clears the mark. A delivery from the engine to the L1 is not seen by the
  L2 and does not clear it.
- When the L2 evicts a line that is still marked, it raises ``l2_evict_valid`` for one cycle with
  ``l2_evict_stream`` set to the kept stream. There is at most one report a cycle and no ready, and a report is not
  ordered against any other port.
- Stream values 12 to 15 are not sent. The engine ignores them, and any report while ``rst_n`` is low.

``mc_pressure`` is the memory controller's pressure level, 0 to 3. The final drop samples it in each cycle, through
the core reset as well, and spaces its requests by it: no limit at 0, at most one request in any 4 cycles at 1,
one in any 16 cycles at 2, and none at 3. A request already on ``l2_req_*`` stays there until the L2 takes it, at
any level. The timing of both inputs at the ports is in the interface note (Variscite-L1PF interface, Accuracy
feedback and throttle).

If the L2's encoding turns out to differ, software can clear ``FB_CTRL.evict_en``, which shuts the eviction pins
out without a new revision. ``FB_CTRL.throttle_en`` does the same for ``mc_pressure``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Cell
     - Description of the design
     - Views
     - Differences
   * - base
     - ``l1pf``
     - design.json
     - ``make views``
     - feedback pins unread, registers up to 0x02C
   * - final drop
     - ``l1pf_final``
     - design_final.json
     - ``make drop-views``
     - accuracy feedback and throttle, with ``FB_CTRL``, ``FB_STATUS``, ``SAMPLES``, ``LOOKAHEAD_LO``,
       ``LOOKAHEAD_HI`` and ``STREAM_COUNT`` added from 0x030

Both revisions have the same die, pins, pin order, rows and macro places, read from the frozen floorplan, and are
judged against the same limits. Their views differ in content and in the cell name, while the pins of their
abstracts are the same, so the chip netlist names the cell that it instantiates.

Power
-----

The block has one supply domain with two rails, VDD and VSS, whose pins are on M9. The grid runs M1 and M2 rails
along the rows, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 straps 2 um wide at a
10 um pitch, which carry the supply in. The macros' M4 supply pins are tied to the grid by M5 straps.

The static IR-drop analysis feeds each rail at 28 points on M9, on a 40 um grid, which stands for the chip's bump
array. The chip grid must feed both rails at least at these points for the analysis to hold:

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - x (um)
     - y (um)
     - Points
   * - VDD
     - M9
     - 20.76 to 260.76, at a 40 um pitch
     - 21.071 to 141.071, at a 40 um pitch
     - 28
   * - VSS
     - M9
     - 27.16 to 267.16, at a 40 um pitch
     - 21.071 to 141.071, at a 40 um pitch
     - 28

The specification's limit is 3% of static drop on each rail, measured from these points into the block. The
chip's drop down to the feed points adds to it, so the chip's budget has to leave room for both.

The analysis takes the block's power on the sustained workload of the testbench, with the macros at the
specification's figures in place of their views' power:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - ``fakeram7_64x256`` (line data)
     - 4
     - 3.0
     - 12.0
   * - ``fakeram_256x128`` (Markov banks)
     - 8
     - 3.0
     - 24.0
   * - ``fakeram7_128x64`` (check bits and stride banks)
     - 3
     - 1.5
     - 4.5
   * - all macros
     - 15
     -
     - 40.5

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - Final drop
   * - block power on the workload
     - 104.1 mW, macros included
     - 104.0 mW, macros included
   * - static IR drop, VDD
     - 2.22% (15.5 mV)
     - 1.82% (12.7 mV)
   * - static IR drop, VSS
     - 2.46% (17.2 mV)
     - 2.45% (17.2 mV)

Hand-off views
--------------

``make views`` writes the views of the base from its final layout into build/flow/views, and ``make drop-views``
writes those of the final drop into build/final_flow2/views, named after ``l1pf_final``. The final drop's
abstract and its two timing models are also committed in views/l1pf_final, and sign-off compares them with the
ones built from its layout. A view that cannot be
written stops the target and leaves no file behind.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is written
   * - layout
     - ``l1pf.gds``
     - the final layout's GDS, with fill
   * - abstract
     - ``l1pf.lef``
     - ``write_abstract_lef`` on the final database, checked for the VDD and VSS pins
   * - netlist
     - ``l1pf.v``
     - ``write_verilog`` without the fill and tap cells, which carry no logic
   * - parasitics
     - ``l1pf_slow.spef``, ``l1pf_fast.spef``
     - extracted with the kit's rules, one session per corner
   * - timing models
     - ``l1pf_slow.lib``, ``l1pf_fast.lib``
     - ``write_timing_model`` on the extracted wires, one session per corner
   * - constraints
     - ``l1pf_func.sdc``, ``l1pf_shift.sdc``
     - ``write_sdc`` of each mode, in a session of its own, after the wires of both corners are read

Each timing model is written in a session of its own with only its corner's Liberty loaded, because with both
corners loaded the tool put the slow clock-to-output times into the fast model and hid its hold misses. These
sessions read the SDC without its driving cells, because the tool otherwise adds the clock pin's driver (25 to
29 ps) into each arc. The models therefore carry no driver on any input, and the chip's timing adds the real drivers.
The slow corner is SS at 0.63 V and 100 C, and the fast corner is FF.

The written SDC holds the clocks, the uncertainties, the derates, the drivers and loads, and the port delays with
the register clock pins that stand for the mean arrival. The shift mode's SDC is written in a session of its own.

Known weaknesses
----------------

- The base passes sign-off (run Second closure run of the base) with little margin: setup +3.1 ps at SS and hold
  +3.5 ps at FF. The chip's flat timing can read hold a few ps worse than the block alone, which would miss.
- The base's register arrivals spread 88.8 ps at SS (clock check, placement parasitics), against the 50 ps aimed
  at. The tree is balanced on placement estimates, which underrate long clock wires, and the routed ECO mends
  the worst of them with repeaters.
- The final drop passes sign-off (run Last round of the final drop) with setup +0.5 ps at SS on a lookup input
  and hold +4.9 ps at FF. Its lookup port registers sit about 40 ps after the mean arrival and their inputs carry
  delay cells for hold, so a lookup input has little room on either side at the chip level. Its utilization is
  56.97%, over the specification's 54% for the frozen outline.
- The SRAM macros have typical views only, whose timing carries a 10% derate. Paths through the macros, the
  timing models' arcs through the macros and the macro power are therefore estimates.
- The eviction feedback encoding is assumed and awaits the L2 owner's approval (see Feedback pins and revisions).
- The views hold the slow and fast corners only. The shift mode's SDC view is written from constraints/shift.sdc,
  which reads a helper of the installed sign-off command, so the source constraints do not stand alone outside
  the project's machine.
- The L2 must not send a fill of a request that a core reset discarded. The engine cannot detect such a fill.
