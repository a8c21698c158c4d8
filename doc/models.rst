.. ============================================================================
.. models.rst : Chiredzi-TOU protocol and pipeline models
.. ============================================================================

=========================================
Chiredzi-TOU protocol and pipeline models
=========================================

1. Models
=========

The coherence protocol and the bank pipeline of the Chiredzi-TOU design
specification (sections 3 and 4) are checked in Murphi before the bank RTL is
written. Both models are built by rumur and run by ``make model``, outside CI.
Each model has a constant ``FAULT`` that takes one rule of the design out.
Those runs show that the checks find the case that the rule prevents.

1.1 Protocol model
------------------

``model/protocol.m`` works at the level of messages between one bank, the row
buffer and the L2 home node. Its contents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents in the model
   * - Lines
     - 2, interchangeable (a scalarset)
   * - Tile slots
     - 2, each holding a load or a store tile of 2 rows. Two rows on one line
       make a stride-0 tile, which uses one request for every row.
   * - Generations
     - 2 values per slot, with the scrub and its gate on tile acceptance
   * - Table entry
     - one per line, with state I or SC and the dependent slot, row and
       generation
   * - Request table
     - one entry per line, in RD, UP, UD, WB or WB after a snoop
   * - L2 home
     - per line a directory of the unit's state (I, SC or UD), the memory and
       one transaction at a time. Core stores arrive as SnpUnique and core
       reads as SnpShared.
   * - Channels
     - requests and snoops, each with one message per line in flight
   * - Data
     - every copy of a line (memory, row buffer, array, messages) is either
       the latest value or stale

Rows are dispatched to slots in turn. The array sends store data in any
order, and the top issues rows in tile order. A bank parks a row whose line
is held by a live row of an older tile or by an older parked row. Snoops
squash live load rows, which are fetched again. Load rows are delivered in
row order and tile after tile, and a squashed row that had been delivered is
delivered again.

The checks are listed below. Every receiving step has a case for each state
that may meet the message, and any other combination is an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Ownership
     - Every SC entry is shared in the home's directory, and every request in
       UD or WB is the owner there. The core writes a line only when the
       directory holds the unit at I.
   * - Data
     - At final every array row is the latest value. SnpRespData, dirty
       CopyBackWrData and CompData carry the latest value, and the memory is
       the latest value when no tile is active.
   * - Order
     - A row takes its line only after every row of an older tile on that
       line has finished (a store row written back or handed to a snoop, a
       load row only when its tile completes), and never after a younger
       tile took it.
   * - Deadlock
     - From every state a state with no active tile can be reached, and no
       state is left without a successor.

1.2 Pipeline model
------------------

``model/pipeline.m`` runs one bank cycle by cycle. An operation is granted
into the issue register in one cycle and reads the ways in the next, which is
its stage 1. The contents of the model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents in the model
   * - Table
     - one set of 2 ways (1 in shape 1) shared by every line, and an
       overflow store of 2 entries, of which the parking places less one are
       kept for the oldest tile
   * - Issue register
     - the arbitration winner, which is a snoop, a replay, a woken row or a
       new row in that order of priority
   * - Stages
     - stage 1 read of the ways and lookup of the parked tails, stage 2,
       stage 3 decision with the compare against stage 4, two last-write
       registers and the bypass of parked rows, and stage 4 write of the entry
       and the parking place. The overflow store and the request table are
       read by stage 3 directly.
   * - Request table
     - one entry per line. The allocating row writes its entry in stage 4 and
       the way stays hidden from lookups until the completion.
   * - Parking space
     - 2 or 3 places, each holding a row, its wait and a tail flag. A new row
       that parks takes the lowest free place, written in stage 4, and
       becomes the tail of its line. A woken row keeps its place until its
       own stage 4.
   * - Queues
     - snoop queue and row queue of 1 entry, one replay flag per row, and one
       completion register
   * - Tiles
     - slots taken in turn, each active tile with a rank by age. Only the
       tile of rank 0 may complete, so tiles complete in order.
   * - L2
     - a completion in any cycle after the request, and snoops sent only for
       lines that the L2 may believe shared and never between a completion
       and its CompAck

A row that cannot take its line parks for one of four reasons, and it wakes
when that reason has gone. The waits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Wait
     - The row parks when
     - The row wakes when
   * - Slot
     - a live row of an older tile holds the line
     - that tile completes
   * - Entry
     - a request for the line is in flight
     - the request completes
   * - Space
     - no way is free and no overflow entry is open to the row, or its line
       is in an overflow entry that is not open to it
     - the table shows a free place for it
   * - Behind
     - a new row finds a parked tail of its line
     - the place that it follows is given up

Of the rows that may wake, the lowest place goes first. A new row parks
behind the tail of its line whatever else it finds. Its stage-1 lookup cannot
see a row of the line one to three cycles ahead, because that row parks only
in stage 4. Stage 3 therefore takes the place of such a row from stage 4
(distance 1) or from two records of the last parks (distances 2 and 3), and
the newest wins. A place given up since the lookup is no longer a tail. The
bank picks up distances 2 and 3 a cycle earlier, in stage 2, from stage 4
and last-write register 1 (specification, section 3.4), which is the same
information. A new row is granted only while the parking space has a place
for it and for every new row in stages 1 to 3 and in stage 4.

The model runs in two shapes, set by the constant ``SHAPE``. Shape 0 gives a
set that both tiles can overflow and a second way for the write that hides
the first. Shape 1 has the fewest tiles that can leave a row of a younger
tile in a lower place than an older row of the same line, and a single way,
so that its two lines fill the set and rows park for space. A run
issues at most 6 rows, and one row is kept for every tile still to come. The
shapes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 12 14 12 14

   * - Shape
     - Run
     - Lines and ways
     - Slots
     - Tiles per run
     - Rows per tile
     - Parking places
     - Snoops per run
   * - 0
     - pipeline
     - 3 and 2
     - 2
     - 2
     - up to 3
     - 2
     - 2
   * - 1
     - pipeline_park
     - 2 and 1
     - 4
     - 5
     - up to 2
     - 3
     - none

A cover that a shape cannot reach is counted as hit in that shape. The checks
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Lost line
     - A snoop decided in stage 3 hits and squashes every row that holds its
       line.
   * - Live entry
     - A stage-4 write never replaces a live entry of another line or
       another dependent.
   * - One entry per line
     - No two live entries and no two SC entries hold one line.
   * - Tile order
     - A row waits only for a request or a live row of an older tile.
   * - One tail per line
     - No two parked rows of one line are both its tail. Fault 5 breaks this
       first, so it is not checked in that run, which goes on to the hang.
   * - Deadlock
     - From every state a state can be reached in which no tile is active or
       the oldest tile is closed and every row of it holds its line.

2. Decisions
============

The models required the following decisions, and the specification must
state them. The counterexamples of section 4 are named in brackets.

1. The top issues a row only after every row of each older tile has been
   issued. A store row whose array data is late therefore holds back the
   rows of younger tiles, so rows reach each bank in tile order (C6).
2. A row waits while its line is held by a live row of an older tile, in a
   table entry or in the request table, or while an older row of the same
   line is parked (C2). A woken row keeps its parking place until its stage-3
   decision, so that a younger row of the line already in the pipeline parks
   behind it. This case needs three tiles and is not reached by the
   pipeline model.
3. A squashed entry keeps its line and dependent in state I until the row is
   fetched again (C4).
4. A store row goes to its bank only after both of its beats are in the row
   buffer (C1).
5. The squash of a snoop reaches the row buffer no later than the snoop's
   answer leaves the unit. Final is given only when every row holds current
   data and no replay is pending (C3). A squash that arrives after final then
   belongs to a store ordered after the tile.
6. A slot's generation may cross from one half of its range into the other
   (2047 to 2048, and 4095 to 0) only after a full scrub pass that began
   after that slot's previous crossing. The gate in section 3.5 of the
   specification, one pass since the last wrap of any slot, lets a dependent
   that dies after that pass become live again (C5). Tiles can complete out
   of order, so slots taken in turn do not close the gap.
7. The unit has at most one request per line in one bank, and a second
   request for a line never arises (checked).
8. The home ignores the data of a CopyBackWrData with state I. SnpCleanInvalid
   is handled exactly as SnpUnique.
9. A stride-0 store tile completes only when the data of all 32 rows has
   arrived and row 31 has been written back or handed to a snoop, so no late
   beat arrives for a slot that has been given to a new tile.
10. The bypasses of section 4.3 of the specification are needed as stated,
    with the issue register ahead of stage 1. Without the second last-write
    register a snoop whose read of the set is three cycles old misses the
    entry of a row that holds its line, and the row is not squashed (C7).
    That case needs a completion one cycle after its request, and the second
    register can only be dropped if the specification promises a longer L2
    round trip. Without both the stage-4 compare and the hiding of reserved
    ways, two rows one cycle apart take the same way (C8). The model passes
    with either one of them removed, because each covers the distance-1 cases
    of the other. The bypass of parked rows in section 3.4 of the
    specification is needed as well. Without it a new row does not park
    behind a row of its line that parks one to three cycles ahead of it. If
    the holder of the line completes in between, the younger row takes the
    line first and the older row then waits for a younger tile (C10).
11. A row of a younger tile that finds no free way takes an overflow entry
    only under the rule of section 3.1 of the specification, and otherwise
    parks and tries again. It never blocks the oldest tile, which may take
    any overflow entry. A replay of a younger tile takes no new entry. In the
    model the reserve is the parking places less one, so in shape 0 a
    younger tile takes entry 0 while entry 1 is free, and in shape 1 only
    while no row of another tile is parked.

3. Results
==========

The models were run with ``make model`` (which runs ``make -C model all``),
with the generated C compiled by ``cc -std=c11 -O2 -mcx16``. The runs without
a fault were made on 3 threads (``THREADS=3``). The fault runs use one thread, so that each ends in
the same error every time, and ``make`` checks that error. Pipeline fault 6
was run by hand in both shapes with ``FAULT`` set in a copy of the model, on
one thread. Faults 2 and 3 were last run before the overflow store had 2
entries and shape 1 a single way, and have not been run since. Each run is
stopped after 300 s, and the whole of ``make model`` took 6 min 8 s. The
results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 14 26

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - protocol
     - 1,355,260
     - 7,443,372
     - 53
     - no error, 14 covers hit
   * - pipeline (shape 0)
     - 3,017,624
     - 8,986,973
     - 162
     - no error, 12 covers hit and 5 left to shape 1
   * - pipeline_park (shape 1)
     - 2,800,141
     - 7,176,996
     - 67
     - no error, 12 covers hit and 5 left to shape 0
   * - protocol, faults 1 to 6
     - 221 to 415,312
     - 285 to 1,996,214
     - 0 to 8
     - each ends in its error (C1 to C6)
   * - pipeline, faults 1 and 4
     - 134,750 and 340
     - 260,964 and 421
     - 4 and 0
     - each ends in its error (C7, C8)
   * - pipeline_park, fault 5
     - 92,874
     - 181,140
     - 1
     - ends in its error (C10)
   * - pipeline, fault 6
     - 3,017,624
     - 8,986,973
     - 296
     - no error
   * - pipeline_park, fault 6
     - 2,813,875
     - 7,334,469
     - 94
     - no error but the cover of a full set, which is not hit

The covers confirm that the runs reach the cases that matter: squash of a
delivered row, final on a redelivered row, snoops meeting RD, UP, UD and WB,
parked rows waking, rows parking behind a parked row and behind a row one,
two and three cycles ahead, stride-0 stores, generation crossings, the
overflow store taken by the oldest and by a younger tile, a full set, and
each of the three bypass sources. Every
pipeline cover is reached in one shape or the other. Times were taken on a
shared machine and vary by about a third between runs.

4. Counterexamples and bench cases
==================================

Each counterexample becomes a directed case in the named run of the top-level
testbench. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 20 44 30

   * - No.
     - Found by
     - Case
     - Bench case
   * - C1
     - protocol, fault 1
     - A store row upgrades before its data is in. A core read's SnpShared
       finds the line in UD and the SnpRespData carries no data.
     - snoop_data: the array holds back a store row's beats while the L2
       snoops its line. No upgrade may leave before both beats, and the
       SnpRespData must carry the array's row.
   * - C2
     - protocol, fault 2
     - A's row holds line X and B's row of X parks. A completes and a new
       tile C in A's slot reaches X before B wakes.
     - ordering: three load tiles on one line. B's ReadShared must precede
       C's.
   * - C3
     - protocol, fault 3
     - Row 0 of a stride-0 load is delivered, a core store squashes it, and
       the last row is then delivered with final.
     - reuse: a core store to a load tile's line between the delivery of row
       0 and row 31. Final must come only on the redelivered row 0, which
       carries the squash flag.
   * - C4
     - protocol, fault 4 (review case R6)
     - Two load tiles on one line. A core store squashes the older tile's
       row while the younger's row is parked, and the younger takes the line.
     - reuse: operand reuse between two tiles with a core store in between.
       The older tile's refetch must precede the younger's request.
   * - C5
     - protocol, fault 5
     - A store tile's dependent dies after a scrub pass. Its slot wraps
       once, and the next generation value revives the dependent, which then
       looks like a live row of a younger tile.
     - none: a wrap needs about 2.1 million cycles (specification,
       section 10.3). The gate must be checked in the bank RTL by another
       means.
   * - C6
     - protocol, fault 6
     - An older store tile waits for array data while a younger store tile
       on the same line has its data, and the younger's row is issued first.
     - ordering: two store tiles on one line, the array sending the
       younger's rows first. The older's CopyBackWrData must reach the L2
       first, and the line must end with the younger's data.
   * - C7
     - pipeline, fault 1
     - A row takes over the shared copy of line 0 in way 0, and a row of
       line 1 writes way 1 one cycle later. The completion for line 0
       arrives one cycle after its request. A snoop on line 0 read the set in
       the same cycle as the write of way 0, and at its decision the single
       last-write register holds only the write of way 1. The snoop finds
       line 0 with no live dependent and does not squash the row that holds
       it, so the run ends in "snoop misses a tracked line".
     - same_set: rows one cycle apart on one set with the L2 answering as
       fast as the testbench allows, and snoops on the set at gaps of 1 to 3
       cycles.
   * - C8
     - pipeline, fault 4 (review case R3)
     - Rows of two lines on one set, one cycle apart, take the same way.
     - same_set: two allocations on one set at a gap of 1 cycle.
   * - C9
     - a draft of the pipeline model
     - With the entry written at the completion, a row took over a shared
       copy of its line in a way that another row had just chosen as its
       victim, and both completions wrote that way. The allocation-time
       write of section 3.1 of the specification has no such case.
     - same_set: a row on a line held SC with a dead dependent, one cycle
       behind a row of another line whose victim is that way.
   * - C10
     - pipeline_park, fault 5
     - Tile A's request for line 0 is in flight, and a row of tile B on
       line 0 parks to wait for it. A row of tile C on line 0 follows three
       cycles behind and looks up the parking space before B's row has
       parked. A's request completes, B's row wakes, and tile A completes
       before C's row is decided. C's row finds the line free and takes it,
       and B's row then meets C's request, so the run ends in "row waits for
       a younger tile".
     - ordering: a tile holds a line while the L2 holds back its row 31, and
       two stride-0 rows of the line reach the bank three cycles apart. Row
       31 is released at ten offsets from the descriptors, -7 to +2 cycles
       (negative when it is released first), and the second row must park
       behind the first. The frozen RTL hangs at offsets -4 to -1 (seeds 1,
       2, 3 and 5), and the present RTL passes.

5. What the models leave out
============================

The protocol model leaves out the row queue (a row is parked or taken in the
step that issues it), the flight time of completions and of the unit's
responses (the home keeps the line busy for all of it), credits, ECC, beats,
link reset, the ways and the overflow store (every line has its entry), and
tiles of more than two rows. A CleanUnique that waits in the bank and leaves
as a MakeUnique (specification, section 3.3) is not modelled, because the
model sends every request at once. Data values are reduced to latest or
stale. The scrub pass is one step, so a pass that began before a boundary is
not told apart from one that began after it.

The pipeline model leaves out store rows and their final I writes, data,
beats, ECC (stage 2 only delays), scrub steps and the stage-1 path for snoops
on UD and WB. A completed tile releases its dependents at once instead of by
generation. Rows of a tile are issued in ascending line order, and replays
are taken lowest slot first. The queues hold one entry each and a replay is a
flag on its row, so the room rule of the replay queue is not modelled.
Snoops always win the arbitration, without the turn that a waiting row takes
after three snoops (specification, section 4.1). The request table has an
entry for every line and never fills. The parking space has 2 or 3 places
instead of 4.

The overflow store has 2 entries instead of 32. At that size the oldest tile
never needs an overflow entry after a row of a younger tile has taken one:
in shape 0 the two tiles hold at most three lines, and in shape 1 there are
two lines. The reserve of section 3.1 of the specification therefore never
decides an outcome in the model, and its sizing rests on the argument given
there. Fault 6, which gives a younger tile every free entry, ends in no
error. Reaching the case needs a third tile in flight and a fourth line, and
four lines in shape 0 alone ran past the time limit.

Three further cut-downs keep the runs under the time limit. The deadlock
check asks only that the oldest tile can always reach its completion, which
is enough because tiles complete in order. A bounded run ends in states
without a successor, so rumur's own check for them is turned off for this
model. A row parked for space wakes once the table shows a place for it,
whereas the bank wakes it on every event that may free one, which is sooner
and can make the row park again. The wake condition is used in the cycle in
which it becomes true. The bank registers it to keep it off the arbitration
path, so a row there wakes one cycle later.

Before the issue register and the parking space were added, four lines in
two sets ran past the time limit (over 14 million states after 557 s), and
so did three tiles (over 14.7 million states after 304 s). Both shapes
therefore keep one set, and only shape 1, with two lines and no snoops, has
more than two tiles.
