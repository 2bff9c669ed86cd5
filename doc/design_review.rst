Design review of the plan
=========================

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through
it. Each row below is a fault that a case showed, with the fix taken into the plan and the test or run that
covers it. Rows R1 to R13 come from the first review. Rows C1 to C5 come from a second reading of the plan and
the requirements. Rows F1 to F7 come from a review of the new outline and of the clock-gating rule, which the
first routed pass called for. Rows A1 to A7 come from a review of the final drop's specification (accuracy
feedback and throttle) before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill for stream 3 slot 5 is in F1 when T5 reallocates stream 3; F2 then marks the slot of the new
       stream ready with the old line, which a lookup delivers with no error.
     - high
     - Each requested slot holds its ID; the write sets ready only if the slot still holds it; allocation and
       invalidation win in the same cycle; a stream with a queued delivery is no victim.
     - Murphi pipeline model; bench run ``test=stale``
   * - R2
     - A prefetched line written later by another core is delivered stale, since nothing invalidates it.
     - high
     - ``l2_inval_valid`` and ``l2_inval_line`` on the north edge, matched against every slot and delivery.
     - bench run ``test=inval``; Murphi message model
   * - R3
     - With ``axi_bready`` registered, ``axi_bvalid`` stays high a cycle after the handshake and a second
       response is taken; a registered ``l2_req_ready`` sends one ID twice.
     - high
     - Ready inputs drive the enables of the registers they hold; sinks register their own ready with a
       two-entry skid buffer.
     - bench run ``test=random`` (random ready on every handshake)
   * - R4
     - With a stride and a Markov candidate per miss and misses two cycles apart, the second miss's first
       request leaves after 9 cycles.
     - high
     - At most two candidates a miss; a candidate leaving T5 takes the next issue slot.
     - ``prefetch_latency`` figure of every run; ``test=latency``
   * - R5
     - One line held in two slots makes the LK2 OR encoder return a third line.
     - medium
     - T5 drops a line that any slot holds; LK2 uses a priority encoder.
     - bench run ``test=predict``
   * - R6
     - A toggle handshake between the clocks replays a write after an AXI reset and answers OKAY for a write
       lost to a core reset.
     - high
     - Level request and acknowledge; both ends idle during either reset; a request caught by a core reset is
       answered SLVERR.
     - bench runs ``test=reset_core``, ``test=reset_axi`` and ``test=reset_both`` of the base; on the final
       drop ``test=reset_core`` in sign-off and all three in its seed sweep (``make drop-seeds``)
   * - R7
     - After a core reset, an old fill for ID 0 lands in the new line of ID 0; hits answered before the reset
       are never delivered.
     - high
     - The L1 and L2 abandon their transactions during the core reset; a fill for an ID that is not
       outstanding is dropped and counted.
     - bench runs ``test=reset_core`` and ``test=reset_both``; Murphi message model
   * - R8
     - Two hits a cycle granted against a queue count that lags by a cycle overflow the hit queue.
     - medium
     - Grants against a credit count, lane 0 first.
     - bench run ``test=hitqueue``
   * - R9
     - 32 IDs hold one request every two cycles only for an L2 latency up to 60 cycles.
     - medium
     - The interface states the bound and the rate 32/(L+4) beyond it.
     - ``test=workload``; ``test=ids`` at an L2 latency of 100 cycles
   * - R10
     - The 10 and 12 um pin channels fall under the rule that gaps under 14 um are blocked, and a Markov clock
       pin 84 um from a row sees about 130 ps of slew.
     - high
     - The channels hold rows whose taps the floorplan script places; a clock buffer beside each macro clock
       pin.
     - floorplan check in CI; clock-slew script on the routed design
   * - R11
     - The outline of 262 x 131 um gives 50.7% at the final drop, and the rows left are packed at 77 to 84%.
     - high
     - Utilization counts the core less macros and hard blockages; outline from the first synthesis; no region
       above about 70%.
     - utilization script; density map at placement
   * - R12
     - A 42-bit subtract with fan-out and zero detect takes about 932 ps in LK1 at the slow corner.
     - medium
     - Upper 32 bits compared for equality with the base and the base plus one, in parallel with a 10-bit
       subtract.
     - placed timing at the slow corner
   * - R13
     - The check-bit macro at the channel's south end overlaps a data macro by 1.6 um.
     - medium
     - The check-bit macro sits under one column; the columns start at y 22.
     - floorplan check in CI
   * - C1
     - A hit on slot k waits behind 15 deliveries; T5 reuses the consumed slot for a new line whose fill lands
       before the read, and the old delivery sends the new line under the old address.
     - high
     - A lock bit from the LK2 grant until beat 1 is read; allocation reuses no locked slot and picks no
       victim with one, from the grant cycle on.
     - Murphi pipeline model; bench run ``test=stale``
   * - C2
     - A delivery that has left the hit queue is not matched by an invalidation, so the L1 installs a line that
       the L2 has given away.
     - high
     - The invalidation is matched against LK2, LK3, the queue and every delivery stage; the interface fixes
       the window after which ``fill_error`` is set and leaves earlier beats to the L1.
     - bench run ``test=inval``
   * - C3
     - Lookups made during the 256-cycle sweep are never answered, and the L1 has no way to know.
     - high
     - Responses are held back only while the core reset is asserted; during the sweep lookups are answered
       miss.
     - bench runs ``test=reset_core``, ``test=reset_axi`` and ``test=reset_both`` of the base; on the final
       drop ``test=reset_core`` in sign-off and all three in its seed sweep (``make drop-seeds``)
   * - C4
     - T5 needs two lookup stages and an allocation in one cycle; splitting it puts the request at 9 cycles.
     - medium
     - The base compare moves to T4, in parallel with the filter, with the base that T5 allocates forwarded to
       it.
     - ``prefetch_latency`` figure; placed timing
   * - C5
     - With a registered ``train_ready`` and a skid buffer, a miss accepted one cycle after another waits two
       read phases and its request leaves after 9 cycles.
     - medium
     - ``train_ready`` is high only in cycles followed by a read cycle, and the port has no skid buffer.
     - ``prefetch_latency`` figure; ``test=latency``
   * - M1
     - The Murphi message model, with fills of requests discarded by a core reset allowed after the release:
       ID 0 is requested for line B, the core resets, ID 0 is issued again for line A after the sweep, and the
       old fill of ID 0 passes the ID check, so slot A becomes ready with B's data.
     - high
     - The interface now requires the L2 to send no beat of a discarded request after ``rst_n`` is released.
       The engine cannot tell such a fill from a new one, so there is no fix inside the block.
     - Murphi message model (both contracts); bench run ``test=stale`` (fills for IDs not outstanding)
   * - M2
     - The Murphi pipeline model at its sizes (queue of 2) cannot show the lock rule of C1, because a refill
       takes 8 to 9 cycles while the last queued read comes within 6. At the real queue of 8 the last read
       comes about 18 cycles after its grant.
     - note
     - None needed; the untimed message model shows the failure without the lock, and the bench runs the
       8-entry queue.
     - Murphi message model; bench run ``test=stale``
   * - F1
     - The plan gave utilization figures without saying at which stage they hold. The placed base reads 42.9%
       of the free area on the new outline, about 7 points under the requirement's 50%, while the routed
       base reads about 49%.
     - medium
     - The plan now states the measure (cells, taps, tree and repair buffers over the core less macros and hard
       blockages) and that the outline is sized on the routed layout, since the tree and repair add some 10%
       here. CI holds the placed design to 45 to 54%.
     - ``make check-utilization`` (CI) and ``make final-utilization`` (``make signoff``)
   * - F2
     - At the plan's rounded coordinates the east line-store column (73.8 to 107.05) overlaps the Markov row
       (from 107.0) by 0.05 um.
     - low
     - The plan gives the coordinates that the floorplan script computes, which abut the east column and the
       row exactly (x 111.36 on the 528-row outline).
     - floorplan stage (``place_macro``); sign-off ``macros``
   * - F3
     - Macro origins that are multiples of 48 nm in core coordinates put the macros' M4 pins 24 nm off the
       track grid, which starts in die coordinates.
     - low
     - No change to the layout: the script snaps each origin to 48 nm in die coordinates, which puts the pins
       on their tracks, and moves a macro on the north edge down rather than up. The plan now says so.
     - sign-off ``routing`` (pin access)
   * - F4
     - The rule that enables come from registers left other late signals unnamed, among them the issue take,
       which opens the L2 request gate.
     - medium
     - The plan names the gate that keeps a late-ish enable (the request gate, reached from ``l2_req_ready``
       through two gates). No gate enable is among the failing endpoints after the tree.
     - tree and routed timing reports (runs/)
   * - F5
     - A stream gate opened by ``t5_valid`` stays shut during the core reset, so the bases keep their old
       values.
     - low
     - None needed: the reset clears ``stream_valid``, which qualifies every range match, so an old base is
       never used, and slot states reset to free.
     - tests/xcheck on both revisions; bench runs ``test=reset_core`` and ``test=reset_both`` of the base, and
       on the final drop ``test=reset_core`` in sign-off and ``test=reset_both`` in its seed sweep
   * - F6
     - With the stream gates opened by ``t5_valid`` alone, all 12 streams' 1,944 base and slot-line flops
       clock on every T5 cycle, about 1 to 2 mW more than gating by the written stream.
     - low
     - Each stream's gate opens only when T5 holds a candidate in its range or in none (both from T4's
       registers). The 480 slot-ID flops and the 224 flops of the issue ID table stay enable registers.
     - every bench run
   * - F7
     - The L2 request pins lie over the Markov row, so their port registers sit up to 84 um inside.
     - low
     - None needed: 85 um of M5 adds about 10 ps, within the ports' budgets.
     - sign-off ``slack`` and ``clocks`` (port registers)
   * - A1
     - Counters at saturation. With ``mc_pressure`` at 3 for 100 us no request is taken, so no window closes,
       while lookups keep hitting the ready lines of stream 2. A 10-bit useful count that wrapped would read 5
       after 1,029 hits, and the next sample (I = 20) would lower a stream whose every line was used.
     - medium
     - Every counter saturates at 1,023 and holds until the window closes. Issued cannot pass 1,024 in a window,
       and the sample's compares give the same result at 1,023 as at 1,024, so saturation of issued changes no
       decision. A saturated useful count reads as accurate.
     - bench run of the final revision with the throttle closed and hits going on, then a sample
   * - A2
     - The sampler across a core reset. The 1,024th handshake is in cycle h and ``rst_n`` falls so that the
       core reset is asserted in h+2: a sample that kept running would move the lookaheads on counts that the
       reset is clearing, and a window count that survived would close the first window after the reset early,
       on a few requests.
     - medium
     - The core reset clears the window count, every counter and a sample that is due, and sets every lookahead
       to 8, so the first window after the reset starts empty with the base's behaviour. Evictions presented
       while ``rst_n`` is low are not counted. An AXI reset alone keeps all of it.
     - bench run of the final revision with a core reset in each of the cycles h to h+3 of a window's close
   * - A3
     - A lookahead change with slots in flight. Stream 4 has six slots requested when a sample lowers it from 6
       to 5. Cancelling a request would leave an ID busy with no slot, or a request withdrawn from
       ``l2_req_*`` before its handshake. A background choice that still picked stream 4 would then stall
       issue for every stream, since it loads only a slot that can go.
     - high
     - Lowering cancels nothing: requests complete, ready lines wait for hits, and the stream takes no request
       until it has fewer slots counted than the new value. The background choice leaves out streams at their
       limit, and a choice is loaded only if its stream is still below it. A new value gates the takes of the
       next cycle on.
     - bench run of the final revision that writes the lookaheads with requests outstanding, and checks each
       stream's count against its lookahead in every cycle
   * - A4
     - The throttle during a core reset. If the pressure register were cleared by the reset, a memory
       controller at level 3 would see full-rate issue until the pin was sampled again; if the count since the
       last take kept its value, the first request after the reset would wait on a take from before it.
     - low
     - The pressure register has no reset and samples the pin in every cycle, and the core reset sets the count
       to 15, so the first take after the reset is judged on the pin's level alone. No take can happen before
       the sweep ends in any case.
     - tests/xcheck of the final revision, with ``mc_pressure`` at 3 and evictions driven through the reset;
       bench run of the final revision with ``mc_pressure`` at 3 through a core reset
   * - A5
     - The throttle with hits pending. At level 3 a throttle that also held the line-store reads or
       ``l2_fill_ready`` would keep a line answered hit from being delivered, and its locked slot would keep its
       stream from ever being a victim. A throttle that dropped ``l2_req_valid`` would break the handshake.
     - high
     - The throttle gates only the T6 take. A request on the port stays until taken, and fills, lookups, hits,
       deliveries and invalidations run at full rate.
     - bench run of the final revision with the hit queue full when ``mc_pressure`` goes to 3
   * - A6
     - An eviction for a stream that has since been reallocated. Stream 3 moves to a new range, and 400 lines
       of its old range are later evicted unused and reported with stream 3. With a rule that lowered a stream
       whenever half its issued count was reported unused, the new stream, which hits 60% of its lines, would
       be lowered at each sample on evictions that are not its own. The L2 returns only the 4-bit stream
       number, so the two cannot be told apart.
     - medium
     - Unused counts lower a stream only while its own hits are under half its issues, a stream at 75% or
       more is raised whatever the L2 reports, and a sample moves a lookahead by one at most. The lookahead and
       counts belong to the stream buffer across reallocation. ``FB_CTRL.evict_en`` shuts the feedback out.
       A new stream under 50% can still be lowered by one a sample on old reports. The encoding is an
       assumption until the L2's owner approves it.
     - bench run of the final revision that reports evictions for a reallocated stream number
   * - A7
     - A lookahead that counted ready slots as well as requested ones. Stream 5 at lookahead 1 holds one ready
       line that the L1 never asks for. Each miss in its range adds a pending slot that cannot go, and because
       the misses fall in its range it is never a victim, so its range is not prefetched again.
     - high
     - The lookahead counts requested slots only. A requested slot leaves the count when its fill returns,
       whether or not the line is used, and ready lines stay bounded by the stream's eight slots as in the base.
       Once all eight slots of a stream are ready, a candidate in its range that finds no open slot reallocates
       it (Variscite-L1PF plan, Filter and allocation, step 3), in both revisions, so the stream is freed
       without waiting to be a victim. Only a lookup of one of the stream's own lines in the same cycle keeps
       it. Lookups elsewhere in its region, as from an L1 that works there, do not.
     - bench run of the final revision at lookahead 1 with ready lines that are never looked up; bench case of
       eight ready lines that are never looked up, followed by a stride in their range, in both revisions, with
       and without lookups of each miss's line in the stream's region
