Variscite-L1PF plan
===================

Variscite-L1PF is the L1 data prefetch and stream engine of one server core. It trains on L1 misses with a
stride predictor and a Markov predictor, fetches the predicted lines from the L2 into 12 stream buffers, and
answers two L1 lookups a cycle from those buffers. It is one flat level, ``l1pf``, in ASAP7 at 960 MHz, with
15 SRAM macros. What the engine shows at its ports and registers is specified in the interface note
(Variscite-L1PF interface). This plan gives the units, the pipelines, the tables and memories, the clocks and
resets, and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - streams (``STREAMS``)
     - 12, the smallest count allowed (12 to 16); the first synthesis at 16 gave 76,588 cells against about 45,000 planned
   * - slots a stream
     - 8, each holding a line within 1024 lines above the stream's 42-bit base
   * - lines held
     - 128 (line index ``i = 8s + k`` for slot k of stream s)
   * - hit queue
     - 8 deliveries
   * - recent-request filter
     - 32 lines, replaced first in, first out
   * - L2 IDs
     - 32
   * - stride table
     - 256 entries in two 128x64 macros
   * - Markov table
     - 2,048 entries in eight 256x128 macros
   * - priority counter
     - 4 bits a stream

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``l1pf_lookup``
     - two lanes, LK0 to LK3, stream compare, slot compare, grant against hit-queue credits
   * - ``l1pf_stream_table``
     - bases, slot offsets, slot states and IDs, lock bits, priority counters; T4 base compare and T5
       allocation
   * - ``l1pf_deliver``
     - hit queue, two-beat reads, SEC-DED decode and correction, L1 fill port
   * - ``l1pf_line_store``
     - four data macros and the check-bit macro, phase schedule, SEC-DED encode, error injection
   * - ``l1pf_train``
     - miss port, read phase, table sweep after reset, dispatch to both predictors, candidate order
   * - ``l1pf_stride``
     - stride predictor
   * - ``l1pf_markov``
     - Markov predictor and its bank mux tree
   * - ``l1pf_filter``
     - recent-request filter, check and insert in one cycle
   * - ``l1pf_issue``
     - issue arbitration, ID table, L2 request port
   * - ``l1pf_fill``
     - L2 fill port with skid buffer, ID lookup, stale and unexpected fill drop, line write
   * - ``l1pf_inval``
     - invalidation port, match against slots and deliveries in flight
   * - ``l1pf_axi``
     - AXI4-Lite slave on ``axi_clk``
   * - ``l1pf_regs``
     - control, status and counters on ``clk``, request and acknowledge with the AXI side
   * - ``l1pf_sram_*``, ``l1pf_clock_gate``, ``l1pf_reset_reg``
     - wrappers of the macros, the ICG cell and the reset registers
   * - ``l1pf_accuracy`` (final drop)
     - per-stream counters, the sampler, the lookaheads and each stream's limit at T6
   * - ``l1pf_throttle`` (final drop)
     - memory controller pressure and the spacing of T6 takes
   * - ``l1pf_final`` (final drop)
     - top of the final revision, the source of ``l1pf`` built with ``L1PF_FINAL`` defined

Predictors
----------

A miss with line ``L`` and PC hash ``P`` trains both predictors and yields at most two candidate lines. The
stride candidate comes first when there is one, and the Markov candidate is then second. A second candidate
equal to the first is dropped without being counted. A miss predicts from its Markov entry as it stood before the
miss's own update of that entry.

Stride entry (64 bits): ``valid``, ``tag`` (8, ``P[15:8]``), ``last`` (42), ``stride`` (11, signed), ``conf``
(2). The entry is ``P[7:0]``, in bank ``P[0]`` at row ``P[7:1]``.

- Entry invalid or tag different: write ``{1, P[15:8], L, 0, 0}``. No candidate.
- ``d = L - last`` is zero: no write and no candidate.
- ``d`` within -1024 to 1023: if ``d == stride`` then ``conf`` counts up to 3, else ``stride = d`` and
  ``conf = 0``. ``last = L``. The candidate is ``L + d`` when ``d == stride`` and the new ``conf`` is 2 or more.
- ``d`` out of that range: ``stride = 0``, ``conf = 0``, ``last = L``. No candidate.

Markov entry (128 bits): ``valid``, ``tag`` (23, ``L[33:11]``), four confidences (2 bits) and four deltas (24
bits, signed). The entry is ``L[10:0]``, in bank ``L[2:0]`` at row ``L[10:3]``.

- Prediction: if the entry of ``L`` is valid with a matching tag, the delta with the highest confidence among
  those of 1 or more (ties to the lowest number) gives the candidate ``L + delta``.
- Update: with ``M`` the previous accepted miss since reset, ``d = L - M``. If ``d`` is not zero and lies within
  -2\ :sup:`23` to 2\ :sup:`23`-1, the entry of ``M`` learns ``d``. A valid entry with a matching tag counts up
  the first delta equal to ``d`` that has a confidence of 1 or more, to at most 3, or else puts ``d`` with
  confidence 1 in place of the lowest-numbered delta of lowest confidence. Any other entry is rewritten as
  ``{1, M[33:11]}`` with delta 0 set to ``d`` at confidence 1 and the rest at 0. A delta out of range is dropped
  and the entry is left as it is.

``CTRL.stride_en`` and ``CTRL.markov_en`` gate the candidates only. Both tables train on every accepted miss.

Filter and allocation
---------------------

Candidates pass the filter one a cycle, in order. The core reset empties the filter, and invalidations leave it
as it is. A candidate equal to one of the 32 lines in the filter is
dropped. Any other is inserted in place of the oldest and goes to allocation (T5), which works as follows:

1. A candidate that a slot holds in any state but free is dropped.
2. Otherwise the lowest-numbered stream whose range ``base`` to ``base + 1023`` holds the line and that has a
   free, unlocked slot takes it in the lowest such slot, as pending.
3. If some range holds the line but none of those streams has such a slot, the lowest-numbered of those
   streams whose eight slots are all ready, and none of whose eight lines is the line of a lookup in LK2, is
   reallocated as in step 4, and its ready lines are given up. A lookup counts here when it was presented two
   cycles before T5 with ``CTRL.lookup_en`` set. If there is no such stream the candidate is dropped, so a
   stream whose slots are still pending, requested or locked keeps them.
4. If no range holds it, the stream with the lowest priority counter among those with no locked slot is
   reallocated. Ties go to the first stream in the order that starts at the victim pointer and wraps at
   ``STREAMS``. The pointer is cleared by the core reset and moves to the stream after each victim, so that
   streams whose counters have all decayed to zero are reused in turn. The victim's ``base`` becomes the line,
   slot 0 is pending at offset 0, and the other slots are free. Its counter is set to 4, and every other
   stream's counter counts down by one, to at least 0. A stream with a locked slot is no victim. Neither is a
   stream that a lookup in LK2 may hit: a lookup presented two cycles before T5 with ``CTRL.lookup_en`` set,
   whose line's upper 32 bits equal those of the stream's base, or those plus one, as LK1 compared them, in
   the cycle after the lookup was presented. If no stream is left the candidate is dropped.

A stream whose eight lines are ready and whose range still takes candidates holds lines that the L1 has not
asked for, while the misses have gone on past them. Step 3 frees it, or it would keep its range for good. A ready
slot is never locked, because the grant frees the slot as it sets the lock.

The lookup rules of steps 3 and 4 take in every stream that can be granted in the T5 cycle, and both are read
from LK1's registers, so the victim choice does not wait for LK2's slot match and credits. Step 4 passes over any
stream whose region holds the lookup. Step 3 passes over a full stream only when a lookup names one of its lines,
which for a stream whose slots are all ready is exactly LK2's slot match before the credits. The mark is taken
in LK1 from the slots as they stood in LK0, and a full stream in T5 has had none of its slots written since.
Lookups elsewhere in a full stream's region, which an L1 working there presents in nearly every cycle, therefore
do not hold the stream. A stream holds no range, and no lookup reaches it, from the core reset until its next
reallocation.

Each drop counts in ``CAND_DROP``. The core reset clears the counters. A hit counts its stream's priority counter
up by one, to at most 15, in the cycle after its grant, so two lanes answered hit on one slot count it up by two.
Hits that count in the cycle of a reallocation of another stream leave the counter at p plus the hits less one,
within 0 to 15, where p is its value before that cycle.

Slot states
-----------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - free
     - holds nothing
     - allocation (to pending)
   * - pending
     - allocated, waiting for issue
     - issue (to requested), invalidation or reallocation (to free)
   * - requested
     - holds an L2 ID
     - beat 1 written with that ID (to ready), invalidation or reallocation (to free)
   * - ready
     - line in the line store
     - hit grant (to free with lock), invalidation or reallocation (to free)

The lock bit is set at the LK2 grant and cleared when the delivery has read beat 1. A locked slot counts as free
for lookups and for the duplicate check, but allocation does not reuse it, and its stream is never chosen as a
victim. In the grant cycle the lock is not yet set, and the lookup rule of allocation step 4 keeps the stream.
This keeps a queued delivery from reading a line that a later fill wrote into the same slot.

Pipelines
---------

Cycle numbers count from the cycle in which the request is on the port.

Lookup, each lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - LK0
     - 0
     - input register
   * - LK1
     - 1
     - upper 32 bits compared for equality with each base's upper bits and with those plus one; lower 10 bits
       compared with every slot's; results registered
   * - LK2
     - 2
     - slot matches combined with the ready bits; priority encode; both lanes on one slot resolved; grant
       against credits, lane 0 first; slot freed and locked
   * - LK3
     - 3
     - response registers drive the port; grants pushed into the hit queue

A slot stores its line's lower 10 bits and one bit that says whether the line's upper 32 bits equal the base's
or the base's plus one. Each stream keeps its upper bits and a registered copy of them plus one, written at
reallocation. LK1, T4 and I1 are then equality compares only, and a range that crosses a multiple of 1024 lines
needs no 42-bit subtract, which does not fit the cycle at the slow corner.

Delivery: the queue head is popped in an even cycle D0, which reads beat 0 from data macro ``2(i mod 2)`` and
the line's 64 check bits. D1 (odd) reads beat 1 from macro ``2(i mod 2)+1`` and registers beat 0 after the
macro. Each beat is corrected in the stage after its register and registered at the fill port, so beat 0 leaves
in cycle D0+3 and beat 1 in D0+4. One line leaves every two cycles.

Training:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - T0
     - 0
     - input register; ``train_ready`` was high only because cycle 1 is a read cycle
   * - T1
     - 1 (even)
     - stride and Markov addresses to the macros, with pending writes compared for forwarding
   * - T2
     - 2
     - macro data registered after the bank mux
   * - T3
     - 3
     - tag match, predictions and updates; candidate 1 registered
   * - T4
     - 4
     - filter check and insert; base compare of the candidate against every stream, in parallel
   * - T5
     - 5
     - duplicate check, slot choice or victim, slot states; bases and slot lines a cycle later
   * - T6
     - 6
     - issue arbitration, ID taken, request registers loaded
   * - T7
     - 7
     - ``l2_req_valid`` high

The second candidate of a miss follows the first one cycle behind through T3 to T7. Table writes of the stride
and Markov entries happen in the odd cycle T4. A miss in the next read cycle reads before that write lands, so
T3 forwards the pending write to a read of the same entry. T4 compares a candidate against the base that T5
writes in the same cycle, so that two candidates of one new stream fall into it.

Bases and slot lines are written at the edge after T5, from registers that T5 loads: the candidate line, its
upper bits plus one, the slot's upper bit, the slot index and the reallocated stream. T4 and I1 compare this
pending write in place of the stream or slot that it goes to, so they see the table as if T5 had written it.
LK1 may miss the writes of the last two T5 cycles, but those slots are pending or requested in LK2, never ready,
and every other slot of a reallocated stream is free. The background issue choice never reads a line whose
write is pending, because the write comes with a candidate leaving T5, which wins T6.

A candidate leaving T5 goes straight to T6 and takes the next issue slot when an ID is free and the request
registers can load. Otherwise its slot stays pending. Pending slots are chosen by the highest priority counter,
ties to the lowest stream and slot, take two cycles from choice to the request registers, and yield to a
candidate leaving T5 in the cycle that they would load. A choice made from the pending slots of cycle x is loaded
in x+1 and is on ``l2_req_*`` from x+2.

Fill: F0 is the skid buffer and input register, F1 looks up the ID and encodes beat 0's or beat 1's check bits,
F2 writes beat 0 in an odd cycle and beat 1 in the next even cycle, once both beats are in. The slot becomes ready
at the end of the beat-1 write only if it still holds the ID in both cycles, so a reallocation or an invalidation
in either cycle wins.

Invalidation: I0 registers the line, I1 compares it against every slot (with the same base and offset compares
as T4 and T5, and the slot whose line is still to be written against the candidate line), the lanes in LK2, LK3,
the hit queue and the delivery stages, and frees or flags what matches.

Memories and access schedule
----------------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - line data, beat b of line i in macro ``2(i mod 2)+b``, word ``i/2``
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.60
     - check bits, word i, byte w for 64-bit word w of the line
   * - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.60
     - stride banks
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - Markov banks

Every macro is single-port. A phase bit, cleared by the core reset, marks even and odd cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Data macros
     - Check-bit macro
     - Predictor banks
   * - even
     - delivery reads beat 0, fill writes beat 1
     - delivery reads
     - training reads
   * - odd
     - delivery reads beat 1, fill writes beat 0
     - fill writes
     - training writes

A read and a write never meet on one macro, because in each cycle the read and the write use beats of different
numbers. The sweep after the core reset writes zero to every row of the predictor banks, one row a cycle for 256
cycles, with ``train_ready`` low. The line store needs no sweep, since no slot is ready after reset.

The check bits are a Hsiao (72,64) code on each 64-bit word. A single-bit error in a word is corrected and
counted in ``ECC_CORRECTED``, once a beat. A double-bit error sets ``fill_error`` on the beat and counts in
``ECC_UNCORRECTABLE``.

The macro views are typical-only, and their timing carries a 10% derate. Figures that rest on them are
estimates. The project writes its own simulation models of the three macros, because the kit ships empty stubs
for two and a model that ORs writes for the third.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Source
     - Registers
   * - ``clk``
     - 1041.6
     - south pin
     - all but the AXI slave
   * - ``axi_clk``
     - 2083.2
     - west pin, divided from ``clk`` outside
     - ``l1pf_axi``

The two clocks are created together in the SDC, so the paths between them are timed as ordinary single-cycle
paths of the faster clock. The AXI side raises a level request, the core side answers with a level acknowledge,
and each side sees the other's reset register on a timed path. The ``axi_clk`` tree root is delayed to match the
mean insertion of the ``clk`` tree within 30 ps.

Register groups are clock gated through ``l1pf_clock_gate``. A gate's clock arrives one gate and one gated
subtree ahead of its registers' clocks, so after the tree its enable has about 200 ps less than a register's
data input. Enables therefore come from registers or shallow logic. T5's allocation decision is too late for
that, and its fan-out to the bases and slot lines of every stream spans the die. These registers are therefore
written a cycle after T5 from the registers that T5 loads, and the gate of each stream opens on the registered
slot index. The slot IDs and the issue ID table, five and seven bits a group, are enable registers without a
gate, because the issue take depends on ``l2_req_ready``. The L2 request registers keep their gate on the take:
``l2_req_ready`` arrives at half the period and reaches the gate through two gates.

Both resets are synchronous, because ASAP7 has no scan flop with an asynchronous reset. Each goes through one
reset register in its own domain. The core reset's minimum of 8 ``clk`` cycles covers the reset register, the
4-cycle pipelines that it clears, and two ``axi_clk`` edges, so that the AXI side sees it. The AXI reset's minimum
of 4 ``axi_clk`` cycles covers its reset register and two edges at which the core side sees it.

Floorplan
---------

The first outline was sized from the trial placement at 12 streams, 8,955 um2 of cells and taps, to a core of
270.0 x 135.0 um (500 rows), and then on the first routed pass to 528 rows. The routed base of that pass held
10,553 um2 of cells and taps, and the final drop is taken as 8% more. With 18,544 um2 of macros, the 54% that
the final drop may reach gives a 2:1 core of 522 rows, 281.88 x 140.94 um, so the base sits near 50%. The die
adds 2.16 um east and west and 1.08 um north and south (286.2 x 143.1 um, 40,955.2 um2), within the specification's 41,000
um2. The outline, the pins and the macro places are frozen for both revisions
(flow/l1pf_floorplan.def). Utilization counts cells, taps, tree and repair buffers over the core less the
macros and hard blockages. Coordinates below are core coordinates in um, x east and y north.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Reason
   * - Markov banks
     - four facing pairs from x 108.12 to 281.88, y 56.94 to 140.94, the west bank of each pair mirrored
     - both pin edges face a 10 um channel that holds the pair's 2:1 mux and the macro input buffers; the pair
       outputs meet at the row's south-west corner, where the filter and the issue logic stand
   * - line data
     - two columns of two, y 22.68 to 117.38, 1.1 um apart, the west column mirrored on the core's west edge
       (x 0 to 33.25), the east column against the Markov row (x 74.87 to 108.12)
     - pin edges face a 45 um channel with the write fan-out, the read mux and the check-bit logic; L2 fill
       logic above, delivery logic below, over their pins. Some 2,000 macro pins open into the channel, and a
       12 um channel left global routing with over 4,000 overflows there
   * - check bits
     - under the west column, 1.1 um below it, pin edge in line with it
     - beside the delivery band that decodes it
   * - stride banks
     - stacked 1.1 um apart at the south-east corner, flush with the east edge, pins facing west
     - next to the training logic under the training pins

Every macro keeps a vertical pin edge (R0 or MY), so its M4 pins stay on the preferred direction. Stacked
macros stand four rows (1.08 um before snapping) apart: abutted, the lowest M4 pin of the upper macro lay beside
the lower macro's blockage, and detailed routing kept spacing markers there that no pass cleared. Each origin
is snapped to 48 nm in die coordinates, which puts the macro's M4 pins on their tracks. Rows keep 1 um
from each macro edge that faces logic. The floorplan script places a tap in every row that the tap step leaves
bare, the short rows of the macro channels included, and blocks the sliver between the stride banks and the
Markov row.

Pins sit on M5 tracks on the north and south edges and on M4 tracks on the west edge. The south edge carries,
from west to east, the L1 fill port under the line store, the lookups with ``clk`` and ``rst_n`` at the centre,
and the training port. Only the part of the north edge over the line store has no macro under it, so it carries
both L2 groups: the fill port over the west column and the channel, then the requests, invalidations and feedback
over the east column. The west edge carries no pin beside the west line-store column: the AXI4-Lite port
sits below it, beside the south band, and the test ports above it.

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 straps of
2 um at 10 um that carry the supply in. The supply enters each rail at M9 points on a 40 um grid (28 a rail). M5 straps cross the macros' M4 supply pins. Signals route on M1 to M7.

Test
----

Modes are ``func`` and ``shift``. ``scan_en`` opens every clock gate. The flow swaps plain flops for SDFH scan
flops and stitches 16 chains by placement, 15 on ``clk`` and 1 on ``axi_clk``.

Final drop
----------

The final drop adds accuracy feedback to issue. We count each stream's prefetches as they are issued and as
they are used, judge every stream once every 1,024 issued prefetches, and move the stream's lookahead, the number
of its lines that may be in flight at the L2, by one line at a time. A global throttle holds issue back while
the memory controller reports pressure. Both act on issue arbitration (T6) and on nothing else.
Training, the filter, allocation, lookups, fills, invalidations and deliveries work as in the base. What the
final drop shows at the ports and registers is in the interface note (Variscite-L1PF interface, Accuracy
feedback and throttle).

Revisions
~~~~~~~~~

One RTL tree builds both revisions. The parameter ``FEEDBACK`` of ``l1pf`` is 0 for the base and 1 for the
final drop. With 0 the two new units and the hooks for them are not generated, the feedback pins are read by
nothing, and the base's function stays as it is. The final revision's top is ``l1pf_final``: the same source
compiled with the define ``L1PF_FINAL``, which names the module ``l1pf_final`` and sets ``FEEDBACK`` to 1. Both
tops have exactly the same ports, and their instances the same names, so the base's floorplan, pins and
scripts serve the final drop unchanged. design.json describes the base and design_final.json the final drop.
The flow builds the final drop from design_final.json in build/final_flow2 (``make drop-place``,
``make drop-gds``), with die, rows, pins and macro places read from the base's floorplan in
flow/l1pf_floorplan.def. signoff/l1pf_final.toml judges it against the same limits and holds its outline, pins
and pin order to that floorplan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change in the final drop
   * - ``l1pf_accuracy``
     - new: event registers, three counters a stream, the window count and sampler, the lookaheads, and the
       limit of each stream
   * - ``l1pf_throttle``
     - new: pressure register, count of cycles since the last take, the throttle gate
   * - ``l1pf_issue``
     - the background choice leaves out streams at their limit; the T6 take needs the stream below its limit
       and the throttle open
   * - ``l1pf_regs``
     - ``FB_CTRL``, ``SAMPLES``, and the decode and read-back of the new registers
   * - ``l1pf``
     - generates the two units when ``FEEDBACK`` is 1

The stream table, the lookup lanes and the invalidation are not changed. The accuracy unit reads the slot states
that the stream table already drives, the invalidated slots, the fill completion, the T6 take, the hit-queue
pushes of LK3 and the request port.

Counters
~~~~~~~~

Each stream has three counters for the current window:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - issued
     - L2 requests of the stream taken by the L2 (``l2_req_valid`` and ``l2_req_ready`` high, with
       ``l2_req_stream`` naming the stream)
   * - useful
     - hits on the stream's slots, one a delivery, so two lanes answered hit on one slot count once
   * - unused
     - the L2's reports of the stream's lines evicted without use (``l2_evict_valid`` with
       ``l2_evict_stream`` naming the stream), while ``FB_CTRL.evict_en`` is set

Every counter is 10 bits wide and saturates at 1,023, where it holds until the window closes. Issued cannot
pass 1,024 in a window, so it saturates only when one stream takes the whole window, and the rules below give
the same result at 1,023 as at 1,024. Useful and unused have no such bound, because hits and evictions go on
while the throttle holds issue and the window stays open. A saturated useful count reads as accurate, which is
the right outcome for a stream whose lines are being used. Useful may rise by two in a cycle, when both lanes hit
different slots of one stream. An eviction that names stream 12 to 15 is ignored, since no such stream exists.

Each source is registered once in the unit, and the counters then count it in the cycle after the port event.
The timing at the ports is in the interface note.

Sampler
~~~~~~~

A 10-bit window count counts the requests taken by the L2, over all streams. The request that would bring it to
1,024 closes the window and returns the count to 0. Two cycles later the sampler judges every stream on the
window's counts, moves each lookahead by at most one, and restarts every counter with the events of that cycle,
which belong to the next window.

With I, U and E a stream's issued, useful and unused counts:

.. list-table::
   :header-rows: 1

   * - Counts in the window
     - Lookahead
   * - I below 16
     - unchanged
   * - 4U at least 3I (three quarters or more of the issued lines used)
     - one up, to at most 8
   * - 4U below I, or 2U below I and 2E at least I
     - one down, to at least 1
   * - any other
     - unchanged

The compares are on whole numbers, with no division. A stream that issued fewer than 16 requests in a window has
too few to judge and keeps its lookahead. The unused count lowers a stream only when the stream's own hits are
under half its issues. The L2's reports come late, since a line may stay in the L2 for many windows, and they can
name a stream that has since been reallocated, so a stream whose lines are used is never lowered by them.

With ``FB_CTRL.adapt_en`` clear the windows still close and the counters restart, but no lookahead moves. In
that mode software sets the lookaheads through ``LOOKAHEAD_LO`` and ``LOOKAHEAD_HI``. A register write and a
sample in one cycle leave the written value.

Lookahead
~~~~~~~~~

A stream's lookahead L, from 1 to 8, is the number of its slots that may be requested at once, that is the
number of its lines in flight at the L2. A slot counts from the cycle after its request is taken until its line
is written and it becomes ready, or until an invalidation or a reallocation frees it. Pending and ready slots do
not count, so allocation is as in the base, and a stream at its limit keeps collecting candidates as pending
slots, which go out as its fills return.

- T6 takes a request of a stream in a cycle only if fewer than L of the stream's slots are requested in that
  cycle.
- The background choice leaves out every pending slot of a stream at its limit in the cycle in which it
  chooses. A choice is loaded in the next cycle only if its slot is still pending and its stream still below the
  limit.
- A candidate leaving T5 for a stream at its limit is not taken. It still holds the T6 cycle, so nothing is
  taken in that cycle, and its slot stays pending for the background choice.

We limit the lines in flight rather than the distance ahead of the last line used, and we leave ready lines out
of the count, for these reasons:

- T6 already reads every slot state. The limit adds a population count of eight state bits and a 3-bit compare
  for each stream. Both are formed a cycle ahead, from the slots that stay requested past an invalidation and
  from the next lookahead, and three results are registered: for the count less one, the count itself and the
  count plus one. T6 selects one by the take and the completed fill of the cycle before. A stream with no
  requested slot is open, which covers a reallocation at the edge. The issue choice therefore sees a few gates
  beside its pending-slot mux, not the count.
- The predictors give at most two candidates a miss, one step ahead each, so a candidate's distance from the
  demand stream is not known in T4 or T5. A 42-bit distance for each candidate would lengthen T5, the block's
  slowest stage.
- Lines in flight are what a stream takes from the L2 and the memory controller: IDs and bandwidth. A stream
  whose lines are not used then issues at most L lines for each L2 latency.
- A requested slot always leaves the count, when its fill returns. A ready line leaves it only when it is used.
  Counting ready lines would stop a stream for good behind lines that the L1 never asks for, as long as its
  misses fall in its own range, since it is then never a victim. Ready lines stay bounded by the stream's eight
  slots, as in the base.

Every lookahead resets to 8, where no stream is limited, because a stream has eight slots. The final revision
therefore starts as the base does, and the sampler lowers the streams whose lines are not used. A new lookahead,
from a sample or a register write at the end of a cycle, applies to the takes of the next cycle on. Lowering it
cancels nothing. Requested slots keep their IDs and are filled, and the stream takes no request until its count
is below the new value. Raising it lets the stream's pending slots compete in the next cycle.

The lookahead and the counts belong to the stream buffer and are kept when T5 reallocates it, because the new
stream's use is not known yet and the sampler corrects the value within a few windows. With
``FB_CTRL.limit_en`` clear no stream is limited, whatever its lookahead.

Throttle
~~~~~~~~

``mc_pressure`` is registered every cycle, through the core reset as well, and the registered level gates the
T6 take. A 4-bit count of the cycles since the last take, saturating at 15, spaces the takes:

.. list-table::
   :header-rows: 1

   * - Level
     - A take is allowed when
     - Requests at most
   * - 0
     - always
     - as in the base
   * - 1
     - 3 or more cycles have passed since the last take
     - one in any 4 cycles
   * - 2
     - 15 or more cycles have passed since the last take
     - one in any 16 cycles
   * - 3
     - never
     - none

Each take is judged on the level of its own cycle, so a change applies at the next take, up or down. With
``FB_CTRL.throttle_en`` clear the level is ignored. The throttle gates the take and nothing else.

Work in flight
~~~~~~~~~~~~~~

The throttle and the limits keep no state of a request, so when they close, nothing is withdrawn, and when they
open again nothing is lost or repeated:

- A request on ``l2_req_*`` that the L2 has not taken stays valid and unchanged until ``l2_req_ready``, as the
  handshake requires.
- Outstanding requests complete. Their fills are taken, written and set ready as in the base.
- Pending slots stay pending, and a candidate leaving T5 becomes a pending slot.
- Lookups, hits and queued deliveries run at full rate. A line for which a lookup was answered hit is never held
  back, and its slot unlocks after beat 1 is read, as in the base.
- Training, the filter and allocation go on. A stream whose eight slots are all in use and not all ready drops
  further candidates in its range, and a reallocation frees the victim's pending slots, as in the base.

Resets
~~~~~~

The core reset clears the counters, the window count and a sample that is due, sets every lookahead to 8,
``FB_CTRL`` to its reset value, ``SAMPLES`` to 0, and the throttle's count to 15, so that the first take after the
reset is judged on the level alone. The pressure register has no reset and keeps sampling the pin, so the level
in force after the reset is the memory controller's, not a reset value. No request can be taken before the
sweep ends, because no miss is accepted until then. An AXI reset alone leaves all of this as it is.

Size
~~~~

The final drop was planned at about 8% more cells than the base. Its first synthesis (flow/synth.tcl with
``l1pf_final`` as top) gave these figures, before scan, clock tree and repair:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Area (um2)
     - Flip-flops
     - Clock gates
   * - base (``l1pf``)
     - 66,574
     - 8,290
     - 9,105
     - 92
   * - final drop (``l1pf_final``)
     - 72,404
     - 8,928
     - 9,574
     - 105
   * - increase
     - 8.8%
     - 7.7%
     - 469
     - 13

With the hierarchy kept, ``l1pf_accuracy`` holds 6,349 cells and ``l1pf_throttle`` 32. Most of the accuracy unit
is the 360 counter flops with their saturating adders and the sample's compares, twelve times over. The base
synthesized from the same tree, with ``FEEDBACK`` at 0, gives 66,040 cells. Its function is that of the base, and
the difference of 0.8% is ABC's mapping of a netlist whose nets come in another order.
