Variscite-L1PF interface
========================

The engine sits between the L1 data cache and the L2 of one core. It is one flat block, ``l1pf``, with two
clocks that are ratio-locked: ``clk`` at 960 MHz and ``axi_clk`` at 480 MHz, whose rising edges fall on every
other ``clk`` rising edge. Every port but the AXI4-Lite port and ``axi_rst_n`` belongs to ``clk``.

In this note a cycle is a ``clk`` cycle, and an event "in cycle c" is sampled at the rising edge that ends
cycle c. Line addresses are 42-bit cache-line numbers. Arithmetic on them is modulo 2\ :sup:`42`.

Ports
-----

Every port is registered inside the block, except the three ready inputs named in the last column, which drive
the enables of the output registers they hold.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1041.6 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, synchronous to ``clk``
   * - ``lookup0_valid``, ``lookup1_valid``
     - in
     - 1
     - south
     - lookup request on lane 0 and lane 1
   * - ``lookup0_line``, ``lookup1_line``
     - in
     - 42
     - south
     - line looked up
   * - ``lookup0_resp_valid``, ``lookup1_resp_valid``
     - out
     - 1
     - south
     - response, exactly 3 cycles after the request
   * - ``lookup0_resp_hit``, ``lookup1_resp_hit``
     - out
     - 1
     - south
     - the line will be delivered on the fill port
   * - ``train_valid``
     - in
     - 1
     - south
     - L1 miss
   * - ``train_line``
     - in
     - 42
     - south
     - line of the miss
   * - ``train_pc``
     - in
     - 16
     - south
     - hash of the load's PC
   * - ``train_ready``
     - out
     - 1
     - south
     - a miss is accepted in a cycle with ``train_valid`` and ``train_ready`` both high
   * - ``fill_valid``
     - out
     - 1
     - south
     - one beat of a delivered line
   * - ``fill_beat``
     - out
     - 1
     - south
     - 0 for bytes 0 to 31, 1 for bytes 32 to 63
   * - ``fill_line``
     - out
     - 42
     - south
     - line delivered
   * - ``fill_data``
     - out
     - 256
     - south
     - beat data, corrected
   * - ``fill_error``
     - out
     - 1
     - south
     - the L1 must drop the line and fetch it again
   * - ``l2_req_valid``
     - out
     - 1
     - north
     - prefetch request
   * - ``l2_req_ready``
     - in
     - 1
     - north
     - request taken; drives the enables of the request registers
   * - ``l2_req_id``
     - out
     - 5
     - north
     - transaction ID
   * - ``l2_req_line``
     - out
     - 42
     - north
     - line requested
   * - ``l2_req_stream``
     - out
     - 4
     - north
     - stream that asked for it (for the final drop's feedback)
   * - ``l2_fill_valid``
     - in
     - 1
     - north
     - fill beat
   * - ``l2_fill_ready``
     - out
     - 1
     - north
     - registered; a beat is taken with both high
   * - ``l2_fill_id``
     - in
     - 5
     - north
     - ID of the request
   * - ``l2_fill_beat``
     - in
     - 1
     - north
     - beat number
   * - ``l2_fill_data``
     - in
     - 256
     - north
     - beat data
   * - ``l2_inval_valid``
     - in
     - 1
     - north
     - the L2 invalidates a line or hands it out for ownership
   * - ``l2_inval_line``
     - in
     - 42
     - north
     - line invalidated
   * - ``l2_evict_valid``, ``l2_evict_stream``
     - in
     - 1, 4
     - north
     - the L2 evicted a line of this stream without use (final drop); read by nothing in the base revision
   * - ``mc_pressure``
     - in
     - 2
     - north
     - memory controller pressure, 0 to 3 (final drop); read by nothing in the base revision
   * - ``axi_clk``
     - in
     - 1
     - west
     - AXI4-Lite clock, 2083.2 ps
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - AXI4-Lite
     - west
     - register port, 12-bit address, 32-bit data; ``axi_bready`` and ``axi_rready`` drive the enables of the
       response registers
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift; opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - west
     - scan chains; ``scan_out`` is low in the RTL and driven by the chains after scan stitching

L1 lookup
---------

A lookup presented in cycle c is answered in cycle c+3 on the same lane with ``resp_valid`` high for one cycle.
Lookups are not flow-controlled: both lanes may present one every cycle.

A lookup hits when a slot of some stream is ready and holds the line, ``CTRL.lookup_en`` is set and a hit-queue
credit is left. ``CTRL.lookup_en`` is read in the cycle after the lookup is presented. A stream holds line
``base + offset`` in a slot, for offsets 0 to 1023. A hit consumes the slot: the slot becomes free for lookups at
once, and the line is delivered once on the fill port.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - both lanes hit one slot in one cycle
     - both answered hit, one delivery
   * - both lanes hit different slots, two credits left
     - two deliveries, lane 0 first
   * - both lanes hit, one credit left
     - lane 0 hit and delivered, lane 1 answered miss, its slot stays ready
   * - a lookup repeats a line already consumed by an earlier hit
     - miss
   * - a lookup of a line whose fill beat 1 was taken in cycle f
     - presented in cycle f+8 or later: hit; earlier: the order is free (either answer, and a hit delivers the
       correct data)
   * - a lookup of a line invalidated in cycle v
     - presented in cycle v or later: miss; earlier: answered as any lookup, and a hit whose beat 1 leaves in
       cycle v+4 or later carries ``fill_error``
   * - a lookup during the table sweep after reset
     - answered miss
   * - a lookup while ``rst_n`` is low, or in the first cycle in which ``rst_n`` is sampled high
     - no response; a lookup one cycle later is answered

The hit queue holds 8 deliveries. Its credits are taken at the grant and returned when a delivery reads beat 1,
at the end of that cycle, three cycles before beat 1 leaves. A grant can use the credit from the next cycle.
Lookups beyond the credits are answered miss and leave the slot ready.

L1 fill
-------

Each delivered line appears as beat 0 in some cycle d and beat 1 in cycle d+1, with ``fill_line`` the line
looked up. Deliveries leave in the order of their grants, at most one line every two cycles. Beat 0 of a hit
answered in cycle r leaves in cycle r+4 or r+5, or two cycles after beat 0 of the delivery before it, whichever is
later. ``fill_data`` is corrected by the SEC-DED code of the line store. ``fill_error`` is set on a beat when that
beat had an error that the code can only detect. For an invalidation it is set on both beats, exactly when beat 1
carries it (see L2 invalidation). The L1 drops a line whose either beat carries ``fill_error``, and fetches it
again. The fill port has no ready: the L1 always takes a beat.

L1 miss training
----------------

``train_ready`` is high in every other cycle once the sweep after reset has ended, and low while ``rst_n`` is low
and during the sweep. An accepted miss trains the stride predictor (indexed by ``train_pc[7:0]``, tagged by
``train_pc[15:8]``) and the Markov predictor (indexed by ``train_line[10:0]``, tagged by ``train_line[33:11]``),
and yields at most two candidate lines, as the plan (Variscite-L1PF plan, Predictors) defines. ``CTRL.stride_en``
and ``CTRL.markov_en`` are read three cycles after the miss is accepted, and the candidates are ordered after
them, so that with no stride candidate enabled the Markov candidate is the first. The first candidate of a miss,
when it is issued, leaves on ``l2_req_*`` exactly 7 cycles after the miss was accepted, provided that an ID is
free and ``l2_req_ready`` is high. The second leaves one cycle after the first under the same conditions.

L2 request
----------

``l2_req_valid`` stays high, with ID, line and stream unchanged, until a cycle with ``l2_req_ready`` high. No
request is repeated or lost. An ID is outstanding from the cycle in which its request is first on ``l2_req_*``
until beat 1 of its fill has been taken, so at most 32 requests are outstanding and no two carry one ID. The
engine never requests a line that a slot already holds in any state but free. With the L2 returning beat 1 within
L cycles of the request, one ID is busy for at most L+4 cycles, so the request rate is one every two cycles for L
up to 60 and 32/(L+4) beyond.

These rates are what the IDs allow. They are reached only while a slot is pending whenever an ID is free, and
the slots can run short first. A slot is out of use from its allocation in T5 until the delivery of its line has
read beat 1: 2 cycles to the request, at most L to beat 1, 8 until a lookup is sure to hit, 2 to the grant and 4
until the lock clears, so at least L+16 cycles. S streams in use therefore carry at most 8S/(L+16) requests a
cycle. That is below one every two cycles for fewer than 3 streams at L = 20, and below 32/(L+4) for fewer than 5
streams at L = 100. A line that the L1 looks up later than that, or never, keeps its slot longer, until its stream
is reallocated or the line is invalidated. A candidate in the range of a stream whose eight lines are all ready
reallocates that stream and is requested as any other, so lines that are never looked up hold up a range only
until the next candidate in it. Lookups of other lines in the stream's region do not delay this. Only a lookup
that names one of the eight lines and is in LK2 in the cycle of the candidate's allocation (presented two cycles
before T5) keeps the stream, whether or not it is granted a credit. A candidate whose streams have no free,
unlocked slot and each hold a line that is not yet ready is dropped (Variscite-L1PF plan, Filter and
allocation), and the request and delivery rates then fall below these figures.

L2 fill
-------

A fill is two transfers of one ID, beat 0 then beat 1, with no transfer of another ID between them. Idle cycles
may separate them. Fills of different IDs return in any order. ``l2_fill_ready`` is registered. It is low while
``rst_n`` is low and during the sweep. After the sweep it falls only when its skid buffer may fill, for at most
one cycle at a time.

.. list-table:: Fills that meet other requests
   :header-rows: 1

   * - Case
     - Outcome
   * - fill for an ID that is not outstanding (after a core reset, or a bad ID)
     - dropped, counted in ``FILL_DROP``. It is judged when the fill unit takes beat 0, one or two cycles after
       its handshake, so the fill is dropped and counted even when the engine issues that ID again later,
       before beat 1
   * - fill for a slot that was reallocated, reused or invalidated after the request
     - dropped, counted in ``FILL_DROP``, its ID freed
   * - invalidation or reallocation of the slot in the cycle the fill writes it
     - the invalidation or the reallocation wins, the fill is dropped
   * - lookup of the line while the fill is written
     - see L1 lookup

L2 invalidation
---------------

The L2 sends ``l2_inval_valid`` with the line for every line that it invalidates, or hands out for ownership, in
this core. There is no ready. An invalidation presented in cycle v frees, at the end of cycle v+1, every slot that
holds the line in any state. A fill requested before that is dropped, and a ready line is never delivered again. A
request for the line sent in cycle v+2 or later fetches the line afresh, since it reaches the L2 after the
invalidation. A slot that T5 allocates to the line in cycle v+1 is kept, and its request fetches the line afresh.
A slot freed in cycle v+1 whose request T6 loads in that cycle still sends the request, and its fill is dropped
and counted in ``FILL_DROP``. Every delivery of the line granted in cycle v+1 or earlier whose beat 1 leaves the
fill port in cycle v+4 or later carries ``fill_error`` on beat 1. A line requested again after the invalidation is
delivered without it. A delivery whose beat 1 leaves earlier is the L1's to match against the invalidation, which
it also receives.

Accuracy feedback and throttle
------------------------------

This section holds for the final revision (``l1pf_final``). In the base revision the feedback pins are read by
nothing, the registers of the final drop are not in the map, and issue is limited by neither. The rules for the
counters, the sampler, the lookahead and the throttle are in the plan (Variscite-L1PF plan, Final drop). Here we
give their timing at the ports.

Eviction feedback
~~~~~~~~~~~~~~~~~

The encoding of ``l2_evict_valid`` and ``l2_evict_stream`` is not yet approved by the L2's owner. The engine
assumes the following:

- The L2 marks a line that it returns for a request of this engine, and keeps with the mark the
  ``l2_req_stream`` of that request.
- A demand access to the line at the L2 clears the mark. A delivery from the engine to the L1 is not seen by the
  L2 and does not clear it.
- When the L2 evicts a line that is still marked, it raises ``l2_evict_valid`` for one cycle with
  ``l2_evict_stream`` set to the kept stream. There is at most one report a cycle and no ready, and a report is
  not ordered against any other port.
- Values 12 to 15 are not sent.

The sampler is built so that reports of lines that were delivered, or that name a stream since reallocated, can
lower a stream only while its own hits are under half its issues. With ``FB_CTRL.evict_en`` clear the two pins
are ignored, so an encoding that differs can be shut out without a new revision.

Counting
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event at the ports
     - Counted in
     - Stream
   * - ``l2_req_valid`` and ``l2_req_ready`` high in cycle h
     - issued, at the end of cycle h+1
     - ``l2_req_stream`` in cycle h
   * - a lookup response with ``resp_hit`` in cycle r
     - useful, at the end of cycle r+1
     - the stream named on the request whose fill made the line ready
   * - ``l2_evict_valid`` high in cycle e, with ``rst_n`` high in cycle e
     - unused, at the end of cycle e+1
     - ``l2_evict_stream`` in cycle e

The stream of a hit is known at the ports, because a line is requested again only after every slot has let it
go. Both lanes answered hit on one line in one cycle count once. A read of these counters served in cycle c (see
AXI4-Lite registers) includes the events of the ports up to cycle c-2.

A window closes with its 1,024th handshake on ``l2_req_*``, in cycle h. It holds the handshakes, hit responses
and evictions of every cycle after the previous window, up to and including cycle h. The first window after a
core reset starts in the first cycle in which ``rst_n`` is sampled high. At the end of cycle h+2 the lookaheads
change and every counter restarts, holding only the events of cycle h+1, with which the next window starts.
``SAMPLES`` counts the window at the end of cycle h+3.

Lookahead at the ports
~~~~~~~~~~~~~~~~~~~~~~

A slot of a stream counts against the stream's lookahead while it is requested, in these cycles:

.. list-table::
   :header-rows: 1

   * - The slot
     - Counts
   * - request first on ``l2_req_*`` in cycle b
     - from cycle b on
   * - beat 1 of its fill taken in cycle f
     - at least up to cycle f+3, and no longer from cycle f+10 (the exact cycle is free)
   * - line invalidated, ``l2_inval_valid`` in cycle v
     - up to cycle v+1
   * - stream reallocated by T5 in cycle a
     - up to cycle a

A request of stream s is first on ``l2_req_*`` in cycle b only if, in cycle b-1, fewer of the stream's slots
counted than its lookahead in cycle b-1. A lookahead written or changed by a sample at the end of cycle c
therefore gates the requests that are first on the port from cycle c+2 on.

Throttle at the ports
~~~~~~~~~~~~~~~~~~~~~

Let a request be first on ``l2_req_*`` in cycle b, and let n be ``mc_pressure`` in cycle b-2. With n at 3 no
request is first on the port in cycle b. With n at 1 the request before it was first on the port in cycle b-4 or
earlier, and with n at 2 in cycle b-16 or earlier. The first request after a core reset is limited by the level
alone. ``mc_pressure`` is sampled in every cycle, also while ``rst_n`` is low, and the throttle never delays a
handshake of a request already on the port.

Rates and latencies
~~~~~~~~~~~~~~~~~~~

With every lookahead at 8 and ``mc_pressure`` at 0, the final revision trains, issues and delivers at the base's
rates, and the first candidate of a miss leaves exactly 7 cycles after the miss under the conditions of L1 miss
training. A candidate whose stream is at its lookahead, or whose take the throttle refuses, waits as a pending
slot and leaves later, and that latency is not bounded by the engine.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Case
     - Outcome
   * - a sample and a write of ``LOOKAHEAD_LO`` or ``LOOKAHEAD_HI`` in one cycle
     - the fields in the written bytes take the written values, and the others the sample's
   * - a handshake, a hit response and an eviction in the cycle h of a window's 1,024th handshake
     - all three count in the closing window
   * - an eviction naming stream 12 to 15, or presented while ``rst_n`` is low
     - ignored
   * - a lookahead lowered below the count of its stream's requested slots
     - no request is cancelled, and no request of the stream is taken until the count is below the new value
   * - ``mc_pressure`` rises while a request waits for ``l2_req_ready``
     - the request stays on the port, unchanged, until it is taken
   * - throttle at level 3 while lookups are answered hit
     - the lines are delivered as usual, and fills and invalidations go on
   * - a stream reallocated by T5
     - it keeps its lookahead and its counts of the window

AXI4-Lite registers
-------------------

The port is an AXI4-Lite slave on ``axi_clk``. Addresses are byte addresses of 32-bit registers; ``axi_wstrb``
selects the bytes written. One write and one read may be in progress at a time. The slave keeps ``axi_awready``
and ``axi_wready`` low from a write's acceptance until its response is taken, and ``axi_arready`` likewise for a
read, so the master may present the next request at any time. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are registered and low while either reset is asserted and during the sweep. A write is
acknowledged with ``axi_bresp`` OKAY after it has taken effect in the core. A read is served in one core cycle c
between the AR handshake and ``axi_rvalid``, and returns the values of cycle c. A read in the cycle of a write to
the same register returns the value before the write. An address not in the table, or not a multiple of 4, gives
SLVERR, and a read of one returns 0. A write to a read-only register (``ID``, ``STATUS``, ``FB_STATUS``,
``STREAM_COUNT``) is answered OKAY and changes nothing. A request accepted and not yet answered on the port in
the cycle after ``rst_n`` is first sampled low is answered SLVERR, and a write so caught has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C315046
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x7
     - [0] ``stride_en``, [1] ``markov_en``, [2] ``lookup_en``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [5:0] outstanding L2 IDs, [11:8] queued deliveries, [16] sweep busy. An ID counts from the cycle its
       request is first on ``l2_req_*`` until the cycle in which the fill unit takes its beat 1, one or two
       cycles after the handshake of that beat. A delivery counts from its response until the cycle that reads
       beat 1, three cycles before beat 1 leaves.
   * - 0x00C
     - ``ERR_INJECT``
     - RW
     - 0
     - [0] flip bit 0 of beat 0 in the next line written, [1] flip bits 0 and 1 instead; cleared when used
   * - 0x010
     - ``HIT_COUNT``
     - RW
     - 0
     - lookups answered hit
   * - 0x014
     - ``TRAIN_COUNT``
     - RW
     - 0
     - misses accepted
   * - 0x018
     - ``ISSUE_COUNT``
     - RW
     - 0
     - L2 requests taken
   * - 0x01C
     - ``FILL_DROP``
     - RW
     - 0
     - fills dropped, unexpected or stale
   * - 0x020
     - ``ECC_CORRECTED``
     - RW
     - 0
     - beats with a corrected error
   * - 0x024
     - ``ECC_UNCORRECTABLE``
     - RW
     - 0
     - beats delivered with a detected, uncorrectable error
   * - 0x028
     - ``CAND_DROP``
     - RW
     - 0
     - candidates dropped by the filter, as duplicates, or for want of a slot or victim
   * - 0x02C
     - ``INVAL_HIT``
     - RW
     - 0
     - invalidations that freed a slot or flagged a delivery

Counters are 32 bits and wrap. Writing a counter sets it to the written bytes. A write and a hardware update of one
register in one cycle: the write wins, and the bytes not written keep their value from before that cycle, so the
update is lost. ``ERR_INJECT`` lies in byte 0 alone, so a write that does not strobe byte 0 leaves its clear to
take effect. ``ERR_INJECT`` applies to beat 0 of the next line written into the line
store after the write has taken effect, then clears. A fill dropped before its beat 0 is written leaves it set.

Each counter counts its event at the end of the cycle below, and a read served in a later cycle includes it.

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - Counted at the end of
   * - ``HIT_COUNT``
     - ``resp_hit`` high on a lane in cycle r
     - cycle r+1
   * - ``TRAIN_COUNT``
     - a miss accepted in cycle a
     - cycle a+2
   * - ``ISSUE_COUNT``
     - ``l2_req_valid`` and ``l2_req_ready`` high in cycle h
     - cycle h+2
   * - ``FILL_DROP``
     - a dropped fill whose beat 1 is taken in cycle f
     - cycle f+6 or f+7
   * - ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``
     - a beat leaving the fill port in cycle d
     - cycle d+1
   * - ``CAND_DROP``
     - a dropped candidate of a miss accepted in cycle a
     - cycle a+6 for the first candidate dropped by the filter, one cycle later for the second candidate, and
       one more for a drop in allocation, so a+6 to a+8
   * - ``INVAL_HIT``
     - ``l2_inval_valid`` high in cycle v
     - cycle v+3

The final revision adds the registers below. In the base revision their addresses are not in the map.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x030
     - ``FB_CTRL``
     - RW
     - 0xF
     - [0] ``limit_en``, [1] ``adapt_en``, [2] ``evict_en``, [3] ``throttle_en``
   * - 0x034
     - ``FB_STATUS``
     - RO
     - 0
     - [9:0] handshakes in the current window, [17:16] ``mc_pressure`` as registered
   * - 0x038
     - ``SAMPLES``
     - RW
     - 0
     - windows closed
   * - 0x040
     - ``LOOKAHEAD_LO``
     - RW
     - 0x88888888
     - [4s+3:4s] lookahead of stream s, for s from 0 to 7
   * - 0x044
     - ``LOOKAHEAD_HI``
     - RW
     - 0x00008888
     - [4(s-8)+3:4(s-8)] lookahead of stream s, for s from 8 to 11
   * - 0x100 + 4s
     - ``STREAM_COUNT``\ s
     - RO
     - 0
     - [9:0] issued, [19:10] useful, [29:20] unused, for stream s from 0 to 11

``limit_en`` lets the lookaheads limit issue, ``adapt_en`` lets samples move them, ``evict_en`` lets
``l2_evict_valid`` count, and ``throttle_en`` lets ``mc_pressure`` gate issue. A lookahead field reads 1 to 8. A
write of 0 to a field sets 1, and a write of 9 to 15 sets 8. ``SAMPLES`` is a counter like those above. The bits
not named read 0, and writes to them are ignored. The offsets 0x03C, 0x048 to 0x0FC and 0x130 upward are not in
the map.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every slot free, all IDs free, queues and pipelines empty, counters and ``CTRL`` to reset values, then a
       256-cycle sweep of the predictor tables; the AXI side answers an accepted request SLVERR; in the final
       revision the feedback counters, window and registers to their reset values, every lookahead 8
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - AXI slave idle. The AXI outputs are low after the second ``axi_clk`` edge that samples ``axi_rst_n`` low,
       until the second edge that samples it high. The core keeps its registers and finishes or drops an access
       already handed to it, without a response and without replay
   * - both
     - both minimums
     - both effects

The reset register delays the core reset by one cycle, so ``train_ready``, ``l2_fill_ready`` and the AXI ready
signals are low from the second cycle after ``rst_n`` is first sampled low (the third for the AXI ready signals,
which follow ``axi_clk``). A transfer taken in those cycles is discarded, or answered SLVERR on the AXI port. A
lookup whose response is due before the second cycle after ``rst_n`` is first sampled low is answered, and later
ones are not.
While ``rst_n`` is asserted, the L1 and the L2 abandon their transactions with the engine: hits already answered
are not delivered, and outstanding requests are discarded. A fill for an ID that is not outstanding is dropped and
counted. The L2 must send no beat of a request that the reset discarded after ``rst_n`` is released,
because the engine issues the same IDs again after the sweep and cannot tell an old fill from a new one.
``train_ready`` first rises within 260 cycles of the first cycle in which ``rst_n`` is
sampled high. Lookups are answered from the cycle after that first cycle. The AXI ready signals rise within
2 ``axi_clk`` cycles of the later of the two resets' release and the end of the sweep.
