Design review
=============

The plan was reviewed before design work began, by working concrete cases
through it against the requirements. Each row below is a fault shown by such a
case, with the fix that the specification takes and the test or run that
covers it. No requirement was eased. A second review of the plan, after the
first fixes, gave the cases R2-1 to R2-5.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read covers PSNs 100 to 103. 102 is lost and 103 dropped, and the
       transport resumes with a first packet at 102. It was compared with the
       read's first PSN (100) and dropped for ever, so the queue pair hung.
     - serious
     - While a read is in progress, a first or only packet with the expected
       PSN is accepted as the read resuming, with packet index (PSN - first
       PSN) modulo 2^24.
     - ``model/messages.m``, bench run ``test=review_a`` (middle packet
       lost, read resumed)
   * - DR-2
     - A core reset cleared the W FIFO's write pointer while the fabric kept
       its read pointer, so stale words were written and stale results reached
       reused tags. A fabric reset lost the results of bursts in flight and
       leaked their tags.
     - serious
     - Each core-fabric FIFO is cleared as a unit, with each reset
       synchronised into the other domain. A side stays clear until the other
       side's clear has come back to it, so a short reset cannot leave one side
       reading the other's old pointer. The fabric side finishes a started
       burst with strobes low and drops results of bursts in flight. Commands
       voided by a fabric reset complete with an error status.
     - Bench runs ``test=core_reset``, ``test=fabric_reset`` and
       ``test=ring_reset``, each in mid-traffic with an access in the first
       cycle after the reset. ``test=core_reset`` adds twelve four-cycle
       core resets and ``test=fabric_reset`` a four-cycle fabric reset at 17
       points around a response start
   * - DR-3
     - The transport counts a read done once it has sent its last response,
       so a fifth descriptor can arrive before the matcher retires the head
       read, and its install overwrote the head slot.
     - serious
     - ``rdd_ready`` stays low while the descriptor's queue pair has four
       reads counted.
     - ``test=review_a`` (fifth descriptor in the cycle of the head
       read's last response)
   * - DR-4
     - A one-beat response followed at once by the next read's first packet
       on one queue pair. The second lookup used the head from before the
       first advanced it and was dropped.
     - serious
     - The input takes a one-cycle bubble after a one-beat response.
     - ``model/pipeline.m``, ``test=review_a`` (back-to-back one-beat
       reads on one queue pair)
   * - DR-5
     - A three-beat response followed by an idle input left its third beat in
       the pack register without a partner. The mirror packet never got
       tlast, no ACK came and the CQE never posted.
     - serious
     - A lone beat is written as a half word with a half-valid flag that the
       reader honours.
     - ``test=review_a`` (odd lengths each followed by idle, tlast and
       CQE checked), latency figure on a one-beat response
   * - DR-6
     - An exclusive clock group on ``core_a`` and ``core_b`` left the
       cross-coupled enables, real crossings in both functional modes,
       unbounded.
     - serious
     - No group on the rate clocks. The enables and ``rate_sel`` keep a
       ``set_max_delay -ignore_clock_latency`` bound with hold cut, and case
       analysis sets only the unused gate enable to 0.
     - ``signoff run --early``, and the full run's constrained, exceptions
       and crossings checks in both rate modes
   * - DR-7
     - With rotation before the W FIFO, a 4 KB read at offset 16 took 129
       core cycles for 128 beats.
     - serious
     - The extra beat is made on the fabric side, with a two-beat output
       stage. The W FIFO carries each beat already rotated on the core side,
       with its own and its wrapped strobe masks, so the fabric side only
       chooses each lane from the current or the previous word. Rotation was
       first planned on the fabric side and moved to the core side when the
       fabric path missed timing after placement. That change was held to
       this case by the runs named here.
     - ``test=workload`` with unaligned offsets (local throughput figure), the
       depth simulation at 5, 6 and 7 with the pointer crossing delays
   * - DR-8
     - Installs ahead of lookups. Four descriptors in a burst delayed a
       waiting response by four cycles (latency 13), and descriptor pairs
       held two-beat traffic to 67 to 74%.
     - serious
     - Lookups take the read-tracking port first. Descriptors wait in a
       four-entry queue, and a lookup that matches a queued slot bypasses from
       it.
     - ``model/pipeline.m``, ``test=workload`` latency figure with descriptor
       bursts, ``test=review_a`` (response in the cycle after its
       descriptor)
   * - DR-9
     - Every response of a read was marked last-of-command. An 8 KB read in
       two packets posted its CQE after the first packet's write result and
       ACK.
     - serious
     - Only the last or only packet of a marked read is marked, only on its
       final burst, and only it pushes a pending-ack entry.
     - ``test=review_b`` (multi-packet single-read command, CQE after
       every write result and the final ACK)
   * - DR-10
     - Local-done and peer-acked for one tag in one cycle. Each event saw the
       other flag clear, so the tag leaked, or each queued a CQE and two
       posted.
     - serious
     - Flags are updated in one place, and a tag is queued when the merged
       next state has both flags and it is not yet queued.
     - ``test=review_b`` (ACK delay swept across the final write
       result)
   * - DR-11
     - ICG, OR and test mux in series (about 110 ps in LVT at SS) plus an LVT
       tree of about 300 ps gave about 410 ps of insertion, over 350 ps.
     - serious
     - Scan joins as the third gated input of one OR3. Gates and tree buffers
       are SLVT, with budgets of 75 ps for gating and 260 ps for the tree.
     - ``scripts/clock_report.tcl`` in both rate modes after CTS
       (``make -f flow/flow.mk clock-report``) and on the routed database
       (``make own-checks``). With the trees of *Clock trees built by the
       flow* it gives core 323.4 ps and 51.6 ps, fabric 327.6 ps and 48.5 ps
       after CTS; the tree builder's first tree had missed both limits.
   * - DR-12
     - A response of 2 to 14 beats at an unaligned offset needs n+1 AXI beats
       at 1.0 GHz for n core cycles (71% at two beats).
     - serious
     - None possible with a 256-bit AXI port at 1.0 GHz. The specification
       states the bound and its derived rates.
     - ``test=short_unaligned``, whose measured rates fill the throughput
       table of the specification
   * - DR-13
     - The kit's fakeram models OR each write into the old word and one
       macro has no model. Correct RTL then fails once staging wraps.
     - minor
     - Plain-overwrite models for all three macros.
     - ``test=workload``, which wraps the staging buffer
   * - DR-14
     - A pointer counting modulo twice a depth of 5, 6 or 7 in plain Gray
       code changes three bits at the wrap.
     - minor
     - Pointers use the middle 2 x depth codes of the 4-bit Gray sequence.
     - Assertion in ``wmr_async_fifo`` that every pointer step changes one
       bit, the depth simulations
   * - DR-15
     - Over the macros M1 to M4 are blocked, so the west-to-east datapath has
       M6 alone, and the cut between the staging pairs was 70 to 90% full.
     - minor
     - Part of that traffic goes through the north and south bands.
     - The M6 demand map over the staging field in the run record *Global
       route of record* (mean 43.6%, no overflow), and the overflow maps of
       *Clock tree and routing, second pass* and *Floorplan rework for
       routability*
   * - DR-16
     - The east macros side by side left the command table's pins facing the
       back of the pending-ack macro.
     - minor
     - Both stacked in MY with pins facing east.
     - ``scripts/check_floorplan.py`` (orientation, pin side)
   * - DR-17
     - The pass-through was counted at 594 wires, and ready cannot travel
       beside the data.
     - minor
     - 512 data and 80 control bits with valid and ready. Ready runs north
       through its own registers.
     - Design check on port widths, ``test=backpressure`` (pass-through
       back-pressure)
   * - DR-18
     - Negative-edge synchroniser flops in the clock mux would not be swapped
       to scan flops.
     - minor
     - Positive-edge synchronisers with the ICG's own latch. No negative-edge
       flop in the design.
     - ``tests/scan_shift.py``: every flop of the placed netlist is on one
       of the 16 chains, and each chain shifts a pattern with the
       functional clocks running

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - R2-1
     - A 128-beat response has its AW and 60 beats in the FIFOs when
       ``fabric_rst_n`` is asserted alone. The FIFOs are cleared, the other 68
       beats enter the W FIFO with no AW, and every later burst is shifted.
     - serious
     - The core side discards the local beats of the interrupted response and
       still mirrors them. The FIFOs restart at a response's first beat with
       its AW.
     - Fixed in the plan and the design
     - ``test=fabric_reset`` (reset in mid-response, later bursts checked)
   * - R2-2
     - A peer NAK had no defined effect and the data for a replay was gone. A
       final mirror packet is lost and a sequence NAK names its PSN. The
       cumulative rule would retire it and post a successful CQE.
     - serious
     - The transport keeps and replays unacknowledged mirror packets. A
       sequence NAK retires only PSNs before its own, a fatal NAK retires
       entries at or before its PSN with error status, and an RNR NAK retires
       nothing.
     - Fixed in the plan and the design
     - ``model/messages.m``, ``test=review_b`` (sequence, fatal and
       RNR NAKs)
   * - R2-3
     - ``scan_en`` on every ICG is ORed with the enable and opens both rate
       clock gates, so the rate clocks reach the core tree during shift.
     - serious
     - SE of the three clock-mux ICGs is tied low. ``scan_en`` drives only
       the gates below the mux.
     - Fixed in the plan and the design
     - ``tests/clock_mux_scan.py``: the mux in test mode with both rate
       clocks running, scan clock stopped and then running. It fails on a
       copy whose rate-clock gates have SE tied high (``--broken``).
   * - R2-4
     - After a fabric reset the flags cannot tell which commands will still
       get a final write result. Tag 5 has its second read still to come and
       tag 6 has its final burst in flight.
     - serious
     - A per-tag final-issued flag is set when the last-of-command burst
       enters the AW FIFO. A fabric reset marks unfinished commands failed and
       sets local-done only where that flag is set.
     - Fixed in the plan and the design
     - ``test=fabric_reset`` (one command of each kind, and a four-cycle
       reset stepped one core cycle at a time across a final burst's entry
       into the AW FIFO)
   * - R2-5
     - A queue pair that fails with reads outstanding keeps its count at four.
       ``rdd_ready`` stays low for every queue pair and only a core reset
       recovers.
     - serious
     - QP_FLUSH clears the queue pair's count, head and in-read flag and
       discards its waiting descriptor. CMD_ABORT gives each of its commands
       whose final mirror packet was not sent an error CQE, so no tag leaks.
     - Fixed in the design
     - ``test=review_b`` (queue pair stuck at four reads, flushed, its five
       commands aborted, then reused), ``tests/test_reference.py``

Verification of the frozen RTL
------------------------------

These cases were worked on the RTL of commit 87c9de7 after its first pass to
GDS. None needed a change of RTL logic. The mutant numbers are those of the
sign-off mutants check, whose draw did not change. With the tests below, the
sign-off run ``--only lock,design,bench,coverage,mutants`` catches 29 of 30
mutants and 20 of 20 in control logic (28 and 19 before), with 99.3% of lines
and 98.7% of branches covered.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - V-1
     - In 100G the core side sees a fabric reset up to a core_b cycle after
       the port reset has ended, so a command accepted just after the release
       could be marked failed with the commands in flight. This was counted
       from the synchronisers and never simulated.
     - serious
     - None needed. With the port reset low at four fabric edges, every
       command accepted after the release completes with success. With three
       edges, one accepted at the first core_b edge after the release gets an
       error CQE in 8 of 15 phases.
     - Simulated, passes at the minimum
     - ``test=mode_100g``, fabric reset window: 15 phases, commands offered
       at core_b edges 1 to 8 after the assertion, 94 of 120 accepted after
       the release
   * - V-2
     - Mutant 110 (``install_fire`` stuck at 0 in ``creg_read``) survived,
       because no run read CMD_DATA in the cycle of a command install.
     - minor
     - A better test.
     - Caught
     - ``test=ring_access``, CMD_DATA reads during 400 back-to-back command
       installs
   * - V-3
     - Mutant 12 (the core side stops waiting when the fabric side's clear
       returns, not when it ends) survived. At 1.0 GHz the fabric side clears
       before a four-edge core reset ends, so the wait is never needed.
     - minor
     - A better test, with the fabric clock at 250 MHz so that the clear
       comes late.
     - Caught
     - ``test=core_reset``, core resets with a slow fabric clock, tags in
       flight reused after each reset
   * - V-4
     - Mutant 19 (the rate-b select synchroniser clocked by ``clk_core_b``
       as well as ``scan_clk`` in test mode) survives. In RTL the select
       flops reach no port in test mode, and after it the core reset outlasts
       the few cycles that the fault changes.
     - minor
     - A check of the synchroniser clocks in the clock-mux shift check.
       The sign-off bench cannot catch it.
     - Survives in the sign-off mutants check
     - ``tests/clock_mux_scan.py``, which fails with ``--broken-sync``
   * - V-5
     - A final burst whose AW FIFO entry meets the fabric reset. The bench
       stepped the reset by core cycles only and never had a final burst
       waiting when the reset came. A copy that drops the void error result
       for such a burst passed every run.
     - serious
     - A stepped case by fabric cycles on a response split at 4 KB. Dropping
       the final-burst notice of the reset cycle alone cannot be caught,
       because the AW FIFO takes no entry while the core side sees the fabric
       reset.
     - Fixed in the bench
     - ``test=fabric_reset`` (24 steps, 200G) and ``test=mode_100g`` (44
       steps, 100G)
   * - V-6
     - The invariant assertions of ``wmr_ack_tracker``, ``wmr_matcher``,
       ``wmr_matcher_install_queue`` and ``wmr_async_fifo`` fired in a
       simulation from random register values, before reset reached them.
     - minor
     - Each waits for its domain's first reset (for the FIFO, each side's
       first clear). The netlist is unchanged.
     - Fixed in the assertions
     - ``tests/random_start.py`` (``make random-start``), all twelve runs
       at three seeds, 36 of 36 passing, 24 of 36 failing before
   * - V-7
     - The bench's four-cycle resets held the port low at three edges, below
       the minimum in the specification.
     - minor
     - Short resets hold the port low at exactly four edges, and the pulse
       tasks check the count.
     - Fixed in the bench
     - ``test=core_reset`` and ``test=fabric_reset``

Reading of release 1.0
----------------------

These findings come from reading release 1.0 (README at commit abc4cca, run
of record built from commit 149a85e) as a chip integrator would. Each names
the test or run that is to cover it in release 1.1; the status column says
how far that work has gone.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - RV-1
     - Responses that continue one another at an unaligned offset run below
       full rate: each gets bursts of its own, so an 8-beat response at
       offset 12 needs 9 AXI beats (947 beats per kcycle, sign-off bench,
       ``contiguous_8_beat``). The mirror side follows through the shared
       input ready.
     - serious
     - Carry the partial last window of a response into the next response
       of the same command, so that only a break in the data, another
       command or the hold limit costs a beat (RTL of commit a00907d).
     - Closed. Sign-off bench on commit 8b8dabb: contiguous 2 to 14 beats
       at 999 to 1001, ``aligned_2_beat`` at 1000, unrelated responses at
       their derived bound.
     - Locked goals of 990 on ``bench_aligned_2_beat``,
       ``bench_contiguous_2_beat`` and ``bench_contiguous_8_beat``; bench
       run ``test=short_unaligned``: figures ``contiguous_2_beat`` to
       ``contiguous_14_beat`` checked at 990, and the ``RV-1`` cases of the
       carried window (read and command ends, other responses and drops
       between, idle gaps of 16 and 17 cycles, a queue-pair flush and a
       fabric reset during a hold, 4 KB boundaries, a continuing first beat
       held off by AW back-pressure past the hold limit, a response within
       the held window); ten faults in ``tests/faults/carry_*.patch``, each
       caught by the bench in the sign-off faults check. A core reset during
       a hold has no directed case.
   * - RV-2
     - The scan clock's skew was never measured. In shift it reaches the
       core tree through the OR3 (up to 339.6 ps) and the ring tree through
       its test mux (from about 186 ps), about 150 ps apart against 80 ps.
     - serious
     - Balance the scan branches into the fabric and ring trees at the clock
       tree stage, to the core tree's measured arrival.
     - Closed. Release 1.0 routed has 155.1 ps at SS and 124.1 ps at FF. The
       release 1.1 run of record has 56.2 ps at SS and 51.9 ps at FF over
       16,806 clock pins, insertion 345.3 and 247.4 ps.
     - Clock report in ``scan_shift`` at SS and FF in the own checks
       (*Scan clock balance*)
   * - RV-3
     - The Liberty views keep only the latest arcs: output hold reads up to
       304 ps optimistic at SS, and with the SDC's derates input setup and
       hold read up to 41 ps optimistic. The hand-off check judges none of
       these rows.
     - serious
     - Early arcs for each mode and corner, the derates carried or stated,
       and a check of every row with a pass band written before the
       comparison.
     - Closed. On the release 1.1 database of record every row of every mode
       and corner lies within 0.2 ps of flat timing with derates.
     - ``make handoff-check``, with a run that fails on a late-only view
   * - RV-4
     - The abstract's M7 obstruction covers the supply pins, and the GDS was
       never compared with the abstract.
     - minor
     - Pin shapes clear of obstructions; a KLayout comparison of the GDS's
       boundary, pin shapes and labels with the LEF.
     - Closed. On the release 1.1 database of record no pin shape lies under
       an obstruction and the GDS matches the LEF.
     - ``make handoff-check``, with a run that fails on each bad input
   * - RV-5
     - The rate switch is simulated only without delays and on a drained
       block; the final netlist's latency in ``test=rate_switch`` is one
       cycle shorter than the RTL's, cause not traced; mutant 19 survives in
       the sign-off bench.
     - minor
     - A delay-annotated switch with commands outstanding, the latency
       difference traced, and a bench test that catches mutant 19.
     - Closed. The latency difference was a zero-delay race in the bench.
       The switch with SDF delays passes at SS and FF on the release 1.1
       database of record.
     - Bench run ``test=rate_switch`` (switches with work outstanding, and
       test mode left part way through a switch, which catches mutant 19);
       ``make rate-switch-sdf`` at SS and FF; *Rate switch with work
       outstanding and with delays*

Reading of release 1.1
----------------------

These findings come from reading release 1.1 (README at commit 8d16883) as
the block's owner would before a tape-out, for a base that can take a late
fix in metal layers alone. No finding changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - RW-1
     - The base has no spare cells, so a late fix needs a new placement.
     - serious
     - Spare cell groups on a grid, fixed before global placement, inputs
       tied and outputs open, kept by every later stage; the layers that a
       metal-only change may alter named in the specification.
     - Closed. The release 1.2 run of record is signed off with 88 groups,
       every type within 33.14 um against 60 um, and the spare check
       passing on its routed database.
     - ``scripts/check_spares.py`` in ``make own-checks`` (fails on a
       removed spare, a loaded output and a gap past the spare distance,
       ``tests/cases/spare_faults.py``); *Spare cells*
   * - RW-2
     - The chains split by clock domain, so the longest holds 1,300 flops
       against 1,050 for an even split: 24% more shift cycles per pattern.
     - minor
     - Chains balanced across domains, with the hold at each step between
       trees met at FF in ``scan_shift``.
     - Closed. The release 1.2 run of record is signed off with the longest
       chain at 1,051 flops against 1,102.6 and ``scan_shift`` hold met at
       SS (+8.4 ps) and FF (+9.9 ps).
     - ``tests/scan_shift.py`` (chain lengths, domain steps and the 5%
       rule), ``scan_shift`` timing at SS and FF; *Balanced scan chains*
   * - RW-3
     - The ECO's detailed route stops with DRT-1231 on SI and SE pins of
       scan flops and routes only after a retry (three attempts in the first
       round of the release 1.1 run of record).
     - minor
     - Find why the pins lose access and prevent it before the router runs.
     - Closed. The stops came from route wires stored cut on M2 pins, and
       the ECO reroutes those nets first. Both rounds of the release 1.2 run
       of record routed at the first attempt.
     - The ECO's attempt count per round (``FLW-0955``); *ECO detailed
       route and pin access*
   * - RW-4
     - ``core_rst_n`` has 263 ps of internal delay at SS, mostly two hold
       buffers, with no traced cause.
     - minor
     - Trace the hold requirement that placed them.
     - Closed. The cells meet a hold requirement in test: the reset
       synchroniser's leaf is 47 to 50 ps later at FF than the reference
       register of the input budget. The requirement stands.
     - Path reports before and after; *Core reset input*

Reading of release 1.2
----------------------

These faults were found on release 1.2 (commit d447b15, RTL of a00907d) by
working cases against the interface and the specification, in both rate
modes unless stated. Items RX-1 to RX-6 are design faults, and RX-7 is a
target whose check was weaker than the target. Each test named below fails on
the RTL of release 1.2 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - RX-1
     - A command taken for a tag whose CQE waits on ``cpl_`` has its read
       answered before its install. Its write result and ACK set flags that
       still belong to the command before it, and it never completes.
     - serious
     - Reads carry the generation of their tag. ``rdd_ready`` is low until a
       taken command is installed, so its reads take its own generation.
     - Mended in RTL; in the release 1.3 rebuild.
     - ``test=review_b``, read of a command taken for a busy tag; *Tag
       generations*
   * - RX-2
     - After CMD_ABORT acts ahead of a command's final response, that
       response's ACK and write result complete the tag's next command early
       (17 to 21 aborts of each sweep of 40).
     - serious
     - Events carry the generation of their command and count only for the
       command that holds the tag with that generation. The interface states
       what becomes of a response accepted after the abort. Since RZ-1 the
       next command waits for the aborted command's earlier events.
     - Mended in RTL; in the release 1.3 rebuild.
     - ``test=review_b``, CMD_ABORT racing the final response, tag reused;
       *Tag generations*
   * - RX-3
     - The CQE picker takes the lowest pending tag of the chosen group, so a
       ready high tag waited 30,290 core cycles while 7,774 other CQEs left.
     - serious
     - A round-robin pointer in each group of 16 tags; at most 274 CQEs of
       other tags pass a ready one.
     - Mended in RTL; in the release 1.3 rebuild.
     - ``test=backpressure``, starved_tag, and every tag ready at once;
       *CQE queue*
   * - RX-4
     - With ``mir_tready`` low, ``rsp_tready`` falls after about 20 short
       responses, because the staging descriptors wait in a 16-entry FIFO,
       against the 512 beats and 256 one-beat responses the buffer is sized
       for.
     - minor
     - The descriptors behind the head wait in 16 columns of 16 stages
       that fall one stage per cycle, with a data multiplexer on the bottom
       stage only (257 descriptors, about 16,100 more cells in the unit).
     - Mended in RTL (RY-3); in the release 1.5 rebuild.
     - ``test=backpressure``, staging buffer absorbs a mirror stall (figures
       ``bench_staging_absorbed_*``); *Staging buffer*
   * - RX-5
     - In 100G a command taken at the first ``clk_core_b`` edge after a
       four-cycle fabric reset is installed before the fabric-reset marking
       and completes with an error status (37 of 48 phases).
     - minor
     - Installs of the last four core cycles are left out of the marking.
       The bench took a command's transfer time one edge early and never
       judged the first edge after the release; it now takes the edge of
       the transfer.
     - Mended in RTL; in the release 1.3 rebuild.
     - ``test=mode_100g``, fabric reset window, with and without traffic;
       *Resets*
   * - RX-6
     - A ring response completed at the second edge with ``ring_rst_n`` low
       leaves the node from the third edge, after the reset has acted.
     - minor
     - The response term of ``ring_out_valid`` and of the flit mux is held
       low while the synchronised ring reset is asserted; forwarding is
       unchanged.
     - Mended in RTL; in the release 1.3 rebuild.
     - ``test=ring_reset``, ring reset across a write acknowledge
   * - RX-7
     - Full rate at ``FABRIC_FIFO_DEPTH`` 5 was shown only without delays.
       With the synchroniser's own clock-to-Q and setup on each pointer
       crossing, depth 5 falls to 978 beats per kcycle at 110 ps.
     - minor
     - Built at depth 6, each pointer crossing bounded at 250 ps, and the
       depth simulation run with 330 ps on every crossing.
     - Mended; depth 5 is a listed miss.
     - ``tests/depth_sim.py`` in ``make own-checks``; *Fabric FIFO depth*

Reading of release 1.3
----------------------

These faults were found on release 1.3 (commit 64f6b01, RTL of db44eda) in
both rate modes unless stated. RY-1 and RY-2 are design faults, RY-3 is RX-4
carried over, and RY-4 is a target whose figure moved with the RTL. Each test
named below fails on the RTL of db44eda and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - RY-1
     - A late write result or retire of an aborted command completes a later
       command on its tag: the one-bit generation comes back after two
       releases, and a read descriptor waiting in the input register while
       its command is aborted and the tag reused took the new generation.
     - serious
     - Two generation bits per tag, taken when the read descriptor transfers
       on ``rdd_``, with the abort quarantine of RZ-1.
     - Mended in RTL; in the release 1.5 rebuild.
     - ``test=review_b``, aborted response outlives two reuses of its tag
       (variants 1 and 2), and descriptor of an aborted command waits while
       its tag is reused; *Tag generations*
   * - RY-2
     - With one read a command, two-beat responses ran at 720 beats per
       kcycle in 200G and 795 in 100G, because an install waited for a
       cycle without a CQE read on the command table's one port.
     - minor
     - The CQE picker makes no pick for the cycle after a ``cmd_``
       transfer, which the install then takes, and none while a register
       read of the command table waits, which is served within two cycles.
     - Mended in RTL; in the release 1.5 rebuild.
     - ``test=short_unaligned``, two-beat commands at one command per two
       cycles; ``test=mode_100g``, the same in 100G, aligned and unaligned,
       with a CMD_DATA read in each phase; *CQE queue*
   * - RY-3
     - RX-4: ``rsp_tready`` fell after about 20 short responses with the
       mirror stalled.
     - minor
     - RX-4's fix: the descriptors behind the head wait in 16 columns of 16
       stages.
     - Mended in RTL; in the release 1.5 rebuild.
     - ``test=backpressure``, staging buffer absorbs a mirror stall (one-beat,
       two-beat, 16-beat and 4 KB responses), and descriptors and data
       matched through a long stall with mixed lengths; *Staging buffer*
   * - RY-4
     - The release 1.3 RTL filled 50.4% of a core sized for release 1.2, not
       the 48% that the outline is derived at.
     - minor
     - The outline is set at 48% of the synthesis of the RTL that it lays
       out (RZ-2).
     - Closed by RZ-2.
     - Sign-off goals (``die_area_um2``, ``die_aspect``),
       ``scripts/check_floorplan.py``; *Floorplan*

Reading of release 1.4
----------------------

These faults were found on commit 9719c00 (RTL of f5e08ba) in 200G at
``FABRIC_FIFO_DEPTH`` 5, 6 and 7. The cause does not depend on the mode. RZ-1
is a design fault, and RZ-2 is the die-area goal, derived again from the
release 1.4 synthesis. Each test named below fails on the RTL of f5e08ba and
passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 25 8 25 13 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - RZ-1
     - A late event of an aborted command completes a later command on its
       tag. With the write result and the ACK of an aborted command held,
       four releases of the tag (the abort, a normal completion and two more
       aborts) bring the two-bit generation back, and the fifth command
       posts its CQE before its own write result or without an ACK of its
       own packet. A read whose descriptor transfers after its command's CQE
       takes the next command's generation, and that command completes on
       the read's events before its own response is sent.
     - serious
     - A tag ended by CMD_ABORT is quarantined: a command for it waits in
       the input register until the block has been empty for a cycle, so
       every event of a response transferred before the abort has arrived.
       A read whose tag is free at its transfer takes the generation of the
       command released last, and ``rdd_ready`` stays low until a taken
       command is installed.
     - Mended in RTL (commit bee4d61); in the release 1.5 rebuild.
     - ``test=review_b``, aborted response outlives four releases of its
       tag (variants 1 and 2), read of an aborted command sent after its
       CQE, and command for an aborted tag held until the block is empty;
       *Tag generations*
   * - RZ-2
     - The die-area goal of 44,300 to 45,800 um2 followed the release 1.3
       synthesis, and the release 1.4 outline at 48% stood above it.
     - minor
     - The goal is now 53,350 to 55,150 um2, from the release 1.4
       synthesis. The release 1.5 outline, at 48% of its own synthesis
       (25,002 um2), is 295.488 um by 184.68 um (54,571 um2).
     - Inside the goal; the ``signoff/pending`` row is removed.
     - Sign-off goals (``die_area_um2``, ``die_aspect``),
       ``scripts/check_floorplan.py``; *Floorplan*
