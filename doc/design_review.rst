Neligh-LRM design review
========================

The plan of Neligh-LRM was reviewed against the specification before design
work began. Each fault below was shown with a concrete case worked through the
plan, and the plan or the Neligh-LRM interface was then fixed. The table gives
the failing case, its severity, the fix and the test or run that covers it
now. A bench run is named as ``+test=NAME`` (see the Runs section of the
testbench's notes), and every bench run is part of CI and of the bench and
gate simulation checks of sign-off. Layout runs are named by the title of
their run record. The table records coverage, not results.


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The insert-flagged fingerprint competed in its bank as an ordinary
       probe. On random data another of the 15 lanes selects the same slice
       and bank 21% of the time, and the lowest-lane rule made lane 15, the
       insert lane, lose. In a run of one byte value all lanes select one
       bank. No window of the run was then indexed, and a repeat of 320 to 574
       bytes that holds only that window was missed for good.
     - serious
     - The crossbar grants the insert-flagged request first in its bank and
       counts the probe that it displaces.
     - ``+test=conflicts``
   * - 2
     - A hit on the distance of the running match was dropped. A 4 KB block
       repeated 8 KB later, with bytes 1100 to 1107 changed and new data from
       byte 1450, stopped the engine at 1100, and the hit of the window that
       ends at 1279 was already gone. Bytes 1108 to 1449 were never reported.
     - serious
     - Hits on the running distance are folded into the match. The engine
       keeps the last folded hit and restarts from it if the match ends before
       that window. Case 14 replaced this rule.
     - ``+test=repeats``, ``+test=restart``
   * - 3
     - A hit in the verify cache produced no record until its extension ended,
       about 270 cycles for a 4 KB repeat. The latency limit of 12 cycles held
       only for hits outside the cache.
     - serious
     - Each accepted hit leaves as a candidate record within 12 cycles, marked
       as verifying when the engine takes it. The match record follows.
     - ``+test=workload``, ``+test=repeats``, and the latency goal of
       sign-off over the worst ``candidate_latency_max`` of all bench runs
   * - 4
     - A bank request register that was clock-gated on a new request kept its
       last request, valid bit included, for 3.5 cycles on average. Hits were
       then repeated with wrong positions, and inserts were written again and
       evicted the other entry of the bucket.
     - serious
     - Valid bits are not gated. Only the payload flops are gated on a new
       request.
     - ``+test=gaps``
   * - 5
     - A match ended only at a mismatch. A host that sends a repeated chunk
       and then stops waits indefinitely for the record. Ending at the newest
       byte instead would cut long repeats at L = 8 into pieces of about 500
       bytes, and a run of zeros would overflow a byte count after 4 GiB.
     - serious
     - A match also ends at a maximum length, where the next record continues
       it, and after a set number of cycles without a beat (``IDLE_LIMIT``). A
       long repeat can leave as consecutive matches.
     - ``+test=idle``
   * - 6
     - The wait count of the ECO could land on a clock leaf that is enabled
       only when an insert loads. In the ECO revision a run of one byte value
       sends all lanes to one bank, the count never advances, the probe always
       wins and no insert is written for the whole run.
     - serious
     - The base revision keeps an ungated clock leaf among the arbiters, which
       clocks the pending-insert valid bit, and the flops of the ECO join it.
     - Base revision: the ungated leaf ``clkbuf_leaf_112_clk`` in Slice first
       pass to GDS and whole sign-off, the same leaf in the slice signed off
       on commit 76cb5f8. ECO revision: both wait-count flops sit on that
       leaf (``clknet_leaf_112_clk`` in the ECO slice, ECO slice run record),
       and ``+test=arbitration +revision=eco`` writes every insert of a run
       of one byte value (16 of 16).
   * - 7
     - The register handshake raced each reset. A write raised just before
       ``reg_rst_n`` could still land in the core, and a core reset 2 ns after
       the acknowledge gave ``reg_ack`` for a write that the reset then
       cleared, in about one case in four.
     - serious
     - The core half of the handshake is reset only by ``reg_rst_n`` brought
       into ``clk``. A core reset holds a pending access until the index sweep
       ends and then performs it. An access that the core has seen is
       performed once.
     - ``+test=core_reset``, ``+test=reg_reset``
   * - 8
     - A beat was accepted on the edge that starts a core reset, because the
       synchronized reset acts one edge late. A match after the reset could
       then extend backward into cache rows that the new stream had not
       written.
     - serious
     - ``in_ready``, ``rec_valid`` and ``reg_ack`` are forced low by the
       asynchronously asserted reset. Backward extension stops at position 0,
       which case 16 changed to the start of the data after the last core
       reset.
     - ``+test=core_reset``, and the four-state reset check in Top second
       pass to routing and sign-off
   * - 9
     - The insert was to be written at cycle 8. Selecting the word of the
       bank, choosing the victim and merging the entry after a 240 ps SRAM
       read, then carrying the word up to 285 um, came to about 90 ps over the
       cycle even in SLVT.
     - serious
     - The raw bucket is registered at cycle 8, the built bucket at cycle 9,
       and the write follows at cycle 10. The wait of the ECO counts from
       there.
     - Setup at SS in the slice's sign-off runs (Slice first pass to GDS and
       whole sign-off, Top second pass to routing and sign-off), and
       ``+test=conflicts`` for the cycle of the write
   * - 10
     - The crossbar in one stage (lane decode, a 16-way priority, a 16:1 mux
       of 42 bits and 240 um of wire) closed only in SLVT, about 11,000 cells
       of it, against the cap of 28% of cells.
     - serious
     - The grant is registered in the band at cycle 5 and the request in the
       channel at cycle 6. The candidate now leaves at cycle 11.
     - Setup at SS in the slice's sign-off runs, and the SLVT share check
       (no SLVT cell in the slice), both in Top second pass to routing and
       sign-off
   * - 11
     - The band of 38 um held the lanes (about 32,000 XOR2), the crossbar, the
       slice master and all 1,150 pins. It was 72% full before taps and the
       clock tree, while the channels were near 8%.
     - serious
     - A strip about 52 um wide along the pin edge holds the pins, the lanes
       and the front of the crossbar. The channels narrow to about 20 um.
     - Global and detailed routing of the slice in Slice first pass to GDS
       and whole sign-off (no edge over capacity, no router violation), and
       the slice utilization check
   * - 12
     - Each fakeram input needs 50 ps of hold, about 11,000 buffers a slice
       and 12,000 at the top. That alone took a slice from 56% to 57% and the
       block well past 290,000 placed cells.
     - serious
     - The SRAM clock pins are taken early from the tree to cut the hold
       buffers. The outline is sized for 56% at routing, with hold buffers and
       growth counted, and L is chosen against the estimated placed count.
     - Slice first synthesis and the choice of LANES for the count and L,
       hold at FF in both levels' sign-off runs (Top second pass to routing
       and sign-off), and the hold buffers counted in the plan's Sizes and
       margins
   * - 13
     - The die estimate of 660 x 434 um was 1.521:1, and the widths already
       came to 652 um before any margin.
     - serious
     - The die is 663 x 442 um, 1.5:1, with its margins stated. The spine is
       the placement region of the top and not a channel between slices, so
       the limit of 12 um does not apply to it.
     - The floorplan check of the placed top (``make top-check`` in CI), and
       the channel check in Top second pass to routing and sign-off


Later cases
-----------

A later reading of the plan, with the interface in hand, found six more cases.
The interface or the plan now settles each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The engine kept only the last hit that it had folded. When a later fold
       replaced an earlier one and the match then ended between them, a repeat
       of 320 bytes around the earlier hit was left with no record.
     - serious
     - A hit is folded only when the engine has already compared its window.
       Other hits on the running distance leave at once as *ahead* candidates,
       and the engine keeps up to eight of them for a restart.
     - ``+test=restart``
   * - 15
     - The IR-drop analysis of the top put no load on the four slices, whose
       SRAMs alone draw 192 mW.
     - serious
     - The IR analysis of the top loads the supply pins of each slice with the
       signed-off power of that slice, SRAMs included. A run without a slice
       load fails.
     - The static IR check of the top's sign-off run in Top second pass to
       routing and sign-off, which loads each slice's supply pins with the
       slice's signed-off 130.7 mW. No run without the slice load has been
       made to show that it fails.
   * - 16
     - Stream positions wrap after 2\ :sup:`40` bytes, which is 49 s at 22.4
       GB/s, and the plan did not say what positions, distances and the stop
       of backward extension at position 0 mean after the wrap.
     - serious
     - Positions, locations and distances are taken modulo 2\ :sup:`40`.
       Backward extension stops at data from before the last core reset rather
       than at position 0.
     - ``+test=core_reset`` (its last part, the former wrap run)
   * - 17
     - A verifying candidate whose window comparison failed (a fingerprint
       collision) got no match record, and a consumer waiting for the match of
       that id could wait indefinitely.
     - serious
     - The engine issues a match record of length 0 with end reason *window*
       and the id of the candidate.
     - ``+test=collision``
   * - 18
     - A register-port reset could cancel an access that the core had already
       seen, so whether a write took effect depended on the timing of the
       reset.
     - serious
     - The access is copied into core registers when the core sees it and
       completes without an acknowledge. The port takes no new request until
       it has.
     - ``+test=reg_reset``
   * - 19
     - When both entries of a bucket matched, the plan did not say which
       location is reported. The older one can lie outside the verify cache
       and leave a repeat unverified.
     - minor
     - The newer entry, by age, is reported.
     - ``+test=aligned``


1.5 GHz grade
-------------

The plan's 1.5 GHz grade section and the grade's limits were reviewed in the
same way, against the grade's budgets and the figures of the released
layouts. The plan now holds the fix of each case below. The last column gives
what the runs on the released layouts measured and the grade's own runs that
cover each fix (run records "1.5 GHz grade: first build at 666 ps", "1.5 GHz
grade: closing the top" and "1.5 GHz grade: the top's grid under M9").

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's worst path runs from ``rec_ready``, behind its 320 ps
       input delay, to ``head_valid`` of the record FIFO, and signed off at
       +8.2 ps at 714 ps. At 666 ps it has 325 ps inside the block and needs
       364.8 ps, a miss of 39.8 ps, and the plan named no fix for it. Vt swap
       in the slice does not reach it, and the top has only about 1,800 SLVT
       cells left under 28%.
     - serious
     - The plan names the path as a class of its own, to be fixed in its
       structure (a late select of ``rec_ready`` at the FIFO head or a change
       like it, applied to a copy of the RTL), and states the top's SLVT
       room.
     - The failing case is measured in "1.5 GHz grade: timing classes on the
       released layouts" (253 endpoints, worst -39.8 ps). The fix, on the
       grade's copy of the RTL, is proved equal to the released record unit
       by ``make GRADE=1500 grade-rtl-equivalence`` and judged in the grade's
       top sign-off (record "1.5 GHz grade: closing the top").
   * - G2
     - The boundary paths do not close by budget. Through the plan's wire
       estimates the beat into a slice needs 395 + 281 = 676 ps and the hit
       out of it 400 + 270 = 670 ps, against 645 ps. The released flat slack
       of +3.3 ps on the exchange and +29.3 ps from slice to top, less 48 ps,
       gives -44.7 and -18.7 ps, and a new split of the slice's port budgets
       moves no flat slack.
     - serious
     - Each boundary class gets a change of its own, judged in flat timing
       across both levels at 666 ps. The slice's port budgets are derived
       again from the top-side arrivals that flat timing measures.
     - Flat timing at SS and FF at 666 ps on the released layouts, in the
       same record: the exchange -41.2 ps, the beat -37.0 ps and the hit path
       -14.5 ps at SS, hold +7.06 ps at FF, and the slice's input budgets
       derived from those arrivals. ``make grade-budgets`` derived the
       budgets again on the grade's own layouts (the plan's Slice port
       budgets). The flat timing check passed at 666 ps on build e of "1.5
       GHz grade: closing the top" (+4.0 ps), and failed on its final build
       (-12.9 ps on the exchange into ``u_slice_2``), since the slice's views
       leave its on-chip variation out of their check arcs. A last repair of
       the routed top against views with the slice's derates closed it:
       flat setup +0.9 ps, top to slice +10.0 ps, and flat shift hold
       +7.1 ps (record "1.5 GHz grade: flat timing closed by a last repair of
       the routed top"), and the same figures held on a fresh clone under
       the release bars (record "1.5 GHz grade under the release bars, from
       a fresh clone") and in the release run of release 1.1 (record
       "Release 1.1 under the release bars").
   * - G3
     - The slice fills 55.64% of a fixed outline against 56%, which leaves
       about 198 um² of cells, while the released flow grew the slice's cell
       area by about 32% from the floorplan to routing (52.3% to 55.6% in
       the flow's reports of the release run). Giving up the early
       SRAM clocks, or adding hold buffers freely after SLVT swaps, would
       take the slice past 56%.
     - serious
     - Vt swap first, since the R, L and SL cells share footprints. The SRAMs
       keep their early clocks, and hold buffers are counted against the
       198 um².
     - The utilization check on the grade's routed slice (55.86% of 56%)
       and its SLVT share (6.43%), in the grade's own checks.
   * - G4
     - The grade's SRAM powers were rounded down (3.2 and 1.6 mW where the
       1.4 GHz figures scaled by 714/666 give 3.216 and 1.608 mW), which
       understates the drop.
     - minor
     - 3.22, 5.4 and 1.61 mW, rounded up, in the grade's limits.
     - The top's drop run at those powers in the same record, with each
       slice at an estimated power that counts its SRAMs at 3.22 mW: 2.049%
       on ``VDD``, which fails, and 1.981% on ``VSS``. The grade's slice
       dropped 0.860% of its 1% at 3.22 mW, and the grade's top, with its
       grid under M9 strengthened, 1.621% and 1.460% of its 2%.
   * - G5
     - A maximum on die area alone lets a smaller or reshaped outline pass,
       and nothing held the pins that the drop-in needs.
     - serious
     - Every level's limits hold die width and height with both bounds. Each
       grade configuration gets a ``[frozen]`` table against the released
       final layout, which holds the pins, the pin order and the outline, and
       at the top also M9.
     - Sign-off's goals on die width and height, which passed at both levels
       in "Release 1.0 under the release bars" and stand in the grade's
       limits.
       The frozen checks of both grade configurations passed in the grade's
       sign-off runs, with M9 unchanged at the top, and again in the release
       run of release 1.1.
