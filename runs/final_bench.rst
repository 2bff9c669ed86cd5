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
throttle or a limit that holds back too much fails as well.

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
       writes of ``FB_CTRL`` and the lookaheads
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
       ready lines never looked up; ``limit_en`` clear; a raised lookahead letting pending slots go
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

``signoff run signoff/l1pf_final.toml --only lock,design,bench``, then ``--only coverage`` and
``--only mutants``, on the bench of this record:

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
     - 99.8% of lines, 99.7% of branches
   * - mutants
     - 29 of 30, and 19 of 20 in control logic

The two surviving mutants change no output. One makes slot 45 read as ready when it is pending, in the
accuracy unit's copy of the ready bits, where a pending slot is already left out of the requested count. The
other drops ``~raise`` from the lowering condition, which cannot hold when the raising one does.

All twelve runs pass on seeds 21 to 40 as well, and ``random`` on seeds 1 to 40. The base's twelve runs still
pass under ``signoff run signoff/l1pf.toml --only lock,design,bench``, and its mutants are all caught (30 of
30, 20 of 20) on the changed bench.

The runs found no RTL that disagrees with the specification. They did find two rules of the shadow that
disagreed with the plan, and both are changed for both revisions:

- A stream held its range across a core reset in the shadow. The plan gives it none until its next
  reallocation, and ``fb_reset`` trained near the old ranges.
- A slot granted to a lookup was free for T5's duplicate check in the cycle of its grant. It still holds
  its line in that cycle, so the candidate is dropped. ``random`` at seed 25 met this once.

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
