Bench of the final drop
=======================

The final drop (``l1pf_final``) runs the bench of the base, tb/l1pf_tb.sv, built with ``L1PF_FINAL``
defined, which selects the top and the registers of the final revision. The checks were written from the
specification (Variscite-L1PF plan, Final drop, and Variscite-L1PF interface, Accuracy feedback and throttle),
not from the RTL of ``l1pf_accuracy`` and ``l1pf_throttle``.

The shadow of the bench carries a reference of the feedback, kept by port cycle: the issued, useful and
unused counts of every stream with their saturation, the window count, the sample two cycles after a
window's 1,024th handshake, ``SAMPLES``, the lookaheads and ``FB_CTRL``. Every read of a register of the final
drop is compared with it. At each request the shadow also checks the lookahead (fewer slots requested than
the lookahead in the cycle before the request is first on the port) and the throttle (spacing by the level of
two cycles before). Where both surely allow a take and a slot has waited, it requires the request, so that a
throttle or a limit that holds back too much fails as well. Slots of a stream surely at its lookahead in the
cycle of the choice are set aside there, since the choice leaves them out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - the base's rates and latencies with the throttle open, and every lookahead still 8 at the end
   * - ``predict``, ``ids``, ``random``, ``reset_core``
     - the base's runs on the final revision; ``random`` adds random pressure levels, eviction reports, and
       writes of ``FB_CTRL`` and the lookaheads; ``ids`` ends with lookups of every slot's line while it is
       pending and while it is requested
   * - ``fb_count``
     - the counters of six streams of different use against the reference, reports of streams 12 to 15 and
       with ``evict_en`` clear, two hits of one stream in one cycle, and a window taken by one stream and held
       at its last handshake with the throttle closed: issued and useful reach 1,023, unused passes 1,100, and
       the sample raises the stream
   * - ``fb_sample``
     - ten windows: lookaheads moved up and down, held at 1 and at 8, a stream lowered on its unused count,
       one kept at 60% use with every line reported, one with 10 requests; ``adapt_en`` clear with software
       setting the lookaheads; a sample two cycles and one cycle before a write of ``LOOKAHEAD_LO``, in its
       cycle, and one cycle after it
   * - ``fb_throttle``
     - every level in turn, levels changing every few cycles, ``throttle_en`` clear at level 3, and a request
       waiting on the port when the level goes to 3
   * - ``fb_inflight``
     - every slot of every stream at lookahead 7; level 3 with the hit queue full, fills returning, an
       invalidation of a pending slot; a lookahead lowered below the requests in flight; lookahead 1 with
       ready lines never looked up; ``limit_en`` clear; a raised lookahead letting pending slots go; a stream
       at its lookahead ranked above another whose pending slots must then go in consecutive cycles
   * - ``fb_realloc``
     - a stream reallocated with its lookahead and counts, then reported for its old lines: kept at 60% use,
       lowered by one at 35%
   * - ``fb_reset``
     - a core reset with ``rst_n`` first low in each cycle from one before to three after a window's closing
       handshake; reports while ``rst_n`` is low and in the first two cycles after; level 3 through a core
       reset; an AXI reset alone
   * - ``fb_regs``
     - reset values, fields, byte strobes, the lookahead clamp, read-only registers, offsets outside the map,
       the pressure field, injected errors, and the enables changed as traffic runs

The review rows of the final drop (Design review of the plan, rows A1 to A7) are covered by ``fb_count``
(A1), ``fb_reset`` (A2, A4), ``fb_inflight`` (A3, A5, A7) and ``fb_realloc`` (A6).

Results
-------

``signoff run signoff/l1pf_final.toml --only lock,design,bench``, then ``--only mutants`` and
``--only coverage``, on the bench of this record, with the lookups of slots that are not ready:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - train, issue and delivery intervals (``workload``)
     - 2.000, 2.000, 2.000 cycles
   * - lookup latency, prefetch latency
     - 3 and 7 cycles
   * - issue interval at pressure levels 1 and 2, slots pending
     - 4.000 and 16.000 cycles
   * - coverage
     - 99.78% of lines (910 of 912), 99.71% of branches (349 of 350)
   * - mutants
     - 30 of 30, and 20 of 20 in control logic
   * - bench time, twelve runs (sign-off's ``rtl_simulation_s``, at most 40 s)
     - 17.7 s

The first bench of this record caught 29 of 30 mutants and 19 of 20 in control logic. One survivor dropped
``~raise`` from the lowering condition, which cannot hold when the raising one does. The other was a ready
compare of the stream table, which the next section takes up. It was the only survivor of the sign-off run
just before the case was added (29 of 30, 20 of 20).

On the bench before that case, all twelve runs passed on seeds 21 to 40 as well, and ``random`` on seeds 1 to
40. With the case, ``ids`` passes on seeds 5, 41, 42 and 43 of the final drop, and the other runs were not
repeated on more seeds. The base's twelve runs pass under ``signoff run signoff/l1pf.toml --only
lock,design,bench``, and its mutants are all caught (30 of 30, 20 of 20) on the bench with the case.

The runs found no RTL that disagrees with the specification. They did find two rules of the shadow that
disagreed with the plan, and both are changed for both revisions:

- A stream held its range across a core reset in the shadow. The plan gives it none until its next
  reallocation, and ``fb_reset`` trained near the old ranges.
- A slot granted to a lookup was free for T5's duplicate check in the cycle of its grant. It still holds
  its line in that cycle, so the candidate is dropped. ``random`` at seed 25 met this once.

Lookups of slots that are not ready
-----------------------------------

Sign-off's mutant 21 of the final drop survived the twelve runs::

    rtl/l1pf_stream_table.sv:109: u_stream_table.slot_state[45] stuck at 1 in 'slot_state[slot] == READY',
    in the logic of g_feedback.u_accuracy.slot_ready (Yosys's $eq, pin A, bit 1 of 2)

The index 45 counts bits of the flattened state vector, two a slot, so the mutant holds bit 1 of slot 22
(stream 2, slot 6) at 1 in that slot's ready compare. It behaves exactly as a copy of the RTL with that bit
forced, in the same cycles. The compare is the only source of ``slot_ready[22]``, and that bit feeds the LK2
slot match, the fill's write check and the accuracy unit's requested count. The record said before that the
mutant touched the accuracy unit alone and changed no output. That was wrong. With the mutant, a pending slot 22
(state 1) reads as ready, a lookup of its line is granted, and a line that was never filled is delivered. Only
a ready slot may hit (Variscite-L1PF interface, L1 lookup). The runs missed it because their lookup drivers pick
lines whose fills were taken, consumed lines or random lines, and no run looked up slot 22's line while the
slot was pending.

The shadow already predicted a miss for such a lookup. We added:

- a directed case at the end of ``ids``. With ``l2_req_ready`` held low, one range takes the request registers,
  and twelve new ranges of eight candidates follow. The last of them reallocates the first range's stream, so
  all 96 slots are pending. Both lanes look up every line, back to back. The port is then opened with the fills
  held, so that 32 slots at a time are requested, and the lines that are not yet filled are looked up again
  before each batch is released. Every lookup must miss, and every line must hit once it is filled.
- a count in the shadow of lookups answered miss on a pending slot, or on a requested slot with no fill taken,
  by lane, state and slot. ``ids`` requires all 384 (2 lanes, 2 states, 96 slots). A hit on such a slot now fails
  with the slot and its state named.

No run was added. Both revisions already have twelve, the most that sign-off takes, and ``ids`` runs in both.
The case adds 1,799 cycles to ``ids`` (21,617 to 23,416).

.. list-table::
   :header-rows: 1

   * - Bench time, twelve runs (``rtl_simulation_s``)
     - Before
     - After
   * - final drop
     - 17.2 s
     - 17.7 s
   * - base
     - 11.9 s
     - 11.2 s

Both revisions were timed on a loaded machine, so the figures move by a second or more between runs. The
base's lower time after the change is that spread, not the bench, and a second run of the final drop's bench
on the committed tree took 16.1 s.

We ran the twelve runs on sign-off's mutated netlist of the final drop (its ``mutated.v``, rebuilt here with
the bench), with ``+signoff_mutant=21``. All twelve passed on the bench before the case, and ``ids`` fails on
the bench with it. We also built a copy of the RTL in which one ready compare sees one state bit held at 1,
chosen by a plusarg, and ran ``ids`` on all 192 such mutants (96 slots, bit 1 so that pending reads as ready,
bit 0 so that requested does). Every one fails, and the unchanged RTL passes. The first failures:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure in ``ids``
   * - sign-off's 21, slot 22 bit 1, netlist
     - ``cycle 6975: lookup on lane 0 of line 0de0001000a, which no fill has written, answered hit``, then
       ``... expected miss: slot 6 of stream 2 holds it pending``
   * - slot 45 bit 1, RTL copy
     - ``cycle 6998: lookup on lane 0 of line 0de00040009, which no fill has written, answered hit``, then
       ``... expected miss: slot 5 of stream 5 holds it pending``
   * - slot 45 bit 0, RTL copy
     - ``cycle 7512: lookup on lane 0 of line 0de00040009, which no fill has written, answered hit``, then
       ``... expected miss: slot 5 of stream 5 holds it requested``
   * - slot 0 bit 0, RTL copy
     - ``cycle 7143: lookup on lane 1 of line 0de000b0004, which no fill has written, answered hit``
   * - slot 95 bit 1, RTL copy
     - ``cycle 7000: lookup on lane 1 of line 0de000a000b, which no fill has written, answered hit``

Sign-off's own mutants run with the case catches mutant 21 in ``ids`` at seed 5 with the first line above. The
hand mutants were run on the final drop only, and not on the bench before the case.

Background choice beside a stream at its lookahead
--------------------------------------------------

A copy of the RTL with one line of ``l1pf_issue`` changed passed all twelve runs of the final drop at commit
``caf97ed``::

    rtl/l1pf_issue.sv, line 96
    old: end else if (FEEDBACK != 0) begin : g_loading_limit
    new: end else if (!(FEEDBACK != 0)) begin : g_loading_limit

In the final drop the choice formed for the cycle of a take (variant 1, which leaves out the slot that loads)
then no longer reads ``stream_open``. A stream at its lookahead that ranks first wins that choice, its slot
cannot load in the next cycle, and that cycle makes no request. The plan (Variscite-L1PF plan, Final drop,
Lookahead) has the background choice leave out every pending slot of a stream at its limit in the cycle in
which it chooses, and a choice made in cycle x is on ``l2_req_*`` from x+2 (Pipelines). With the
change, a stream below a stream at its lookahead issues every other cycle instead of in every cycle.

The bench's progress check for background issue owes a request in the cycle after a choice made from slots
that stay pending. In the final drop it owed nothing in any cycle in which a stream with a pending slot was not
surely below its lookahead, so a stream at its lookahead switched the check off exactly where the change
shows. We changed the bench in two places:

- The check sets aside the pending slots of a stream that is surely at its lookahead in the cycle of the
  choice, since the choice leaves them out, and owes the request when at least one other slot stays pending
  and every other stream with such a slot is surely below its lookahead in both cycles. Cycles with a stream
  whose count is not known exactly (a slot leaves the count 4 to 10 cycles after its fill, and the exact cycle
  is free) are still not judged.
- ``fb_inflight`` gains a case. With the throttle at level 3 and the fills held, two streams collect six
  pending slots each. The later one, at counter 4 against 3, is given lookahead 2. With the level back at 0
  and ``l2_req_ready`` high it takes two requests and stops, and the six requests of the other stream must be
  first on the port in six consecutive cycles. The run also requires at least four cycles in which the
  check owed a request in the cycle after a take beside a stream at its lookahead.

The changed line builds the same logic in the base: ``stream_open`` is tied high there, so the mask that the
change adds to the base's choice has no effect, and no output of ``l1pf`` can show it. We checked this with
Yosys on ``l1pf_issue`` at 12 streams inside a wrapper that ties ``stream_open`` high for ``FEEDBACK`` 0, as
``l1pf`` does, and passes it in for ``FEEDBACK`` 1, the unchanged and the changed module each read, processed and
flattened in a design of its own, then ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and
``equiv_status -assert``. The wrapper and script were run from a scratch folder and are not in the repository.

.. list-table::
   :header-rows: 1

   * - ``FEEDBACK``
     - Result
   * - 0 (base)
     - 3,833 of 3,833 equivalence cells proven, ``equiv_status -assert`` passes
   * - 1 (final drop)
     - 3,753 proven and 96 unproven (one candidate bit a slot), ``equiv_status -assert`` fails

.. list-table:: The twelve runs of the final drop on the changed copy (tests/seeds/run.py, one call a run at its
   sign-off seed)
   :header-rows: 1

   * - Bench
     - Runs failing
     - First failure
   * - ``caf97ed``
     - none
     -
   * - ``860e139``
     - ``random`` (seed 8), ``fb_inflight`` (seed 16)
     - ``random``: ``cycle 7433: no request in cycle 7338, with 1 slots pending since cycle 7336 or earlier,
       an ID free and the request registers open``; ``fb_inflight``: ``cycle 9849: request 1 of stream 9 first
       on the port in cycle 9816, 2 cycles after its first; stream 10 above it at its lookahead of 2``

On the unchanged RTL the check owed such a request in 6 cycles of ``fb_inflight``, 5 of them after a take, and in
4 cycles of ``random``, 2 after a take. No other run of the final drop meets the case.
``signoff run signoff/l1pf_final.toml --only lock,design,bench,mutants,coverage`` at ``860e139`` ended with every
check that ran passed: bench 16 of 16, coverage 99.78% of lines (910 of 912) and 99.72% of branches (351 of
352), mutants 30 of 30 and 20 of 20 in control logic, ``rtl_simulation_s`` 26.0 s with other runs on the machine.
The same groups of ``signoff/l1pf.toml`` passed as well: bench 16 of 16, coverage 99.75% and 99.66%, mutants 30
of 30 and 20 of 20.

Checks shown to fail
--------------------

Each check was run on an RTL copy with one change, built and run like the bench. The first failing line is
given.

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First failure
   * - issued count wraps
     - ``fb_count``
     - ``lookaheads after the saturated window: register 040 reads 88888885 ..., expected 88888886``
   * - useful count wraps
     - ``fb_count``
     - ``stream 0 with its issued and useful counts saturated: register 100 reads 00001fff ...``
   * - unused count wraps
     - ``fb_count``
     - ``stream 3 with its unused count saturated: register 10c reads 04c00000 ...``
   * - window closes at 1,023
     - ``fb_count``, ``fb_sample``
     - ``register 10c read in cycles 3508 to 3513 gives 04107c60, expected issued 95 ...``
   * - level 1 allows a take after 2 cycles
     - ``fb_throttle``
     - ``... first on the port in cycle 480 at pressure level 1, 3 cycles after the last``
   * - level 2 allows a take after 14 cycles
     - ``fb_throttle``
     - ``... at pressure level 2, 15 cycles after the last``
   * - level 3 lets one take through every 16 cycles
     - ``fb_throttle``, ``fb_inflight``
     - ``... at pressure level 3, 16 cycles after the last``
   * - ``throttle_en`` ignored
     - ``fb_throttle``
     - ``candidate 190003008ad of miss 3111 was not requested 2 cycles after its T5``
   * - level 1 also shut by the pin's level 3
     - ``fb_throttle``
     - ``candidate 19000101043 of miss 2467 was not requested 2 cycles after its T5``
   * - throttle drops ``l2_req_valid``
     - ``fb_throttle``
     - ``l2_req_valid or its ID, line or stream changed before l2_req_ready``
   * - ready slots counted against the lookahead
     - ``fb_inflight``
     - ``no request in cycle 364, with 1 slots pending since cycle 362 or earlier ...``
   * - a stream may take one over its lookahead
     - ``fb_inflight``
     - ``stream 0 at lookahead 7 has 8 requests outstanding with 8 candidates``
   * - ``limit_en`` ignored
     - ``fb_inflight``
     - ``stream 7 has 1 requests outstanding at lookahead 1 with limit_en clear, expected 5``
   * - a candidate leaving T5 ignores its lookahead
     - ``fb_inflight``
     - ``stream 0 at lookahead 7 has 8 requests outstanding with 8 candidates``
   * - the choice in the cycle of a take reads no lookahead (line 96 of ``l1pf_issue`` above)
     - ``fb_inflight``, ``random``
     - ``request 1 of stream 9 first on the port in cycle 9816, 2 cycles after its first; stream 10 above it at
       its lookahead of 2``
   * - a background choice loads at the limit
     - ``fb_inflight``, ``fb_sample``
     - ``request for line 1a20000000b of stream 5 first on the port in cycle 3585, with 3 of its slots
       requested and lookahead 3``
   * - unused count lowers without the useful test
     - ``fb_sample``, ``fb_realloc``
     - ``register 040 read in cycles 2832 to 2837 gives 88577718, expected 8-8 1-1 7-7 8-8 7-7 5-5 8-8 8-8``
   * - raise at half the issues
     - ``fb_sample``, ``fb_realloc``
     - ``register 040 read in cycles 2832 to 2837 gives 88576718, expected ... 5-5 ...``
   * - streams with fewer than 16 requests judged
     - ``fb_sample``
     - ``register 040 read in cycles 5032 to 5037 gives 87688618 ...``
   * - ``adapt_en`` ignored
     - ``fb_sample``
     - ``LOOKAHEAD_LO after a window with adapt_en clear: register 040 reads 88388318 ...``
   * - a sample beats a write in the same cycle
     - ``fb_sample``
     - ``lookaheads of streams 0 and 1 are 4 and 5 after a write of 5 and 5 and a sample 0 cycles from it``
   * - the core reset keeps a sample that is due
     - ``fb_reset``
     - ``SAMPLES after a core reset at a window's close: register 038 reads 00000001 ...``
   * - the core reset keeps the window count
     - ``fb_reset``
     - ``FB_STATUS after a core reset: register 034 reads 000003ff ...``
   * - ``evict_en`` ignored
     - ``fb_count``
     - ``register 110 read in cycles 3738 to 3743 gives 03102473, expected ... unused 47-47``
   * - reports of streams 12 to 15 counted in streams 4 to 7
     - ``fb_count``
     - ``register 128 read in cycles 1072 to 1077 gives 01b00000, expected issued 0 useful 0-0 unused 0-0``
   * - written 9 to 15 not clamped to 8
     - ``fb_regs``
     - ``LOOKAHEAD_LO after a write of 9 to 15: register 040 reads 76543218 ...``
   * - ``SAMPLES`` counts by two
     - ``fb_sample``, ``fb_regs``
     - ``register 038 read in cycles 2842 to 2847 gives 00000002, expected 1 to 1``
   * - pressure field of ``FB_STATUS`` reads 0
     - ``fb_regs``
     - ``FB_STATUS with the pressure held, after two requests: register 034 reads 00000002 ...``

Open points and what was not checked
------------------------------------

- The timing of ``FB_STATUS`` at a read is not given. The bench accepts the window count and pressure of
  any cycle from four before the read's acceptance to its response.
- The response to a write of ``FB_STATUS`` or a ``STREAM_COUNT`` is not given. The bench accepts OKAY or
  SLVERR, and checks that nothing changes.
- Which cycle's enable bit applies to an event near a write of ``FB_CTRL`` is not given. The bench leaves the
  outcome open while such a write is in flight.
- The specification gives the throttle's spacing and the lookahead as bounds. The bench also requires the
  request as soon as both allow it and a slot has waited, which the RTL meets (4.000 and 16.000 cycles).
- A raised lookahead lets a pending slot's request reach the port three cycles after it takes effect
  (choice, load, port), while a candidate leaving T5 can go in two, as the interface gives. The
  sample-and-write case of ``fb_sample`` rests on that delay, which the run measures first.
- Review row A1 gives 1,029 hits with no request taken. A stream has at most 8 ready lines, so its useful
  count can pass 1,023 only when it takes nearly the whole window, which ``fb_count`` arranges.
- The reset values of the throttle's count and the unreset pressure register (row A4) cannot be seen at the
  ports, because the 256-cycle sweep comes before any take.
- ``ERR_INJECT`` is written in ``fb_regs`` with no traffic only. Under traffic the shadow does not follow which
  fill takes the error.
- Gate-level simulation of the final drop was not run here.
