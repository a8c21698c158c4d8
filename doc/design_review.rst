.. ============================================================================
.. design_review.rst : Chiredzi-TOU architecture review cases
.. ============================================================================

==========================
Chiredzi-TOU design review
==========================

1. Review cases
===============

The architecture was reviewed before any design work, from the requirements
and the architecture alone. Each case below was worked step by step until it
failed, and the architecture was then changed. Cases R1 to R10 come from the
first review and cases S1 to S6 from a second review of the changed
architecture. Cases B1 to B6 come from a review, from the requirements and
the design specification alone, of three later changes: overflow entries for
rows of younger tiles (section 3.1), the row buffer's order of users by tile
age (section 6) and a bank's request credit returned in the cycle in which
the top sends the request on (section 4.1). Any later change to the
architecture is reviewed in the same way and added here.

Each row gives the failing case, its severity, the fix now in the design
specification (doc/plan.rst) and the test or run that covers it. Bench runs
are those of the top-level testbench, and the protocol model and pipeline
model are the Murphi models of the design specification, section 10. A
covering test marked open does not exist yet. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load tile with a row stride of 64 lines (4 KB) put all 32 rows in
       one bank and 8 sets, 16 entries. Rows 0 to 15 held their entries until
       the tile completed, so row 16 found its set full of its own tile and
       the tile never completed. Stride 0 deadlocked on row 1.
     - high
     - Bank and set from a fold of the whole line address. A 32-entry
       overflow store per bank that the oldest tile may always use. One
       shared entry for all rows of a stride-0 tile.
     - bench run strides, pipeline model (shape 0) with a full set
   * - R2
     - Strides of 4 to 32 lines sent every row to one bank, and each store
       row needed four read-modify-write passes (UP, UD, WB, I). A tile then
       took 128 cycles instead of 64.
     - high
     - Transient states in a request table per bank. A row's own pass
       writes the entry with the state its request will reach, completions
       are handled in the request table without a pass, and dependents are
       released by the slot generation instead of 32 writes.
     - bench runs workload and strides (unit and 4-line strides, store tiles
       back to back)
   * - R3
     - A row allocated way 1 of a set, decided in stage 3 and written in
       stage 4. A snoop to the old line in that way, one cycle behind, read
       the stale entry and wrote I over the new one, so the new line was not
       tracked and a later core store was missed. Two allocations one cycle
       apart picked the same victim.
     - high
     - Stage 3 forwards from stage 4 and from last-write registers for
       distances 1 to 3. A victim way stays reserved until written. The
       pipeline model holds these bypasses and no others.
     - pipeline model (faults 2 to 4), bench run same_set
   * - R4
     - A snoop on a UD line was decided in cycle 6, reached the row buffer
       in 8, read the macro in 9 and was registered in 10, so its data beats
       reached ``l2_wdat`` in cycles 11 and 12, past the limit of 10.
     - high
     - UD and WB found in the request table in stage 1, slot and row sent
       straight to the row buffer, both halves read in one cycle ahead of the
       drain. The beats leave in cycles 9 and 10.
     - bench run snoop_data, with dataless and data answers in the snoop
       latency figure
   * - R5
     - After a core reset in mid-traffic the L2 still held snoop credits and
       sent snoops that were dropped unanswered. Request credits were cleared
       on one side only. The macros kept stale RD, UP and WB entries and held
       unknown values after power-up.
     - high
     - ``l2_link_req`` and ``l2_link_ack``. A core reset voids every credit
       and transaction, each bank clears its table in 128 cycles after
       release, and the ports open only after the clear.
     - bench runs core_reset and ring_reset (reset in mid-traffic, access in
       the first cycle after each reset, snoop in the first cycle of the
       link), four-state simulation
   * - R6
     - Tiles A and B load the same lines. B's row 5 waited on A's entry. A
       core store squashed A's row 5 and freed the entry, B's row 5 took it,
       and A's refetch then waited on B while B's other rows waited on A.
     - high
     - A squashed entry stays reserved for its own refetch. Waits point only
       from a younger tile to an older one. Replays have their own queue
       ahead of new rows, and a waiting row is parked beside its queue.
     - protocol model, bench run reuse
   * - R7
     - With the banks filling the west and east edges, the dispatch and
       ring pins had no top logic within reach, and M7 alone could not cross
       a bank.
     - high
     - A 20 um band of top logic along the whole north edge, with the
       dispatch pins on the west edge above ``u_bank0`` and the ring pins on
       the east edge above ``u_bank2``, both in the band.
     - floorplan check in CI (pin sides, port flip-flops within 10 um of
       their pins), placed top run
   * - R8
     - With the 8-entry bank queues as the only snoop storage and any
       address on either channel, at most 8 credits could be granted against
       a credit loop of 5 to 6 cycles, which sustains only 1.3 to 1.6 snoops
       per cycle.
     - medium
     - A 16-entry snoop buffer in the top, counted by the credits and
       feeding the bank queues. The loop and the L2's assumed latency are
       stated in the design specification.
     - bench run snoop_storm
   * - R9
     - Two snoop answers per cycle filled ``l2_rsp0`` and ``l2_rsp1``, and
       the 32 CompAcks of a tile needed another 0.5 flit per cycle, so 2.5
       flits per cycle were due on 2 channels.
     - medium
     - Each response flit carries one snoop answer slot and one CompAck
       slot.
     - bench run snoop_storm, with tiles and snoops at full rate together
   * - R10
     - An alternating bump array at 50 um gave each rail a bump only about
       every 70 um. At about 1.7 W/mm2 the top could exceed its 2% share of
       the drop.
     - medium (estimate)
     - A checkerboard at 36 um pitch, so each rail has a bump about every
       51 um, each modelled as a 16 um pad. The split stays 2% at the top and
       1% in each partition, and the sensor supply keeps its 2%.
     - static IR drop of the sign-off at the top and at each partition, with
       the real bump sources
   * - S1
     - A store row was upgraded as soon as it was issued. The line reached
       UD while the array's beats were still arriving, and a snoop then
       answered SnpRespData from a row without its data.
     - high
     - A store row is requested from the L2 only after both of its beats
       are in the row buffer.
     - protocol model, bench run snoop_data
   * - S2
     - A row of tile 1 was parked behind tile 0 on a line. When tile 0
       completed, a row of tile 2 to the same line reached the pipeline before
       the parked row woke, took the line, and so ran ahead of tile 1.
     - high
     - Every new row is compared with the parked rows of its bank and parks
       behind an older one on the same line. Parked rows of one line wake in
       tile order.
     - protocol model, bench run ordering
   * - S3
     - A redelivery with the squash flag could follow row 31, so the array
       could not tell when a load tile held current data and could use a
       stale row.
     - high
     - ``arr_out_final`` marks the last beat of each load tile, exactly once.
     - bench runs reuse and ordering
   * - S4
     - Two operations three cycles apart on one set, with table writes in
       the two cycles between them. The single last-write register held only
       the newer write, and the later operation used a stale entry.
     - high
     - Two last-write registers besides stage 4, and the newest matching
       source wins.
     - pipeline model (fault 1), bench run same_set
   * - S5
     - An entry keeps the generation of its dead dependent. After 4,096
       reuses of its slot the 12-bit generation returns to that value and the
       entry is live again, so a row waits for a tile that never used the
       line, or a snoop squashes a row that does not depend on it.
     - high
     - A scrub rewrites dead dependents to no dependent in idle cycles, and
       a slot's generation crosses into each half of its range only after a
       full scrub pass of every bank that began after its previous crossing.
       The protocol model found that a rule of one pass since the last wrap
       of any slot was not enough (counterexample C5). A simulation build
       can cut the count with the define ``TOU_GEN_COUNT_BITS`` (RTL change
       after the freeze, design specification section 11.1).
     - protocol model (C5), bench run generations in a 3-bit build, outside
       the sign-off lists because the mutants check reads the RTL without
       the define. A slot goes round its count while snoops keep bank 0
       from scrubbing, the top holds the tile of the slot's second crossing
       until bank 0 has scrubbed, and core stores to the first tile's lines
       then squash nothing. It fails with the scrub's rewrite or the top's
       hold taken out of a copy of the RTL.
   * - S6
     - The reset synchronizer's output falls asynchronously and drove
       synchronous-reset flip-flops and ``l2_link_req`` directly, so a reset
       near a clock edge could leave them metastable.
     - medium
     - Two plain flip-flops after the synchronizer before any use.
       ``l2_link_req`` falls within 4 cycles of ``core_rst_n``.
     - bench run core_reset, four-state simulation, clock-domain crossing
       check of the sign-off
   * - A1
     - The L2 holds back its write-data credits while a store row in UD is
       snooped. The row counts as complete once its SnpRespData is queued,
       so the store tile can complete, and a younger tile's request for the
       line can reach the L2 before that SnpRespData.
     - medium
     - A store tile completes only when the SnpRespData of each of its
       snooped rows has left the unit. The row buffer counts each
       SnpRespData sent against the row done or the CopyBackWrData in state
       I that the bank pairs with it.
     - bench run snoop_data (its last case, also run alone as
       snoop_order)
   * - A2
     - Under withheld credits and a steady stream of invalidating snoops,
       the oldest load tile loses a row about every 60 cycles, and each
       refetch waits behind the responses owed for its line, so the tile
       completes only when the snoops let up. The specification bounds no
       completion under such a stream.
     - low
     - No bound while the stream lasts, which the L2 must end. After the
       answer to the last such snoop, with the array and credits free, the
       oldest load tile completes within the bound that the design
       specification derives from the limit on open CompAck requests and
       the L2's latency (section 5.4, 152 cycles at an L2 latency of 12).
     - bench run squash_storm (extra bench of the top's sign-off), 41 cycles
       after the last answer against 116, and failing with a bound of 20.
       Backpressure with seed 2 passes.
   * - A3
     - Every assertion was disabled by a reset taken from a flip-flop, so
       from an all-ones or random start it fired on the first clock, before
       the reset had reached it (gate simulation of run R1).
     - low
     - Each module holds its assertions off until its reset has been low
       once (commit 25cf582). The synthesized logic is unchanged.
     - gate simulation of the sign-off, and a bench run with a forced double
       write-back valid
   * - A4
     - Rows of two stride-0 load tiles reach a bank three cycles apart, on
       a line that an older tile holds. The later row compares the parked
       rows in stage 1 before the earlier one has parked in stage 4, so both
       park as the tail of the line. A row of a third tile parks behind the
       earlier one in a lower place, wakes with the later one when the
       earlier one's request completes, and goes first. The later row then
       waits for a younger tile, and the unit hangs.
     - high
     - A row of the same line that parks one to three cycles ahead is taken
       from stage 4 or from last-write register 1, and the new row parks
       behind it (design specification, section 3.4). RTL change after the
       freeze. Without the bypass the pipeline model with the parking space
       found a shorter form. The holder of the line completes between the
       first row's park and the decision of a row three cycles behind, and
       that row takes the line ahead of the parked one.
     - bench run ordering, which holds park_order's case and reaches
       distances 1, 2 and 3, and hangs on the frozen RTL or with any one
       distance removed (run M3). The distances rest on the split issuing
       the rows back to back, which the bench cannot see. Pipeline model
       (shape 1, fault 5), and a case of run ordering that releases the
       holder's last row at ten offsets around the two rows. The frozen RTL
       hangs at offsets -4 to -1.
   * - B1
     - A store row's Comp moves its entry from UP to UD, and its CompAck
       and its WriteBackFull were read as reaching the top in the same
       cycle. A CompAck that arrives with a request is not counted for it,
       so with the L2 withholding response credits the WriteBackFull could
       reach the L2 before the CompAck of its own line.
     - high if it held
     - No change. The bank sends the CompAck in the cycle after the Comp
       and the WriteBackFull no earlier than two cycles after the CompAck,
       since the write-back is chosen from entries already in UD. Section
       4.1 states the two-cycle lead.
     - every bench run checks at the pins that a WriteBackFull follows the
       CompAck of its row's upgrade (run backpressure withholds response
       credits)
   * - B2
     - A load stream keeps ``l2_rdat`` at one flit per cycle. Three snoops
       answered with data start transfers 3 cycles apart, and each holds an
       L2 data beat back a cycle, so the L2 data input queue grows to 3
       beats and stays there, because it writes one beat a cycle. A
       transfer starts only while the queue holds at most 2 beats, so a
       fourth snoop that meets no other snoop waits until ``l2_rdat``
       carries a dataless flit, with no bound.
     - medium
     - A transfer starts only while the input queue holds at most one beat,
       or two with beat 1 at its head, so it never holds a beat back and
       the queue never holds more than two beats (design specification,
       section 6). The queue is cut to 3 entries. A snoop's first data beat
       is then at the pins within 10 cycles while the L2 sends the two
       beats of each line in order. With beats of different lines
       interleaved the wait has no bound, which section 6 states.
     - bench run snoop_data_behind_loads (extra bench), which took 77
       cycles at L2 latency 23 before the change and takes 10 after
   * - B3
     - Store tiles older than the oldest load tile have write-backs waiting
       when the last squashing snoop is answered, for example after the L2
       withheld ``l2_wdat`` credits. Their starts go ahead of the load
       tile's drain by age, and a model of the two halves gave the drain's
       64 reads 350 cycles against the 128 of the bound.
     - medium
     - No change to the order, which serves the oldest tile first. Section
       5.4 states that its bound holds only with no such write-back waiting
       in cycle A, and gives the modelled figure.
     - open: storm_behind_stores has store tiles only behind the load tile
   * - B4
     - The two beats of a CompData may arrive in either order (interface
       specification, section 3.2), so L2 data can block the drain before
       its first read as well as between reads.
     - low
     - The row buffer term of section 5.4 is 128 cycles, not 127, and the
       bound is 342 and 726 cycles at L = 14.
     - bench run storm_behind_stores, bound 342
   * - B5
     - A row of a younger tile finds its line in overflow entry 31 with a
       dead dependent. It may not take that entry and parks for space. If
       only a freed entry woke it, no entry of the bank might free and the
       row would never wake.
     - high if it held
     - No change to the RTL, which wakes rows parked for space whenever a
       way, an overflow entry or a request table entry frees, a tile
       completes or the oldest tile changes. Section 3.4 now states this.
       Such a row can still wait until its tile is the oldest.
     - bench run overflow_full
   * - B6
     - Younger tiles hold overflow entries 0 to 30 of a bank, which is
       allowed while no row of another tile is parked. Two rows of the
       oldest tile then lose their entries to double-bit errors. The first
       replay takes entry 31, the second finds no entry, and the younger
       tiles cannot complete first, so the unit hangs.
     - low (two double-bit errors in one bank on the oldest tile's words)
     - No change. Entry 31 covers one lost entry, and section 3.1 says so.
     - open: run ecc injects single and double errors but not two on the
       oldest tile's entries of one bank with the overflow store full
