.. ============================================================================
.. plan.rst : Chiredzi-TOU design specification
.. ============================================================================

=================================
Chiredzi-TOU design specification
=================================

1. Design
=========

Chiredzi-TOU is the tile ordering unit of a matrix coprocessor. One unit sits
beside the shared L2 of each of the chip's 16 CPU clusters. It accepts 96-bit
tile descriptors from core dispatch and splits every tile into 32 rows of one
64-byte line each. Each line is obtained from the L2 with the permission that
the tile needs, staged in a 16 KB row buffer, and then delivered in row order
to the matrix array (tile load) or written back to the L2 (tile store). A
tracking table records every line that the unit holds. Snoops from the L2 are
looked up in it and answered, and a snoop that takes a line away from an
incomplete load tile squashes that row, which is then fetched and delivered
again.

The unit is built in ASAP7 for 850 MHz (period 1.176 ns) at the SS corner
(0.63 V, 100 C). Hold is also met at the FF corner (0.77 V, 0 C). Physical
addresses are 48 bits wide, so a line address has 42 bits. The ports, encodings
and registers are given in the interface specification (doc/interface.rst).

1.1 Hierarchy
-------------

The unit is a top level with two hardened partition types and one black box.
The planned sizes are listed below.

===========  ==============  ==========  =======  ==============================
Level        Module          Instances   Cells    Macros
===========  ==============  ==========  =======  ==============================
Top          ``tou_top``     1           11,000   none of its own
Lookup bank  ``tou_bank``    4           20,000   ``TRACK_WAYS`` two-port
                                         each     ``fakeregfile_128x64``
Row buffer   ``tou_rowbuf``  1           22,000   8 single-port
                                                  ``fakeram_256x64``
Sensor       ``tou_sensor``  1           none     none
===========  ==============  ==========  =======  ==============================

The total is 113,000 cells and 16 macros with ``TRACK_WAYS`` at 2. The
parameter sets the tracking ways per bank, one 128x64 macro per way, and
accepts 1 to 4. It is fixed once, from the first synthesis, at the value
that brings the total nearest 113,000 cells, and the macro count follows it.
The four banks are identical and share one layout. No instance overrides a
parameter, so ``TRACK_WAYS`` is set by its default in ``tou_bank``.

Macros, clock gates and synchronizers are reached only through wrappers. The
wrappers are listed below.

======================  ======================================================
Wrapper                 Contents
======================  ======================================================
``tou_sram_2p_128x64``  ``fakeregfile_128x64``, read data one cycle after the
                        read
``tou_sram_1p_256x64``  ``fakeram_256x64``, read data one cycle after the read
``tou_clock_gate``      ``ICGx1_ASAP7_75t_R``, its SE pin on ``scan_en``
``tou_sync``            two-stage synchronizer of any width
``tou_reset_sync``      asynchronous assertion, two-stage synchronized
                        release, bypassed by ``test_mode``
======================  ======================================================

The fakeregfile model of the platform has ports that differ from its LEF, and
the fakeram model ORs a write into the old word. The project therefore uses
its own simulation models of both macros, in which a write replaces the word
and the read data is registered.

1.2 Measured sizes
------------------

The first synthesis of the full RTL (run S1) gave about twice the planned
cells, almost all of it in flip-flops that the tables and queues of this
specification fix. The figures below are from the ORFS synthesis of commit
f609d7a, with buffers counted. The size bars of the locked limits are 60,000
logic cells for a bank, 66,000 for the row buffer and 33,000 for the top.

=====================  =========  ==================================
Figure                 Planned    Measured (run S1, f609d7a)
=====================  =========  ==================================
``tou_bank`` cells     20,000     31,208 (28,858 without buffers)
``tou_rowbuf`` cells   22,000     28,579 (26,347 without buffers)
``tou_top`` own cells  11,000     32,166 (30,077 without buffers)
Total cells            113,000    185,577
``TRACK_WAYS``         2          2
Macros as placed       16         16
Mean cell area         0.14 um2   0.137 um2 (bank)
=====================  =========  ==================================

``TRACK_WAYS`` stays at 2. A single way would come nearest the planned total,
but it saves only about 1,000 cells a bank and leaves 12 macros against the 16
that the requirements ask for. The request table (32 entries with full line
addresses) and the overflow store (32 entries) make up about half of each
bank, and the snoop-answer, CompAck and request queues most of the top.

2. Clocks, resets and modes
===========================

2.1 Clocks and modes
--------------------

The unit has two functional clocks and two timing modes. The periods in each
mode are listed below.

============  ========  =========  ===========================================
Clock         ``func``  ``shift``  Reaches
============  ========  =========  ===========================================
``core_clk``  1.176 ns  10 ns      every partition and the top
``ring_clk``  5.0 ns    10 ns      the ring node and the sensor's ring input,
                                   top only
============  ========  =========  ===========================================

``ring_clk`` is asynchronous to ``core_clk``. In mode ``func`` both
``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1 and the
tester drives both clock ports at 100 MHz. Capture runs on the functional
clock paths and is timed by ``func``. A virtual clock, where one is needed,
takes the name of its clock with the suffix ``_virtual``
(``ring_clk_virtual``).

2.2 Reset synchronization and distribution
------------------------------------------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a ``tou_reset_sync`` in their own domain. No ASAP7 scan flip-flop has
an asynchronous reset, so every other flip-flop is reset synchronously.

The output of each reset synchronizer drives two plain flip-flops before it
reaches any synchronous reset or output. The synchronizer output falls
asynchronously, and a synchronous reset that changed between two edges could
leave a flip-flop metastable. After the two flip-flops the core reset resets
the top's own logic and is sent to the partitions, which register it once
more. ``l2_link_req`` is reset by the top's copy, so it falls within 4 cycles
of ``core_rst_n`` falling. The ring domain uses the same arrangement.

In mode ``shift``, ``test_mode`` bypasses both reset synchronizers, so each
reset comes straight from its pin and the tester holds it inactive.

2.3 Core reset alone
--------------------

A core reset discards every tile in flight, including store rows not yet
written back. The link to the L2 goes down, which voids every credit on both
sides and every open transaction with the L2. Flits that reach the unit while
the link is down are dropped without a credit. After release, each bank
clears its table in 128 cycles by writing both ways of one set per cycle with
valid 0 and correct check bits, and the top empties its queues. The unit then
waits for ``l2_link_ack`` to be low, raises ``l2_link_req``, and opens its
ports once the L2 acknowledges. The sequence at the ports is given in the
interface specification, section 7.

The ring side keeps running. It forwards flits as before, and a core register
access that arrives while the core is in reset or still clearing is answered
with status 1 (not ready). An access that was crossing to the core when the
reset came is also answered with status 1, unless the core had already
acknowledged it (section 2.5).

2.4 Ring reset alone
--------------------

A ring reset drops the flits held in the ring node and abandons a register
access that is crossing to the core. The core half of the crossing sees the
request fall through its synchronizer and returns to idle. A write may or
may not have taken effect, but never in part (section 2.5). ``ID`` and
``TEMP`` return to their reset values. The core side keeps working, tiles and
the L2 link are not disturbed, and the core counters keep their values.

2.5 Crossings
-------------

Register accesses cross between ``ring_clk`` and ``core_clk`` by a
four-phase handshake. The ring node's request ``cross_req`` and the core
half's ``cross_ack`` and ``core_alive`` each pass through a ``tou_sync``.
The ring node sets the address, kind and write data at least one ring cycle
before it raises the request. The core half takes the access in the one
cycle in which its synchronized request first appears, and only while
``core_alive`` is high and ``cross_ack`` is low. In that cycle it loads the
status and read data and raises the acknowledge. The ring node takes the
result in the first cycle in which its synchronized acknowledge appears and
lowers the request, and the core half lowers the acknowledge once it sees
the request low. Neither side changes its bus while the other can take it.

A reset of one domain alone keeps that rule:

* In a core reset no access is taken. ``cross_ack`` has no reset and falls
  only after the request has fallen, and the status and read data are loaded
  only in the cycle of an access. An access that the core acknowledged
  before the reset therefore returns its result, even when the ring node
  sees the acknowledge only after the reset. ``core_alive`` is low in the
  reset and stays low until the core half has seen the request low, so a
  request that the core half sees during the reset always meets a low
  ``core_alive`` at the ring node, however short the reset. The ring node
  then lowers the request and answers status 1. An acknowledge wins when
  both appear in one ring cycle. A request that first reaches the core half
  after the reset is taken during the table clear and gets status 1 there.
* A ring reset lowers the request as soon as it reaches the node and leaves
  the address, kind and write data unchanged, so the core half takes the
  access whole or not at all. It can take it at most one core cycle after
  the request falls, while the ring node loads new values no earlier than
  two ring cycles later. This leaves 8.8 ns at the specified clocks.

``temp_code`` is captured by ``ring_clk`` flip-flops and never enters the
core domain. ``droop_alert`` is launched from ``core_clk`` and needs no
synchronizer.

2.6 Scan and clock gating
-------------------------

Scan covers every flip-flop except those inside the two reset synchronizers.
The sensor is a black box outside the chains. A chain never mixes clock
domains, so no lockup latch is needed. Each partition has 4 chains and the
top has 4 ``core_clk`` chains and one ``ring_clk`` chain, 25 in all, on
``scan_in[24:0]`` and ``scan_out[24:0]``. The partition scan ports are
declared in the RTL and tied off there. The flow's own database script swaps
the flip-flops for scan flip-flops and stitches the chains, because
``scan_replace`` is not usable on ASAP7. Clock gates hold their enable during
shift through the ICG's SE pin on ``scan_en``.

3. Transactions and line states
===============================

3.1 Table entry and index
-------------------------

The bank and set of a line come from a fold of the whole 42-bit line address,
so power-of-two strides spread over every bank and set.

.. code-block:: text

   idx[8:0] = line[8:0] ^ line[17:9] ^ line[26:18] ^ line[35:27] ^ {3'b000, line[41:36]}
   bank     = idx[1:0]
   set      = idx[8:2]
   tag      = line[41:9]

The low 9 bits of the line are recovered from the set, the bank and the tag by
the same fold. Each way holds one 64-bit word per set with 57 data bits and 7
check bits. The data fields are listed below.

=====  ====  =================================================================
Field  Bits  Meaning
=====  ====  =================================================================
valid  1     entry in use
tag    33    ``line[41:9]``
state  2     I (0) or SC (1)
slot   3     tile slot of the dependent row
row    6     dependent row 0 to 31, 32 for every row (stride 0), 63 for no
             dependent
gen    12    generation of the slot when the dependent was written
=====  ====  =================================================================

Each bank also has an overflow store of 32 entries in flip-flops. It is fully
associative and every snoop looks it up beside the ways. A row whose set has
no free way takes the lowest free entry, and the entries that it may take
depend on the age of its tile. They are listed below.

==========================  =================================================
Row of                      Overflow entries it may take
==========================  =================================================
the oldest incomplete tile  any
a younger tile, while no    0 to 30, while entry 31 is free
row of another tile is
parked
a younger tile              0 to 28, while entries 29 to 31 are free
==========================  =================================================

A row that finds its line in the overflow store with a dead dependent takes
that entry under the same rule, and otherwise parks for space. A replay takes
an entry that it does not hold only for the oldest tile. When a new or woken
row of a younger tile is decided, every row of an older tile in the bank has
passed stage 3 (section 5.1), and those that still lack an entry are parked.
The younger row holds a parking place or is owed one, so at most three such
rows remain, and entries 29 to 31 cover them. While no row of another tile is
parked, no older row lacks an entry, and entry 31 is kept for one replay of
the oldest tile whose entry was lost to a double-bit error. The oldest tile
can therefore always finish whatever its stride, and a younger tile can hold
31 entries of a bank, which covers all 32 rows of a tile in one set. The one
exception is a second such loss in the same bank while younger tiles hold
entries 0 to 30. That replay finds no entry, and the unit hangs.

The transient states live in a request table of 32 entries per bank, indexed
by the low five bits of the TxnID. Every snoop looks it up as well. The states
are RD (ReadShared sent), UP (CleanUnique or MakeUnique sent), UD (upgrade
complete, write-back not yet sent) and WB (WriteBackFull sent). A row that
takes a way writes its entry in the same pipeline pass, with the state that
its request will reach (SC for a load, I for a store) and the row as the
dependent. The way stays reserved in the request table, and no lookup hits it,
until the request completes, so no completion needs a pipeline pass. A row
therefore costs one read and at most one write of its bank. A row whose line
is not held takes the lowest way that is not reserved and is invalid or holds
a dead dependent, so a line held SC may be dropped while another way is empty.

3.2 Row flows
-------------

Loads take lines shared and stores take them unique, with the coherence
semantics of "In-depth analysis of the CHI protocol: core transactions and
state machines of modern SoC coherent interconnect", sections 3.1 to 3.3 and
4.1 to 4.2. The flows of one row are listed below.

=================  ==================================================  ==========
Row                Messages                                            States
=================  ==================================================  ==========
Load, line not     ReadShared, CompData (2 beats, SC), CompAck         I, RD, SC
held
Load, line held    dropped silently to I, then as above                SC, I, RD,
SC, dead                                                               SC
dependent
Store, line held   CleanUnique, Comp (UC), CompAck, WriteBackFull,     SC, UP,
SC, dead           CompDBIDResp, CopyBackWrData (2 beats, UD)          UD, WB, I
dependent
Store, line not    MakeUnique instead of CleanUnique, otherwise the    I, UP, UD,
held               same                                                WB, I
Line held by a     none until that tile completes, then one of the     parked
live row of an     above
older tile
=================  ==================================================  ==========

The row buffer holds no copy of a line that an older tile fetched, so a load
that finds the line held SC with a dead dependent fetches it again. A store
row writes the whole line from the array and needs no data from the L2. It is
sent to its bank only after both of its beats are in the row buffer, so a
line in UD always has its data ready for a snoop. Row 31 of a stride-0 store
tile supersedes rows 0 to 30, and only row 31 is requested and written back.
A stride-0 load fetches its line once for all 32 rows.

A completion is applied to its request table entry in the cycle after it
reaches the bank, without a pipeline pass. A CompData frees the entry, a Comp
moves it from UP to UD, and a CompDBIDResp frees it and starts the
CopyBackWrData. The CompAck leaves after that update, so a snoop that the L2
sends after the CompAck finds the new state. After its write-back a store
row's entry keeps the line in state I with the row as its dependent, so a
younger row of the line waits until the store tile completes.

3.3 Snoop handling
------------------

The answer to a snoop depends on the state that the bank finds in the
request table, the overflow store and the ways. A squashed entry and a word
with a double-bit error count as a miss. The cases are listed below.
SnpShared is non-invalidating. SnpUnique, SnpCleanInvalid and the reserved
code 3 are invalidating.

===========  ============  ==============  =========  ==========================
State found  Snoop         Answer          Next       Effect on rows
===========  ============  ==============  =========  ==========================
miss         any           SnpResp_I       unchanged  none
SC           SnpShared     SnpResp_SC      SC         none
SC           invalidating  SnpResp_I       I          a live dependent is
                                                      squashed and refetched
RD or UP     any           SnpResp_I       unchanged  none, the request
                                                      completes
UD           any           SnpRespData     I          write-back dropped, store
                           (I_PD) with                row complete once
                           the row's data             its SnpRespData has
                                                      left the unit
WB           any           SnpRespData     I          CopyBackWrData later
                           (I_PD) with                carries state I
                           the row's data
===========  ============  ==============  =========  ==========================

A snoop on RD or UP is ordered by the L2 ahead of the unit's request, and the
L2 sends no snoop for a line between its completion and the unit's CompAck
(ACE protocol notes, sections D2 and D3.3 to D3.5). That order holds only for
a request that has reached the L2. A CleanUnique that has not left the unit
when such a snoop is answered therefore leaves as a MakeUnique, because the
unit then no longer holds the line. The bank converts a request still in its
own queue, and marks the entry for the top, which converts one already on
its way there. The mark reaches the top at least one cycle before the answer
can be at the pins, so no CleanUnique follows the answer to the L2.

The opposite order also matters. A snoop answered SnpResp_SC before a row of
the same line takes it must reach the L2 ahead of that row's request, so the
top holds every request of a bank until all SnpResp_SC answers and CompAcks
that the bank sent before it have left (section 4.1). A SnpResp_I may reach
the L2 after a later request, which then orders the snoop ahead of it. After
its SnpRespData a WB entry holds the line in I until its CompDBIDResp, and a
later snoop of the line gets SnpResp_I. A squashed entry stays reserved for
its own refetch and answers snoops as if invalid, so a younger tile cannot
take the line in between.

A squashed row that has not been delivered is fetched again before delivery. A
row already delivered is fetched again and delivered a second time with the
squash flag set, and the array replaces its copy. A squash of a stride-0
dependent replays all 32 rows. A squash that arrives after its tile's final
beat has reached the pins, or whose generation is no longer current, is
ignored, because the tile then counts as complete before the store that caused
the snoop. The bank then drops the refetch as well when it finds the tile
complete in stage 3. The L2 data of a refetch that was already sent is dropped
in the top when the tile of its row has completed, so it never reaches a slot
that a younger tile has taken. A refetch can wait in the bank's request queue
long after its tile completed, so the bank marks each request with whether the
tile of its row is still live when the request leaves the bank. A final beat
can wait in the output queues while the array holds ``arr_out_ready`` low, so
a squash that meets one on its way turns it into an ordinary beat (section 6).

3.4 Waiting rows and replays
----------------------------

A row whose line is held by a live row of an older tile waits for that tile
to complete. Waits always point from a younger tile to an older one, and the
oldest tile never waits for a younger one and always finds an overflow entry
in the end (section 3.1), so some tile can always finish. This rules out the
dependency cycles described in "In-depth analysis of the CHI protocol",
section 5.2.

A row that must wait is parked beside its queue instead of blocking it. A new
row is compared with the parked rows of its bank, and if an older parked row
has the same line, the new row parks behind it. Parked rows of one line wake
in tile order. Replays and woken rows have their own queue, ahead of new rows.
When the parking space is full the row queue stops. This is safe because the
rows that parked rows wait for were issued earlier and never sit behind them
in that queue. A row parked for space wakes and is decided again whenever a
way, an overflow entry or a request table entry frees, any tile completes or
the oldest tile changes, so a row of a younger tile that may not take an
entry takes it once its tile is the oldest.

Each line has at most one parked row at its tail, and a new row of the line
parks behind that row. The parked rows are compared in stage 1, but a row
parks only in stage 4, so a row of the same line one to three cycles ahead
has not parked yet when the compare is made. Its place is therefore taken
from stage 4 (distances 1 and 2) or from last-write register 1 (distance 3),
and the newest source wins over the compare. Without this bypass both rows
would stand as the tail of the line. They would then wake together and leave
in the order of their places, so the older row could end up waiting for a
younger tile.

3.5 Generations and scrub
-------------------------

Each slot has a 12-bit generation that advances when its tile completes. A
dependent is live while its ``gen`` equals the current generation of its slot
and the slot is active. Completing a tile therefore releases all its
dependents without a table write.

A generation can return to an old value after 4,096 reuses of a slot, which
would make a stale entry live again. To avoid this, a scrub walks the sets in
idle pipeline cycles and rewrites every entry whose dependent is dead to row
63 (no dependent). A generation crosses into the other half of its range when
a tile with generation 2047 or 4095 completes. A slot may cross only after
every bank has completed a scrub pass that began after the previous crossing
of that slot, and the top holds the acceptance of a tile whose completion
would cross until then. The first pass that a bank ends after a crossing may
have begun before it, so the top counts two pass ends from every bank. A
generation returns to the value of a dead dependent only after two
crossings, and the pass before the second one rewrites that entry. A gate on
the last crossing of any slot is not enough, because tiles can complete out
of order.

At one tile per 64 cycles a slot is reused every 512 cycles and crosses
about every 1.05 million cycles (1.2 ms). A pass needs 128 idle cycles in
each bank, which takes a few hundred cycles under the workload. A bank kept
busy by snoops in every cycle delays its pass, and with it the crossing and
the acceptance of tiles for that slot.

3.6 Error correction
--------------------

Each word carries a 7-bit SEC-DED code over its 57 data bits. A single-bit
error is corrected on read, counted, and the corrected word is used and
written back if the operation writes anyway. A double-bit error is counted and
the entry is treated as invalid. Every read that finds an error is counted,
scrub reads included, so one stored error can be counted more than once until
its word is rewritten.

4. Bank pipeline
================

4.1 Queues and arbitration
--------------------------

Each bank has a snoop queue of 8 entries, a row request queue of 4 entries, a
replay queue of 8 entries and a parking space for 4 rows. The pipeline starts
one operation per cycle and picks, in order of priority, a snoop, a replay, a
woken row, a new row and a scrub step. A snoop or replay is granted only
while the replay queue has room for a replay from it and from every snoop and
replay in stages 1 to 4. That makes five, and the queue holds 8 entries, so a
stream of snoops never waits for room. When three snoops have followed each
other while a row waits, the row takes the next cycle, so rows keep a quarter
of the pipeline however the snoops of both channels fall. A snoop that meets
no other snoop never waits for a row. A new row stays in its queue while the
request table might be full when it reaches stage 3. Parked instead, it
would let younger rows take the entries that free first, and its request
would reach the L2 far behind the rows around it. Completions do not use the
pipeline.

A bank sends its L2 requests to the top against 3 credits. The top returns a
credit in the cycle in which it sends the request on, and the bank registers
it, so a credit comes round in 3 cycles and a bank can send a request in
every cycle. The path from the top's request arbiter to the bank's credit
register is not registered in the top and has the 764 ps that the bank's port
budget leaves to the top (section 9.3). Where two consecutive rows of a store
stream fall in one bank, as they can at a change of bank order (section 3.1),
that bank has a MakeUnique, a WriteBackFull and a second MakeUnique to send
in 3 consecutive cycles, which takes all three credits. Rows from the row
queue send their requests in the order in which they took their entries,
which is dispatch order. A replay or a woken row takes its entry after rows
of younger tiles have taken theirs, so its request waits apart from that
order. It leaves after the waiting requests of older tiles and ahead of those
of its own and younger tiles. Of several replays and woken rows, one of the
oldest tile leaves first. While a row is parked or a late request of the
oldest tile waits, a request of a younger tile leaves only with two credits
free, so the last credit is kept for the oldest tile. Write-backs take turns
with the other requests and never wait for that credit, because they free
the places that parked rows wait for. The bank judges tile ages from
registers up to two cycles old, which can change the order by a request when
a tile completes.

The top keeps a request queue of 3 entries per bank, one for each credit, and
sends the oldest row first, by the age of its tile and then its row number.
Each queue leaves in order. A bank with a request behind its head that is
older than the head is ranked by the oldest such request, so its head leaves
ahead of younger rows of other banks and the older row follows as soon as it
reaches the head. The top holds requests that end in a CompAck while 32 of
them are open over all banks (section 5.1), and WriteBackFull while 32
write-backs are open, so the CompAck queue of the top and the write-back queue
of the row buffer cannot overflow when the L2 withholds credits. The same
limit bounds the routes that take CompData beats to their slot and row, so 32
of them are kept. The limit is shared by the banks because a limit per bank
would send a busy bank's older rows after younger rows of the others. While
the write-backs are at their limit the top also holds ``arr_in_ready`` low, so
no new store row is requested until write-back data has left. The data of a
write-back goes ahead of store beats on the row buffer once 2 write-backs wait
there (section 6). A request also waits until every SnpResp_SC and CompAck
that its bank sent before it has left the unit. A SnpResp_SC must reach the L2
before the next request for its line (section 3.3), and the L2 takes a request
for a line whose CompAck is still open as a second request for it. Each queue
entry counts the SnpResp_SC of each channel and the CompAcks of its bank that
were in the unit when it arrived, and counts them down as they leave. A
CompAck that reaches the top in the cycle in which a request arrives is not
counted for it, because the bank sends the CompAck of a line two or more
cycles ahead of the next request for that line. Counting it would cost a cycle
of ``l2_req`` wherever a bank sends both together, as a store stream does at
changes of bank order. The CompAcks of one bank leave in order, because a bank
sends no CompAck into a response slot while another of its CompAcks waits in
one.

4.2 Stages
----------

The arbitration winner is registered in the issue register, and every
operation then passes four stages. They are listed below.

=====  =======================================================================
Stage  Work
=====  =======================================================================
Issue  arbitration, winner's kind, line, set and tags into the issue register
1      read of both ways on the macros' read ports, lookup of the overflow
       store and the request table, and for a snoop on UD or WB the slot and
       row sent to the row buffer
2      read data out of the macros, SEC-DED syndrome and raw tag compare of
       both ways
3      correction, hit, state and victim way, compare with the bypass sources,
       answer and squash loaded into the bank's output registers
4      entry written on the write port of one way, last-write registers
       updated
=====  =======================================================================

A way chosen as a victim is written in stage 4 and stays reserved until its
request completes, so two allocations close together never pick the same
way. The request table and the overflow store are flip-flops, which stage 3
reads directly, and the stage-4 compare also covers their write of the same
cycle.

Arbitration has its own cycle because the grant, the fan-out of the 42-bit
line and the compares against 68 table entries do not fit in one period at
the SS corner. The issue register adds no bypass, because no table is read
before stage 1. The counts that hold rows and snoops back for lack of room
(replay queue, parking space, request table) include the operation in stage
1.

4.3 Bypasses
------------

An operation reads the macros in stage 1 but uses the result in stage 3, and
a write lands in the macro only at the end of stage 4. Stage 3 therefore
compares its set and way with stage 4 and with two last-write registers,
which hold the writes of the two previous cycles. The source that covers each
distance is listed below.

=================  ==============================================
Distance (cycles)  Source of the older operation's entry
=================  ==============================================
1                  stage 4
2                  last-write register 1 (written one cycle ago)
3                  last-write register 2 (written two cycles ago)
4 or more          macro read data
=================  ==============================================

When several sources match one set and way, the newest wins. A read and a
write of one address in the same cycle return the old word, which is the case
at distance 3. These are the only bypasses of the ways, the overflow store and
the request table, and the pipeline model holds exactly them. The parking
space has the same three blind cycles and its own bypass (section 3.4), which
the pipeline model holds as well.

5. Throughput and snoop latency
===============================

5.1 Rates
---------

The unit sustains one tile every 64 cycles. The request split in the top
issues at most one row per cycle to bank ``idx[1:0]``, so a tile is issued in
32 cycles. Rows are issued in dispatch order across tiles. Every row of a tile
is issued before any row of a younger tile, so a bank sees the rows of one
line in tile order. A load tile issues rows 0 to 31 in turn, and a store tile
issues each row once both of its beats are in the row buffer. The load on
each shared resource at that rate is listed below.

===================  =========================  ================================
Resource             Capacity per cycle         Use at one tile per 64 cycles
===================  =========================  ================================
``l2_req``           1 flit                     0.5 (loads) to 1.0 (stores)
``l2_rdat``          1 flit                     1.0 (CompData beats, or Comp and
                                                CompDBIDResp)
``l2_wdat``          1 beat                     1.0 for stores, plus snoop data
``arr_out``          1 beat                     1.0 for loads
``arr_in``           1 beat                     1.0 for stores
``l2_rsp0``,         2 snoop slots and 2        2 snoop answers and 0.5 CompAck
``l2_rsp1``          CompAck slots
Row buffer           1 write and 1 read         1 write and 1 read
Bank pipelines       4 operations               2 snoops and up to 1 row
                                                operation
===================  =========================  ================================

A stream of store tiles fills the request channel, and a mix with loads leaves
room. A snoop that reads the row buffer takes a cycle from the drain, so the
tile rate is stated without snoops.

The rate needs an L2 latency (from request to completion, credits returned
at once) of at most 23 cycles. Every row holds one of the N open requests
that end in a CompAck (section 4.1) from its request until its CompAck
leaves, 7 cycles after its completion. With load tiles alone a tile then
takes at least 32(L + 7)/N cycles. The top allows N = 32, which gives
L + 7 cycles, so the limit leaves 34 cycles of margin at L = 23.

A store row sends its WriteBackFull only after its Comp, so the CompDBIDResp
flits of a store tile reach ``l2_rdat`` about L + 5 cycles after its Comp
flits. Until they do, the store tile fills only half of ``l2_rdat``, and the
L2 must hold that much more work from the rows of the tiles around it. A
request in a mix of load and store tiles therefore stays open about
2L + 12 cycles, and a tile takes at least 32(2L + 12)/N cycles, which is 64
cycles at L = N - 6. With N = 32 this holds the rate up to L = 26 and leaves
3 cycles of margin.

Rows that run further ahead hold table entries for longer. A load row keeps
its way or overflow entry until its tile completes, so at the rate two to
three tiles hold entries in each bank. On scattered lines a set then often
holds rows of several tiles, and the rows beyond its two ways take overflow
entries under the rule of section 3.1.

The testbench measures the rate with the runs listed below. Each run starts
every L2 latency from an idle unit and gives the mean cycles per tile over
the middle half of its tiles, or after the first 8 tiles (store_rate,
scattered_rate, mixed_rate, mixed_latency) or the first tile (workload). The
latency is the L2 model's, from the request
at the pins to the first CompData beat or the Comp. Consecutive lines share
no set between tiles in flight, and scattered tiles have random bases and odd
strides below 2^19 in magnitude. All figures come from the RTL of e2bdf23.

=====================  ===========================  ======  ==========  =============
Run                    Tiles                        Count   Latency     Cycles
=====================  ===========================  ======  ==========  =============
workload               workload mix                 36      4           63.37
store_rate             stores, one 512-line block   64      2, 4, 6     64.00
store_block_rate       stores, new block each tile  48      2 to 23     64.00
load_latency_rate      loads                        80      2, 22, 23   64.00
scattered_rate         loads, scattered             48      8           64.00
scattered_store_rate   stores, scattered            80      2, 8, 23    64.00
one_set_rate           loads, each tile in one set  80      2, 6, 22    64.00
one_set_store_rate     stores, each tile in one     80      2, 6, 22    64.00
                       set
mixed_rate             loads and stores in turn     64      7           62.76
mixed_steady           loads and stores in turn     256     7           63.94
mixed_latency          loads and stores in turn     32      13 to 21    60.78 to 61.48
mix_llls_rate          three loads, one store       256     2, 8, 23    64.00
mix_lss_rate           one load, two stores         256     2, 8, 23    63.55 to 63.95
mix_load_stores_rate   one load, seven stores       256     2, 8        64.00
=====================  ===========================  ======  ==========  =============

The unit misses the rate for the patterns below. Each run is listed in
``signoff/pending`` with its cause as far as it is known.

==============================  ===========================  ======  ==========  =============
Run                             Tiles                        Count   Latency     Cycles
==============================  ===========================  ======  ==========  =============
mix_store_loads_rate            one store, seven loads       256     2 to 23     66.12 to 66.70
mix_load_stores_rate            one load, seven stores       256     18, 22      64.06, 64.22
mix_lss_rate                    one load, two stores         256     5           64.05
mix_alternate_rate              loads and stores in turn     256     18, 22      64.04, 64.05
scattered_mix_rate              loads and stores in turn,    80      8, 14       64.25, 64.08
                                scattered
shared_set_rate                 loads, all tiles in one set  64      2, 22       91.00, 111.00
one_bank_set_rate               loads, each tile in one set  80      2, 6, 22    88.00 to 107.00
                                of bank 1
one_bank_set_store_rate         stores, each tile in one     80      2, 6, 22    105.00 to 134.00
                                set of bank 1
one_bank_set_mix_rate           loads and stores in turn,    80      2, 6, 22    121.50 to 141.00
                                each in one set of bank 1
mix_two_loads_rate              two loads, six stores        256     18          65.39
mix_two_loads_low_latency_rate  two loads, six stores        256     8           65.06
random_mix_rate                 each tile a load or a store  256     5, 14, 8,   66.01, 65.10,
                                at random, four draws, two           23          65.89, 66.05
                                of them scattered
==============================  ===========================  ======  ==========  =============

A tile of either kind takes 64 flits of ``l2_rdat`` and 64 accesses of each
half of the row buffer. At the rate these are busy in every cycle, so a cycle
lost in any of them is not made up.

The first row loses its cycles in the Comp burst of the store tile. A store
row is requested only after both of its beats are in, and rows are requested
in dispatch order, so the 32 Comps of the store tile pass ``l2_rdat`` back to
back after every beat of that tile is in, and its WriteBackFull requests wait
for the Comps. One half of the row buffer then has nothing to do. In a trace
at L2 latency 8, 38 half-cycles idle in each group of 8 tiles, 30 of them in
Comp cycles. Only another request order removes the burst, for example
younger load rows that pass a store tile waiting for its beats, which the
ordering rules of section 3 do not allow. A store beat that waits behind an
older drain made random mixes slower (66.55 to 69.12). The random mixes lose
most of their cycles the same way: at latency 14, 234 of 342 idle half-cycles
fall in Comp cycles.

mix_load_stores_rate and the two rows of two loads and six stores lose their
cycles at the limit of 32 open write-backs (section 4.1). At L2 latencies of 18
to 23 a store stream keeps about 15 write-backs in flight and 10 to 18 waiting
in the row buffer for ``l2_wdat``. The top then holds ``arr_in_ready`` low,
and a CompDBIDResp cycle finds no store beat for the free half.

In mix_lss_rate, mix_alternate_rate and scattered_mix_rate neither
``l2_rdat`` nor a half of the row buffer idles in any cycle of the window.
The figure above 64 comes from the work in flight at the two ends of the
window, which moves the time of 24 consecutive tiles by up to 15 cycles.

The traces above come from a copy of the testbench with a cycle monitor
added, on the RTL of e2bdf23.

The last four rows are a limit of the tracking capacity. A tile whose rows all
fall in one set takes both ways and 30 overflow entries of its bank as its
rows are decided, and keeps them until it completes (section 3.1). A load tile
completes 13 cycles after its last CompData reaches the bank, and a store tile
12 cycles after its last CompDBIDResp. The next tile of that bank finds one
overflow entry free at most, so all but its first few rows park for space
until then and send their requests only after it. At L2 latency 6 the
``l2_rdat`` flits of the bank then stop for 24 cycles in every tile, which
gives 88 cycles per tile. For a full ``l2_rdat`` the rows of the next tile up
to row 14 at latency 6, and up to row 24 at latency 22, would need an entry
before the tile ahead completes, that is 12 to 22 more overflow entries. The
32 entries take 942 um2 of cells at synthesis, so that is 350 to 650 um2,
several times the 104 um2 by which the bank's die stays under its goal of
10,000 um2. A trial in which such a load row sent its request with its request
table entry alone, and held its line there until an overflow entry freed, gave
68.50 to 84.60 cycles per tile for one_bank_set_rate and added about 250 um2
of cells. The 32 request table entries then bound the rows between their
decision and their move. one_set_rate and one_set_store_rate meet the rate
only because consecutive tiles there fall in different banks.

5.2 Snoop latency
-----------------

A snoop is answered within 10 cycles when nothing contends, counted from the
cycle in which it is at the ``l2_snp`` pins (cycle 0) to the cycle in which
its answer is at the ``l2_rsp`` or ``l2_wdat`` pins. The path of a dataless
answer is listed below, with the work of each cycle and the register that
takes it at the end of the cycle.

=====  ===============  ======================================================
Cycle  Place            Work
=====  ===============  ======================================================
0      ``l2_snp`` pins  flit taken by the top's input flip-flops
1      top, north band  snoop buffer (passed through when empty), index fold,
                        bank choice, into the distribution register
2      top to bank      into the bank's input register
3      bank issue       arbitration, into the issue register
4      bank stage 1     macro read, overflow store and request table lookup
5      bank stage 2     syndrome and raw compare
6      bank stage 3     decision and bypass, answer and squash into the output
                        registers
7      bank stage 4     entry written, answer and squash leave the bank
8      top, north band  response merge, into the output flip-flops
9      ``l2_rsp`` pins  answer at the pins
=====  ===============  ======================================================

This leaves 1 of the 10 cycles spare. The squash leaves the bank with the
answer in cycle 7 and reaches the row buffer's input register at the end of
cycle 8, so it is in the row buffer when the answer is at the pins.

A snoop on UD or WB is found in the request table in stage 1 (cycle 4), and
its slot and row go straight to the row buffer. The path of its data is
listed below. A snoop answered with data counts as answered when its first
beat is at the pins.

========  ====================================================================
Cycle     Work
========  ====================================================================
4         request table hit, slot and row into the bank's output register
5         top merge (passed through when empty), into the row buffer's input
          register
6         half 0 read, ahead of the drain
7         beat 0 from the macro into the row buffer's output register, half 1
          read
8         beat 0 into the top's ``l2_wdat`` output flip-flops, beat 1 into
          the row buffer's output register
9 and 10  beats 0 and 1 at the ``l2_wdat`` pins
========  ====================================================================

Snoop data goes ahead of write-back data on ``l2_wdat``. A write-back
transfer that has already read its first half finishes first, which moves the
first beat of the snoop data to cycle 10 at worst. Under a stream of L2 data
the start can also wait one cycle for the order of the queued beats (section
6), which gives the same worst case of cycle 10 when the beats of each line
come in order.

5.3 Snoop credits
-----------------

Snoops land in a 16-entry snoop buffer in the top, which the snoop credits
count, 8 per channel. A credit is returned when its snoop leaves the buffer,
and it is at the pins in cycle 2 when the bank's snoop queue has room. With an
L2 that needs at most 4 cycles from a credit at its input to the next snoop at
the unit's pins, the loop is at most 6 cycles. Eight credits per channel then
sustain one snoop per channel per cycle.

A bank takes one snoop per cycle. A second snoop for the same bank in one
cycle waits in the bank's hold register and enters it in the next cycle,
channel 0 first, so the other channel is not held behind it. The answer
queues of the top are sized for two snoops per cycle. They are listed below.

=========================  =================  ===========
Queue                      One per            Entries
=========================  =================  ===========
Dataless answers           bank and channel   8
Snoop data requests        bank               8
Squashes and rows done     bank               8
=========================  =================  ===========

A bank takes a snoop only while its outstanding snoops and the answers in its
queues fit in these entries. An uncontended dataless answer leaves its bank
six cycles after its snoop is accepted, so 7 entries per bank and channel
carry one snoop per cycle on a channel, and the eighth lets the answers fall
a cycle behind without losing a snoop. A squash and a row done never come
from one snoop, so they share a queue. The queues of snoop data requests and of
squashes and rows done keep one entry spare for a row done that leaves the
bank a cycle after its data answer. Nothing is dropped, and a snoop that finds
no room stays in the buffer and keeps its credit. Snoop data requests pass to
the row buffer against 2 credits of its queue. A squash carries the low two
bits of its generation, which tell a squash of the current tile from one of
the tile before, because it reaches the row buffer within about 40 cycles
and every tile takes at least 64 cycles on an array port.

The row buffer takes one squash or row done per cycle, so a squash can wait
in the top's event merge behind those of other banks. The answer of a snoop
that squashed a row therefore leaves its response slot only after the merge
has passed the squash. Every squash is then at the row buffer's input no
later than the cycle before its answer is at the ``l2_rsp`` pins, however
many banks squash in one cycle. A bank's squashes and answers keep their
order on each channel, so the top counts, per bank and channel, the squashes
passed ahead of their answers. An uncontended answer is not delayed, and
squashing snoops are answered at most one per cycle over both channels.

Completions reach the banks one a cycle, so CompAcks and write-backs leave
the banks one a cycle as well. CompAcks wait in one queue of 32 for all
banks, which the CompAck limit of section 4.1 keeps from overflowing.

5.4 Load tiles under squashes
-----------------------------

A load tile completes only when every row holds current data and no replay
is pending (section 3.3), so each squash of one of its rows puts its final
beat off again. While invalidating snoops keep taking its rows faster than
a refetch returns, the tile cannot complete, and the unit bounds no
completion for that time. Such a stream is the L2's to end, by leaving a
gap in the core stores to the lines of a tile.

Once the answer to the last such snoop is at the pins in cycle A, the final
beat of the oldest load tile is at the ``arr_out`` pins by cycle A + T, where
L is the L2's latency from request to the last CompData beat. This holds
while the array takes every beat and sends the two beats of each store row in
consecutive cycles, the L2 returns every credit at once and sends the two
beats of each CompData in consecutive cycles, and no snoop reads data.

    T = max(L + 7, 103) + max(L, 96) + 15 + R

In cycle A at most 32 requests that end in a CompAck are open (section 4.1),
with at most 64 flits of ``l2_rdat`` due, and at most 32 write-backs, with one
CompDBIDResp each. None of these requests need be a refetch of the tile. Their
flits have left within max(L, 96) cycles and their CompAcks 7 cycles later.
The refetches, at most 32, take every place that frees, because the top sends
the oldest row first. Ahead of the last refetch the L2 owes at most the other
refetches (62 flits) and the CompDBIDResps of 32 write-backs, so its last beat
comes within max(L, 96) cycles of its request. The 15 cycles are the replay of
the last squashed row through the bank and the top's request queue (about 5)
and the CompData from the ``l2_rdat`` pins to the ``arr_out`` pins (about 10).

R is the redelivery of the tile from row 0 through the row buffer. Its reads
give way on their half only to the users ranked ahead of the drain in section
6. These are L2 data, store beats while fewer than 2 write-backs wait, and the
second read of a transfer, which does not start while the drain waits for
half 1. L2 data and store beats each take the halves in turn. With tiles of
one kind behind the oldest load tile, only one of them is written during the
redelivery, so the drain gets its half at least every other cycle and its 64
reads take at most 128 cycles, since the two beats of a CompData may come
in either order and so block the first read as well. With load and store
tiles behind it, L2 data and store beats can take both halves at once, and
the drain waits for each such beat on its half. At most 7 younger tiles are
in flight, because the next tile needs the oldest tile's slot, and each
writes 64 beats, so R is then at most 64 + 448 = 512 cycles.

Write-backs of store tiles older than the oldest load tile go ahead of its
drain. The derivation holds when none of them waits in cycle A. With such
write-backs waiting, for example after the L2 has withheld ``l2_wdat``
credits, each can hold the drain off its half, and a model of the two halves
gave the 64 reads 350 cycles behind 96 waiting write-backs. That case has no
bound here.

With L = 14 (an L2 that sends the first CompData beat 13 cycles after the
request and the second in the next cycle), T is 342 cycles with tiles of one
kind behind the oldest load tile and 726 cycles with both kinds. The
testbench run storm_behind_stores checks the first figure with seven store
tiles behind the load tile.

Credits that the L2 withholds hold a refetch behind the answers and CompAcks
owed before it (section 4.1), so the bound counts from their return.

6. Row buffer
=============

The row buffer holds 8 tile slots of 32 rows. Macros 0 to 3 hold beat 0 of
every row and macros 4 to 7 hold beat 1, so each half is a single-port array
of 256 words of 256 bits, addressed by ``{slot[2:0], row[4:0]}``. Each half
takes one access per cycle, and L2 data and array data have a write path to
each half, so two writes, two reads or one of each can be made in one cycle
when they go to different halves. A row costs one write and one read of each
half, which gives one beat in and one beat out per cycle.

A transfer on ``l2_wdat``, snoop data or a write-back, reads half 0 in its
first cycle and half 1 in the next, and each beat goes from the macro's
registered output straight into the row buffer's output register. Transfers
start at least two cycles apart.

At one tile per 64 cycles both halves are busy in every cycle, so a cycle
that a half loses is never made up. In every cycle each half goes to the
first of the users that want it, in the order listed below.

=====  ==================  ===================================================
Rank   User                Notes
=====  ==================  ===================================================
1      transfer            half 1 in the cycle after the start
2      snoop data start    half 0, for the latency of section 5.2, within
                           the limit on the L2 data queue given below
3      L2 data             always taken, a beat that meets a transfer waits in
                           an input queue that holds at most 2 beats
4      array data, drain   in the order of the table below
       and write-back
       start
=====  ==================  ===================================================

The row buffer ranks the tiles in flight by their slots, which are taken in
turn, so a slot's distance from the next slot to be taken gives the age of
its tile. The drain and a write-back start go in the order of their tiles'
age. Store beats from the array go ahead of both while fewer than 2
write-backs wait, and from 2 they follow the write-back start, so that they
pass the drain only when the write-back's tile is older. Store beats are
taken against 5 credits of the array data queue, and the drain sends replays
ahead of first deliveries. The order of the last three users is given below.

===================  ===================  ====================================
Write-backs waiting  Drain's tile         Order
===================  ===================  ====================================
0 or 1               older than the       array data, drain, write-back
                     write-back's
0 or 1               younger              array data, write-back, drain
2 or more            older                drain, write-back, array data
2 or more            younger              write-back, array data, drain
===================  ===================  ====================================

A store beat that waits for a write-back start delays every later request of
a store stream by a cycle, and the delay comes back as a late write-back.
Store beats also hold back the row requests of every younger tile, because
rows are requested in dispatch order. Store beats therefore go first while
the write-back queue is short. A second waiting write-back turns the order,
so the write-backs of an older store tile cannot pile up behind the beats of
younger store tiles. The drain and the write-backs go by age, so the work of
the oldest tile is served first and each tile leaves its slot in time. A
write-back start also waits while the drain of an older tile waits for half
1, because the start takes half 1 in the next cycle.

L2 data has no flow control, and its input queue writes at most one beat per
cycle. A beat that a transfer holds back therefore stays queued for as long as
the L2 sends a beat in every cycle, and a start that let the queue grow would
soon shut out every later transfer. A transfer starts only while the queue
holds at most one beat, or two beats with beat 1 at the head and beat 0 behind
it, which the transfer does not hold back. The queue then never holds more
than two beats, and snoop data and write-backs keep starting under a stream
of L2 data. The queue has three entries, because the port data is written into
the entry after the newest in every cycle. When the beats of each line come in
order, a snoop that finds two beats waits at most one cycle for that order.
When the L2 interleaves the beats of different lines, the wait lasts until
that order comes up. A transfer starts only when two ``l2_wdat`` credits are
available, so its beats leave in consecutive cycles. The row buffer keeps the
``l2_wdat`` credit counter and a queue of 32 write-backs from the banks.

The row buffer also keeps the replay list. Each row of a load slot records
whether its data is in, whether it has been delivered and whether a replay is
pending. The drain sends each load tile in row order and sets the final flag
on the last beat once all 32 rows hold current data and no replay is pending.
Each row of a store slot records which beats have arrived, and when both are
in, the row is passed to the top, which sends it to its bank.

A load tile that does not follow another load tile straight away starts its
first deliveries only once its rows 0 to 15 are in. While tiles then follow
each other, the drain runs about 32 cycles behind the L2 data. The L2 holds
back a completion while a snoop of its line is outstanding, and at one tile
per 64 cycles the drain has no spare cycle to catch up, so without this lead
every such delay would stall the drain for good.

A final beat can wait in the output queues of the row buffer and the top
while the array holds ``arr_out_ready`` low, and the outcome of a snoop
depends on when the beat is first offered (interface specification, section
8). A squash that arrives while a final beat of its slot is on its way
still marks its rows for redelivery, and the row buffer asks the top to
cancel that final flag. The top decides when the beat enters its output
flip-flops. It clears the flag if a cancel for the slot has arrived, and it
returns the verdict to the row buffer. The tile completes with a final
verdict, and a cancelled one lets the redeliveries go ahead, the last of
them carrying the final flag. A cancel that arrives within three cycles after
the verdict of its slot was sent before the row buffer saw the verdict, and
the top ignores it.

7. Sensor
=========

The sensor is a 25 um square black box. Its abstract, timing and netlist views
are written by the project from the analog team's figures, with the same arc
values at every corner. Its pins are listed below.

========================  =========  ==================================
Pin                       Direction  Timing
========================  =========  ==================================
``clk``                   in         ``core_clk``
``droop_alert``           out        launched 480 ps after ``clk``
``ring_clk``              in         ``ring_clk``
``temp_code[7:0]``        out        launched 1.5 ns after ``ring_clk``
``VDD_SNS``, ``VSS_SNS``  supply     own bumps, 0.5 mA
========================  =========  ==================================

The signal pins are on M6, and the abstract obstructs M1 to M5 over the whole
body. ``droop_alert`` is captured by a flip-flop next to the sensor in the
cycle in which it is launched. While it is high, row issue and descriptor
acceptance stop within 3 cycles of that capture. ``temp_code`` is captured in
every ``ring_clk`` cycle and read over the ring. The RTL holds a stub of the
sensor with its ports only. The testbench model takes its outputs from
variables of the bench package ``tou_sensor_env``.

8. Floorplan and power
======================

8.1 Partition sizes
-------------------

A partition's free area is its cell area divided by its starting
utilization, and its macros are added to that. The cell area is taken at
0.14 um2 per cell until synthesis gives the real figure. The
``fakeregfile_128x64`` is 8.36 x 33.6 um and the ``fakeram_256x64`` is
16.72 x 42.0 um. The derivation is listed below, with areas in um2 and sizes
in um (width x height).

==============  ======  =======  ===========  ======  ========
Partition       Cells   Macros   Utilization  Area    Size
==============  ======  =======  ===========  ======  ========
``tou_bank``    2,800   562      53%          5,845   78 x 75
``tou_rowbuf``  3,080   5,618    52%          11,541  177 x 66
==============  ======  =======  ===========  ======  ========

Each bank has its two macros stacked on its outer edge, 67 um of its 75 um
height, with their pins facing the logic. Both macros have their pins on one
side and obstruct only M1 to M4. The row buffer's eight macros stand in one
row along its north edge, as four mirrored pairs. Each pair shares a pin
channel of 10 um, and the pairs stand back to back 1 um apart, which sets
the width at 177 um. The height then follows from the area. Each pair's
64 bits of L2 data have their pins on the north edge above that pair, with
the control pins in the middle between the second and third pairs, and the
array pins are on the south edge.

8.2 Top arrangement
-------------------

The top is a 2:1 rectangle. Its height follows from the banks stacked under
the north band, and the channels beside the row buffer take up the rest of
the width. The sums are listed below.

=========  ===========================================================  ======
Direction  Parts (um)                                                   Total
=========  ===========================================================  ======
Height     north band 20, bank 75, gap 6, bank 75, margins 2            178
Width      twice the height                                             356
Width      margins 2, banks 156, row buffer 177, two channels 10.5      356
=========  ===========================================================  ======

The first estimate of 340 x 170 um cannot hold two stacked banks under the
north band, so the floorplan starts at about 356 x 178 um and is resized from
the synthesized partitions. A channel beside the row buffer must stay
between 2 and 12 um wide, and the banks are reshaped when it would not.

A band of top logic 20 um tall runs along the whole north edge. It holds the
``l2_`` port flip-flops, the snoop buffer, snoop distribution and the response
merge. Its west end meets the dispatch pins, which are on the west edge above
``u_bank0``, and holds the request split. Its east end meets the ring pins on
the east edge above ``u_bank2`` and holds the ring node. Below the band the
west banks (``u_bank0`` above ``u_bank1``) and the east banks (``u_bank2``
above ``u_bank3``, mirrored) face the centre. The row buffer sits between
them, 10 um above the south edge, and the strip below it holds the ``arr_``
port flip-flops and their skid buffers, next to the ``arr_`` pins. The rest
of the top logic fills the centre around the sensor. Every top data port has
its flip-flop within 10 um of its pin.

The ``l2_rdat`` and ``l2_wdat`` pins are placed in line with the row
buffer's north pins, so the 512 data wires run straight down on M5 and M7.
The row buffer takes each RAM pair's 64 bits of data above that pair, so the
data pins span its whole width, and the wires in line with the sensor cross
it on M7, above the keep-out's M1 to M5 blockages and below its M8 grid.
When the data pins stood east of the sensor column, the row buffer's two
west slices sent 256 wires west along its north band, which crowded the
band above the channel between the second and third pairs. The top's other
north pins lie west of the data pins. Snoop distribution runs along the
north band above the keep-out.

8.3 Sensor position and keep-out
--------------------------------

The analog team fixes the sensor's centre at 40% of the width from the west
edge and one third of the height down from the north edge. On the first
floorplan its position and keep-out are as listed below.

======  ==============  ===========================
Item    x (um)          y (um, from the south edge)
======  ==============  ===========================
Centre  142.4           118.7
Body    129.9 to 154.9  106.2 to 131.2
Halo    124.9 to 159.9  101.2 to 136.2
======  ==============  ===========================

The halo holds a placement blockage, routing blockages on M1 to M5 and no
core grid below M8. It lies about 24 um above the row buffer and 21 um below
the north band, inside the centre column between the banks.

8.4 Layers and power grid
-------------------------

Partitions route on M1 to M6 and bring their supply pins out on M6. The top
routes signals on M1 to M7, and M8 and M9 carry power only. Top M7 straps join
the partitions' M6 pins to the M8 and M9 mesh. The sensor supply
(``VDD_SNS``, ``VSS_SNS``) has its own two bumps at the sites next to the
sensor and joins no other net.

8.5 Bumps and static IR drop
----------------------------

The bumps form a checkerboard of VDD and VSS at a 36 um pitch, so each rail
has a bump about every 51 um (36 um times the square root of 2). Each bump is
modelled as a 16 um pad on M9. The drop limits are shared out between the
levels, since their drops add. They are listed below.

========================  =====  ===================================
Net                       Limit  Share
========================  =====  ===================================
Core VDD and VSS          3%     2% at the top, 1% in each partition
``VDD_SNS``, ``VSS_SNS``  2%     at 0.5 mA, about 25 ohm at 0.63 V
========================  =====  ===================================

Macros are taken at 2.0 mW per 128x64 and 3.0 mW per 256x64, which is 16 mW
for the banks' eight macros and 24 mW for the row buffer's. Cell power comes
from the activity of the workload run.

9. Timing budgets
=================

9.1 Corners and margins
-----------------------

Setup is checked at SS and hold at both SS and FF, with extracted parasitics.
The uncertainty is 35 ps for setup and 10 ps for hold in every mode. Derates
of 5% early and late apply to cells and nets. SLVT cells stay under 35% of all
cells and LVT is used freely.

9.2 Top ports
-------------

Every top data port has a flip-flop at its pin. The budget is the delay
outside the unit, counted from the mean clock arrival at the port flip-flops,
and the rest of the period is left inside. Every port is driven by a
``BUFx2_ASAP7_75t_L`` and every output carries 5 fF. The budgets are listed
below.

=====================  ============  ========  =======  ====================
Ports                  Clock         Period    Outside  Inside
=====================  ============  ========  =======  ====================
``l2_*``               ``core_clk``  1.176 ns  640 ps   536 ps
``disp_*``             ``core_clk``  1.176 ns  530 ps   646 ps
``arr_*``              ``core_clk``  1.176 ns  420 ps   756 ps
``ring_*``             ``ring_clk``  5.0 ns    2.0 ns   3.0 ns
other ports            ``core_clk``  1.176 ns  640 ps   536 ps
every port, ``shift``  both          10 ns     4.0 ns   6.0 ns
=====================  ============  ========  =======  ====================

9.3 Partition ports
-------------------

Every partition port is registered inside the partition. Each partition gets
35% of the period at its edges, so its port budget gives 65% of the period to
the outside (764 ps in ``func``, 6.5 ns in ``shift``). A path from one
partition to another then has 412 ps in the sender, 353 ps in the top and
412 ps in the receiver. The top's share covers the channel wire of about
200 um at most. Flat timing with the extracted parasitics of both levels
checks the split.

9.4 Crossings and sensor arcs
-----------------------------

Paths between ``core_clk`` and ``ring_clk`` are bounded by a maximum delay of
one core period (1.176 ns) that ignores clock latency, with hold not checked,
because each side samples them only after a synchronized request or
acknowledge (section 2.5). The
sensor's ``droop_alert`` leaves 661 ps to its capture flip-flop after the
setup uncertainty, and ``temp_code`` leaves 3.465 ns.

10. Verification
================

10.1 Reference model and testbench
----------------------------------

The reference model is a transaction-level SystemVerilog model run by the
testbench's scoreboard. It predicts the L2 messages, array deliveries and
register values from the descriptors, the snoops and the reset events. The
self-checking top-level testbench tests the partitions where they stand. Its
runs are listed below.

============  ================================================================
Run           Stimulus and checks
============  ================================================================
workload      sustained mix of load and store tiles with partners that never
              stall, tile rate, activity for power
strides       strides of 0, 1, 4, 64, 128 and 512 lines and a stride that maps
              every row to one set
same_set      operations on one set at gaps of 1, 2 and 3 cycles
snoop_data    snoops on lines in UD and WB, snoops meeting store rows still
              being filled, snoop latency, and last a snoop on a store row in
              UD while write-data credits are withheld, with a younger tile
              waiting on the line (also alone as snoop_order)
reuse         lines shared between tiles, with core stores arriving as snoops
snoop_storm   both snoop channels every cycle during a stream of load tiles
core_reset    core reset in mid-traffic, access in the first cycle after the
              link comes up, an L2 that drops l2_link_ack late
ring_reset    ring reset in mid-traffic, ring access in the first cycle after
              the node is out of reset, an answer that waits for a gap
              between passing packets
droop         droop alerts, stall of issue, sticky bit set and clear
ecc           injected single and double errors, counters, outcome of the
              lookup
backpressure  array not ready, credits withheld, pause
ordering      load and store tiles on one line, parked rows, final flag
============  ================================================================

More runs stand outside that list. Runs squash_storm, first_inject,
overflow_full, park_wake, request_order, reserve_bypass, storm_behind_stores,
snoop_data_behind_loads and the passing rate runs of section 5.1 are extra
benches of the top's sign-off. The rate runs that miss run in ``make
check-probes``. Run generations needs a build that counts
generations through 3 bits (define ``TOU_GEN_COUNT_BITS``) to reach slot
crossings in a few thousand cycles. It is one of the project's own checks
(``make check-generations``, seeds 1 and 2), apart from the sign-off, whose
mutants check reads the RTL without the define. They are listed below.

========================  ======================================================
Run                       Stimulus and checks
========================  ======================================================
first_inject              double-bit inject written as soon as the table clear ends,
                          taken by row 0 of a stride-4 tile in each bank, which then
                          answers SnpShared with SnpResp_I
generations               one slot through its whole generation count while snoops
                          keep a bank from scrubbing, core stores to the lines of the
                          slot's first tile when its generation comes round again
overflow_full             a younger tile holds both ways of a set and every overflow
                          entry below the reserve, and a row of a tile that is not
                          the oldest waits for a reserve entry until its tile is the
                          oldest
park_wake                 a row parked in place 1 behind a row of its line in place 2,
                          rows of the line in tile order
request_order             load rows behind a request table that held write-backs
                          fill, ReadShared in row order
reserve_bypass            the case of snoop_data with a load row behind a snoop on a
                          line in UD, on lines of bank 0, with the store row in way 0
                          and then in way 1
squash_storm              invalidating snoops on the rows of the oldest load tile while
                          the array and a response channel stall, completion bound of
                          section 5.4 after the last one
snoop_data_behind_loads   snoops answered with data while load tiles keep ``l2_rdat``
                          busy in every cycle, answer within 10 cycles, held
                          write-backs out within 300 cycles
storm_behind_stores       squash storms on a load tile with seven store tiles behind
                          it, completion bound of section 5.4
========================  ======================================================

The workload run prints ``FIGURE tile_cycles X``, the mean cycles per
completed tile after the first. Every run that measures snoops prints
``FIGURE snoop_cycles X``, its longest answer time for a snoop that met no
contention, and the limit of 10 cycles is held on the largest of them.

10.2 Protocol and pipeline models
---------------------------------

The coherence protocol and the bank pipeline are model-checked in Murphi
before the bank RTL is written. ``make model`` runs both with rumur outside
CI, compiling the generated C with -O2 -mcx16. The models are listed below.

==============  ==============================================  ===============
Model           Contents                                        Checks
==============  ==============================================  ===============
protocol model  message level, two tiles on one line, an L2     ownership,
                that sends core stores as snoops, every         data, order,
                unexpected message an error                     deadlock
pipeline model  one bank cycle by cycle, one set with its       ownership,
                ways, overflow store and request table, the     data, order,
                stalls and bypasses of section 4 only           deadlock
==============  ==============================================  ===============

Idle fields are left undefined to keep the state count down. A model that
runs past five minutes is cut down, and this section then says what it leaves
out. Each counterexample becomes a bench test. The results are listed below.

==============  ==============================  ===============================
Model           Result                          Decisions and omissions
==============  ==============================  ===============================
protocol model  no error in 1,355,260 states    decisions 1 to 9 of
                (53 s), and faults 1 to 6 each  Chiredzi-TOU protocol and
                end in its error                pipeline models, section 2. The
                                                row queue, flight times, ways,
                                                ECC and tiles of more than two
                                                rows are left out (section 5).
pipeline model  no error in 3,017,624 states    decisions 10 and 11 (section
                in shape 0 (162 s) and          2). One set, load rows only,
                2,800,141 states in shape 1     queues of one entry, an
                (67 s). Faults 1, 4 and 5 end   overflow store of 2 entries
                in their errors. Fault 6, no    too small for its reserve to
                overflow reserve, passes.       decide an outcome, deadlock
                                                judged on the oldest tile, and
                                                no registered wake (section
                                                5).
==============  ==============================  ===============================

10.3 Own checks
---------------

Short scripts of the project cover a scan shift simulation through every
chain, a four-state simulation with Icarus in which no control output is
unknown after reset, flat timing across the hierarchy, and each target that
the sign-off command does not measure. A slot generation crossing of
section 3.5 needs about a million cycles at 12 bits, so the bench reaches
it only in the 3-bit build of run generations.

11. Flow
========

Synthesis runs in OpenROAD-flow-scripts. The later stages are the project's
own Tcl scripts, each saving a database. They are listed below.

==========  ==================================================================
Stage       Work
==========  ==================================================================
synthesis   OpenROAD-flow-scripts, one netlist per level
floorplan   die, partition and macro placement, pins, keep-outs, found by
            query
power grid  M1 to M6 in the partitions, M7 to M9 at the top, sensor supply
            apart
placement   global and detailed placement
scan        scan flip-flop swap and chain stitching by database script, the
            flops behind one clock gate kept together in a chain
clock tree  LVT buffers with clock wires taken on M5, SRAM clock pins on the
            leaf net of their nearest flop, at the top registers on the
            nets between the tree's buffers moved to buffers of their own,
            partition clock pins delayed to the top's mean register
            latency, then the constraints are read again
repair      setup, then hold with the HB delay cells and the scan enable
            free, at SS and FF together, after the tree and after global
            routing
routing     global routing with part of each layer held back (by layer in
            the partitions, 0.25 at the top, where M8 is named at no
            capacity so that M7 stays open over the partitions), clock
            nets on M4 to M6 in the row buffer and M5 to M7 at the top,
            then detailed routing
ECO         on the routed database with extracted wires: in the first
            round the nets left with a router violation, and clock nets
            between tree buffers with over 20 um below the clock layers,
            lose their wires; port registers over 48.8 ps from the mean
            clock arrival join a leaf net nearer it (same clock gate, at
            most four to a leaf); clock nets with a pin slew over 70 ps at
            SS split, each SRAM clock pin on a buffer of its own; then
            slew (no margin), setup and hold repair at SS and FF, an HB
            delay cell in front of each endpoint that the hold repair left
            under its margin, and the touched nets routed again; up to two
            rounds
finishing   floating tie cells removed, fill, GDS, LEF, Liberty, netlist,
            SPEF and SDC views
==========  ==================================================================

The banks and the row buffer are built first. Their abstracts and their
Liberty views are written one corner per session, and then the top is built.
Sign-off runs ``signoff run`` for ``tou_bank``, ``tou_rowbuf`` and
``tou_top``.

11.1 RTL freeze
---------------

The RTL is frozen at commit 83c882b. It holds the fix for review
finding A1 and a rewrite of one assignment in ``tou_top_request`` that the
four-state simulation needed. A later RTL change needs a reason from a
report, a review or a failing test, and that reason is recorded with the
change in the design review table.

The bypass of rows parked one to three cycles ahead (section 3.4) was added
to ``tou_bank`` after the freeze, because the bench run park_order hung the
frozen RTL (design review case A4).

Commit 25cf582 changed assertions only. Gate simulation from an all-ones or
random start (run R1) fired them before reset had acted, because each was
disabled by a reset taken from a flip-flop. Every module now holds its
assertions off until its reset has been low once, and the synthesized logic
is unchanged.

``tou_top_split`` takes the width of its generation count from the define
``TOU_GEN_COUNT_BITS`` when it is set, and clears the higher bits of the
generation at each advance. Without the define the count is the whole
12-bit field, as at the freeze. The change was made because design review
case S5 had no bench test, since a crossing at 12 bits needs about a
million cycles. Generic synthesis of the module by Yosys gives the same
netlist with and without the change.
