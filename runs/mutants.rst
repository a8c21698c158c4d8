.. ============================================================================
.. mutants.rst : Mutant runs of the top-level testbench
.. ============================================================================

===================================
Run M1: mutants of the whole design
===================================

1. What was run
===============

``signoff run signoff/tou_top.toml --only lock,design,bench,mutants -j 6``
drew 30 mutants over all modules and 20 in control logic, and ran every bench
run on each. The bench covers every partition where it stands, so the top's
draw covers the banks and the row buffer too.

2. Results
==========

The two rounds are listed below. The bar is 26 of 30 and 14 of 20. The
second round ran on f609d7a with the bank's pipeline change of the next
commit already in the working tree (marked +).

==========  ==========  =========  =============  ========
Bench       RTL         All        Control logic  Time
==========  ==========  =========  =============  ========
0416b09     b33067c     20 of 30   passed         725 s
934e568     f609d7a+    26 of 30   18 of 20       607 s
99d5abf     83c882b     27 of 30   18 of 20       1,025 s
==========  ==========  =========  =============  ========

The third round ran with coverage at RTL freeze (``--only
lock,design,bench,coverage,mutants -j 3``). The bench then covered 99.06% of
lines (2,097 of 2,117) and 98.29% of branches (691 of 703), against a bar of
90%. The uncovered branches are the reset synchronizer's test-mode bypass,
the L2 dropping its link acknowledge while the link is up, a ring header
without a data flit, a slot generation crossing (review case S5), four bank
bypass and parking branches that the ports cannot steer, and the ring node's
wait for an earlier acknowledge to fall. One more mutant was proved
equivalent.

3. Causes and fixes
===================

The first round showed that the bench never checked the answer to a
non-invalidating snoop of a held line, so a way whose writes were lost (its
SRAM write enable inverted) went unseen: every snoop then missed and was
answered SnpResp_I, which the bench accepted. The L2 model now requires
SnpResp_SC for a SnpShared on a line that a live row holds in SC. The strides
run now fills a set in every bank and snoops every line, which reaches the
overflow store's upper entries, and a stride-0 store waits behind held
write-backs. The snoop_data run snoops every line left in WB in one burst, and
the core_reset run holds CompAcks back in the unit with missing response
credits when the reset comes.

4. Survivors
============

Three mutants of the draw over all modules survive in the third round, the
first, third and fourth below. The second survived the earlier rounds:

* a generation bit (bit 8) of the bank's row input stuck at 0, which shows
  only after 256 tile completions in one slot, beyond the bench's time budget
* a bit of the row buffer's stride-0 row compare, which changes only row code
  33, a code that no request carries
* one free bit of the overflow store stuck at 0, because only the oldest tile
  allocates there and it needs at most 30 of the 32 entries
* the wake condition of the second park entry, which needs three parked rows
  in a particular order that no run builds yet

Two control mutants survive: the last-write register's reservation bypass
(``lw1_reserve_change``) and the choice of the scrub way. Mutant 27 (a winner
bit of the snoop-answer arbiter) was caught only in the second round, probably
by a watchdog, because it changes fairness only. Its catch is weak.

==================================
Run M2: mutants of the lookup bank
==================================

1. What was run
===============

``signoff run signoff/tou_bank.toml --only mutants -j 3`` mutates the bank
module, which stands four times in the top-level testbench, and runs the
12 listed runs against each of 30 mutants drawn over the bank's modules and
20 in its control logic. The draw is the same as that of run R1, because only
the testbench changed. ``--seed 2`` gives another draw, which was run once on
the same testbench. The bench and coverage were checked at the top with
``signoff run signoff/tou_top.toml --only bench,coverage -j 3``.

2. Results
==========

The bank's figures before and after the testbench changes of this run are
listed below. The bars are 26 of 30 and 14 of 20. The first row is from
run R1, and the others ran on b519b9c with the testbench changes in the
working tree (marked +).

===============  ===========  ==========  =============  ========
Draw             Bench        All         Control logic  Time
===============  ===========  ==========  =============  ========
default          run R1       21 of 30    17 of 20       2,398 s
default          b519b9c+     27 of 30    20 of 20       291 s
``--seed 2``     b519b9c+     23 of 30    20 of 20       350 s
===============  ===========  ==========  =============  ========

Two mutants of the default draw were proved equivalent, as before. The draw
of seed 2 misses the bar. Its seven survivors are a free bit and a handover
of the overflow store, the reservation of the second last-write register, a
location bit of the request table lookup, bit 51 of way 0's read word and of
the corrected word that is written back, and the snoop run count that gives
rows their turn. They are not yet answered by tests. All 12 runs pass at the
top, and the bench covers 99.07% of lines (2,125 of 2,145) and 98.33% of
branches (705 of 717). The runs take 6.1 s of simulation together.

3. Causes and fixes
===================

The injected errors landed in way 0 of every bank, and snoops read them soon
after the injection. Way 1's syndrome, an injection into a second write one
or two cycles after the first, and a scrub that loses its place when another
operation takes the pipeline therefore went unseen. The ecc run now injects
three times under control. A single-bit error goes into set 50 of every bank
while probe snoops pause the scrub every 40 cycles, and ``ECC_CORR`` must
count all four. A single-bit error goes into way 1, under a tile held live in
way 0 of the same sets, and every line of both tiles must answer SnpShared
with SnpResp_SC while ``ECC_UNCORR`` stays 0. Double-bit errors go into
stride-4 tiles, whose rows reach their bank in consecutive cycles, and rows 1
to 31 must still answer SnpShared with SnpResp_SC.

Snoops on lines in WB never met request table entries 23 and 29, which two
of the survivors changed. The snoop_data run now fills all 32 entries of one
bank in WB with a stride-4 store tile whose CompDBIDResp are held, and snoops
every line. The L2 model accepted a CleanUnique up to 64 cycles after the
unit had answered its line SnpResp_I. It now accepts one only in the cycle
of the answer, which is what the interface specification, section 8, row 5
allows. A new case of snoop_data holds the upgrades of 32 store rows of one
bank in its request queue, snoops two of the lines, and requires exactly two
MakeUniques and 30 CleanUniques.

No run parked three rows of one line behind each other while a lower place
was freed, or woke a row in place 1 while place 0 held a row of the next
generation. The ordering run now parks a row of another line in place 0 and
three rows of one line behind each other in places 1 and 2, frees place 0,
and parks a fourth row of the line there. Stride-0 tiles ahead of them set
the slots, so that the fourth row is one generation ahead of the row in
place 1.

Each new check was seen to fail on a mutant or on a deliberately wrong
stimulus. They are listed below with the first lines of the failing runs,
and the mutant numbers are those of ``mutants/mutants.csv``.

==========================  ============  =====================================
Check                       Run           Failed on
==========================  ============  =====================================
snoop data, full table      snoop_data    mutant 1, ``SnpRespData of line
                                          00008000384 does not carry tile 3
                                          row 23``
data answers, full table    snoop_data    two of the 32 write-backs not held,
                                          ``30 of 32 snoops on a full request
                                          table got data``
CleanUnique after answer    snoop_data    mutant 106, ``CleanUnique for line
                                          0000c0004f0, which the unit does not
                                          hold``
queued upgrade counts       snoop_data    mutant 108, ``29 CleanUnique and 3
                                          MakeUnique for queued store rows``
``ECC_CORR``, paused scrub  ecc           mutant 92, ``ECC_CORR is 0 after
                                          scrub passes over single-bit errors``
errors in way 1             ecc           mutant 24, ``SnpShared on line
                                          10000001200, held SC for a live load
                                          row, answered 0``
double-bit inject, rows     ecc           mutant 25, ``SnpShared on line
                                          10000004004, held SC for a live load
                                          row, answered 0``
``ECC_UNCORR``, double-bit  ecc           inject code 0 written instead of 2,
                                          ``ECC_UNCORR 0 and ECC_CORR 8 after
                                          double-bit errors``
order of parked rows        ordering      mutant 3, ``ReadShared for tile 31
                                          row 0 (line 0000800032c) before older
                                          load tile 30 completed``, and mutant
                                          29, which hangs the run
==========================  ============  =====================================

4. Survivors
============

Three mutants of the default draw survive:

* ``s4_reserve_after`` stuck at 0, which only wakes rows parked for space
  early, or frees a way whose refetch dies within three cycles of taking it.
  No listed run differs from the unmutated design even in its cycle count.
* bit 9 of the generation stored in request table entry 10 stuck at 0, which
  shows only after 512 completions in one slot (4,096 tiles, about 260,000
  cycles), beyond the time budget
* ``lw2_way[1]`` stuck at 0, which is equivalent with ``TRACK_WAYS`` at 2,
  because every way written in stage 4 is 0 or 1. Its proof did not finish.

5. Parked-row fault
===================

The first form of the parked-row case found a fault of the frozen RTL. When
two rows of one line reach the bank three cycles apart, the second compares
the parked rows in stage 1 before the first has parked in stage 4, so both
park as the tail of the line. A later row of the line then parks behind the
first, wakes with the second, and goes first if its place is lower. The
second row then waits for the younger tile, and the unit hangs. Rows one and
two cycles apart meet the same blind window.

The bank now bypasses the parking space as it bypasses the ways, the
overflow store and the request table (design review case A4). A row of the
same line that parks one to three cycles ahead is taken from stage 4 or from
the first last-write record, and the new row parks behind it. The run
``+test=park_order`` repeats the case. Its results on both versions of the
RTL are listed below.

======  ======  =============================================================
RTL     Result  Run's own lines
======  ======  =============================================================
frozen  fail    ``ERROR cycle 3731 bench: rows parked behind each other on
                one line: 2 tiles and 0 descriptors left after 3000 cycles``
fixed   pass    ``INFO run park_order: 1890 cycles, 9 tiles`` and
                ``BENCH PASS``
======  ======  =============================================================

The figures on the fixed RTL are listed below. The bench and coverage were
run at the top, and the mutants at the bank with the default draw.

=============================  ============================  =================
Check                          12 listed runs                With park_order
=============================  ============================  =================
Bench                          all pass                      all 13 pass
Lines covered                  98.80% (2,131 of 2,157)       98.93% (2,134)
Branches covered               98.06% (709 of 723)           98.20% (710)
Mutants, all                   27 of 30                      27 of 30
Mutants, control logic         19 of 20                      19 of 20
=============================  ============================  =================

park_order stays outside the sign-off list, because the bench may have at
most 12 runs and the design check fails with 13. The ordering run keeps the
case with a gap of 20 cycles, which the frozen RTL passed as well. Distance
1 is reached by the ordering run, where two stride-0 rows of line
00005000200 parked one cycle apart and now park behind each other, but that
run passes either way. No run reaches distance 2, whose branch is the one
new line left uncovered.

The edit moved one mutant of the control draw from request table entry 13
to entry 14. Losing the mark of a CleanUnique that must leave as a
MakeUnique survives there, because the queued upgrade case of snoop_data
snoops only the lines of two entries. On the frozen RTL the same change in
entry 14 passes snoop_data too, while in entry 13 it fails. The other
three survivors are those of section 4.

6. Weak points
==============

Some of the catches rest on the order of earlier work in their runs. The
full request table case catches mutant 1 only because its tile takes slot 3,
the queued CleanUnique case needs rows to take request entries in row order
(the array model's shuffle is off), and the parked-row case aligns its tiles
to slots with stride-0 tiles ahead of it. Mutant 29 is caught by the run's
wait limit, not by an order check, because the L2 model books a ReadShared to
the oldest row that has none and cannot tell which tile sent it.

=======================================================
Run M3: queued upgrades and the bypass of parked rows
=======================================================

1. What was run
===============

Two cases of the testbench changed, and the RTL is that of 1e8a90a. The
testbench of 000f01f is the one before the change, and that of d5b7f65
holds it. Both levels were checked before and after the change with
``signoff run signoff/tou_bank.toml --only bench,coverage,mutants -j 3`` and
``signoff run signoff/tou_top.toml --only bench,coverage,mutants -j 3`` on
the default draw. The runs before the change used an export of 000f01f, and
each run wrote to its own ``--out`` folder outside the checkout. Each new
check was also run alone on copies of the RTL with one hand-made change
each, built with Verilator as the bench check builds it.

2. Results
==========

The figures before and after the change are listed below. The bars are 26
of 30 and 14 of 20 mutants and 90% of lines and branches. Simulation time is
that of the 12 runs at the top.

==========================  =======================  =======================
Check                       000f01f                  d5b7f65
==========================  =======================  =======================
Bench, 12 listed runs       all pass                 all pass
Mutants, all (bank)         27 of 30                 27 of 30
Mutants, control (bank)     19 of 20                 20 of 20
Mutants, all (top)          26 of 30                 26 of 30
Mutants, control (top)      18 of 20                 18 of 20
Lines, bank                 97.91% (935 of 955)      98.53% (941 of 955)
Branches, bank              96.62% (257 of 266)      97.37% (259 of 266)
Lines, top                  98.80% (2,131 of 2,157)  99.07% (2,137 of 2,157)
Branches, top               98.06% (709 of 723)      98.34% (711 of 723)
Simulation time             4.7 s                    6.0 s
==========================  =======================  =======================

The bank's run before the change reported:

.. code-block:: text

   survivor 107 (control): rtl/bank/tou_bank_request_table.sv:195: 'copy_lost
   && (write_index == 5'(entry))' stuck at 0 as the condition of
   'clean[entry] <= 1'b0;', in the logic of u_request_table.clean

After it, mutant 107 fails snoop_data, and every other verdict of both
draws at both levels is unchanged. The bank's three
survivors are those of run M2, section 4. Lines 1058 and 1062 of
``tou_bank.sv`` (the parked-row bypass at distances 3 and 2) are now covered
at both levels.

3. Causes and fixes
===================

Mutant 107 keeps the clean mark of request table entry 14 when a snoop
answers SnpResp_I for its line, so the queued CleanUnique of that entry is
not turned into a MakeUnique. The queued upgrade case of snoop_data snooped
only the lines of entries 13 and 20. It now runs twice, and snoops every
second line from row 1 and then from row 2, so every entry from 1 to 31 is
snooped once and left alone once. The counts must be 16 MakeUnique and 16
CleanUnique, then 15 and 17. The L2 model's rule that no CleanUnique may
follow the answer catches the mutant before the counts do.

The ordering run now holds the case of park_order, in which rows of one line
reach the bank three cycles apart at the dispatch rate. Three more forms put
a stride-4 tile in another bank ahead of the rows of the line, so that the
split picks them back to back. Their rows reach the bank one cycle apart, two
cycles apart with a stride-0 row of a third bank between them, and in the
last form a fourth row follows one and two cycles after the rows ahead of
it. The fourth row then meets stage 4 and last-write register 1 at once, and
the newer must win. A wrong tail in any form hangs the unit, which the run's
wait reports. The ordering run grows from 5,623 to 9,428 cycles and
snoop_data from 5,874 to 7,013, against limits of 16,000.

4. Checks seen to fail
======================

Each change below was made in a copy of the RTL and run with the testbench of
this run. The first lines of the failing runs are listed.

================================  ==========  ================================
Change of the RTL                 Run         Failed with
================================  ==========  ================================
mutant 107, entry 14              snoop_data  ``CleanUnique for line
                                              0000d000559, which the unit
                                              does not hold``
distance 1 bypass removed         ordering    ``rows parked behind each other
                                              on line 000110006b9: 2 tiles
                                              and 0 descriptors left after
                                              3000 cycles``
distance 1 place from the lookup  ordering    as above, line 000110006b9
distance 2 bypass removed         ordering    as above, line 0001200071e
distance 2 place from the lookup  ordering    as above, line 0001200071e
distance 3 bypass removed         ordering    as above, line 00010000654
distance 3 place from the lookup  ordering    as above, line 00010000654
distance 3 wins over distance 2   ordering    as above, line 00013000783
frozen RTL, 665c015               ordering    as above, line 00010000654
================================  ==========  ================================

The run park_order fails on the distance 3 changes and on the frozen RTL only,
so the ordering run now covers it and more. With Verilator seeds 1 to 5 the
ordering run passed on the RTL and reached all three distances, and with
seeds 2 and 5 each bypass removal and the swapped priority still failed it.

5. Not checked
==============

The draw of ``--seed 2``, gate simulation of the longer runs, and the other
checks of both levels were not run. The top's draw stays at its bar of 26 of
30. Its survivors are bit 8 of the bank's row generation and the wake of a
park entry, both as in run M1, a free bit of the overflow store, and the
winner bit of the snoop answer arbiter (mutant 27 of run M1). Its two
control survivors are ``lw1_reserve_change`` and the choice of the scrub
way. None of them is answered here.

The new catches rest on hangs, as in run M2, because the L2 model cannot tell
which tile sent a ReadShared. The distances depend on the split picking rows
back to back behind a 32-row tile and on the four lines from ``other``
folding to four banks. No run can see the distance that it reached, because
the bench does not look inside the unit, so a change of the split's rate or
of the bank hash would move the cases silently. Coverage of lines 1058 and
1062 of ``tou_bank.sv`` is the only watch on this. The queued upgrade case
assumes that row r takes request table entry r, which holds while the table
is empty and the array's shuffle is off.

The design review table, case A4, still names distance 2 as open.

===========================================================
Run M4: the bank's second draw, ECC tags and snoop shares
===========================================================

1. What was run
===============

The testbench changed and the RTL is that of b9faf80. Neither the RTL nor
the testbench changed between d5b7f65 and b9faf80, so the default draws
before the change are those of run M3. The draw of ``--seed 2`` was run at
the bank before and after the change, and the default draws at both levels
after it, with the commands below. Each run wrote to its own ``--out``
folder outside the checkout.

.. code-block:: text

   signoff run signoff/tou_bank.toml --only bench,coverage,mutants --seed 2 -j 2 --out OUT
   signoff run signoff/tou_bank.toml --only bench,coverage,mutants -j 2 --out OUT
   signoff run signoff/tou_top.toml --only bench,coverage,mutants -j 2 --out OUT

Each new check was also run alone on a copy of the RTL or of the testbench
with one hand-made change, built with Verilator as the bench check builds
it.

2. Results
==========

The figures before and after the change are listed below. The bars are 26
of 30 and 14 of 20 mutants and 90% of lines and branches. Lines and branches
of the bank are counted in the bank's check and those of the whole design in
the top's. Simulation time is that of the 12 runs in the bank's check of
``--seed 2``.

===============================  =======================  =======================
Check                            before (b9faf80)         after
===============================  =======================  =======================
Bench, 12 listed runs            all pass                 all pass
Mutants, bank, ``--seed 2``      23 of 30                 27 of 30
Control, bank, ``--seed 2``      20 of 20                 20 of 20
Mutants, bank, default           27 of 30                 27 of 30
Control, bank, default           20 of 20                 20 of 20
Mutants, top, default            26 of 30                 26 of 30
Control, top, default            18 of 20                 18 of 20
Lines, bank                      98.53% (941 of 955)      98.53% (941 of 955)
Branches, bank                   97.37% (259 of 266)      97.37% (259 of 266)
Lines, top                       99.07% (2,137 of 2,157)  99.07% (2,137 of 2,157)
Branches, top                    98.34% (711 of 723)      98.34% (711 of 723)
Simulation time                  6.2 s                    6.8 s
===============================  =======================  =======================

Before the change the draw of ``--seed 2`` left the seven survivors of
run M2. After it the bank reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 462 s
           note: survivor 0 (all): rtl/bank/tou_bank_overflow.sv:108: '!live[entry]' stuck at 0, in the logic of u_overflow.free
           note: survivor 2 (all): rtl/bank/tou_bank_request_table.sv:230: bit 2 of 'lookup_location | location[entry]' inverted [...]
           note: survivor 21 (all): rtl/bank/tou_bank_overflow.sv:58: 'handover_index == 5'(entry)' stuck at 0 [...] g_entry[22].released

Every mutant that was caught before is still caught, in both draws at both
levels. The snoop_data run grows from 7,013 to 9,411 cycles, snoop_storm from
1,813 to 2,030 and ecc from 6,282 to 7,366, against limits of 16,000, 10,000
and 16,000.

3. Causes and fixes
===================

Mutants 10 and 23 clear bit 51 of a table word, which is bit 28 of the tag
(line bit 37). Mutant 10 does it in way 0's stage-3 copy of the read word,
which feeds the corrected word but not the tag compare. Mutant 23 does it in
the corrected word that is written back after an ECC error. Both therefore
change only words that are written back, and every line of the ecc run had
bit 37 at 0. The ecc run now also uses lines whose bits 27 to 32 and 36 to
41 are ones. These bits cancel in the line index, so such a line keeps the
bank and set of the line without them. A load tile leaves such lines SC in
way 0, the scrub clears their dependents, and a store tile on the same lines
must then send 32 CleanUnique and no MakeUnique. The tile in way 1 of the
single-bit case takes such lines as well, and both tiles are snooped twice,
so that the second SnpShared reads the word that the first wrote back.

Mutant 19 lets a waiting row take the pipeline after one snoop instead of
three, so the rows get half of the pipeline instead of a quarter
(Chiredzi-TOU design specification, section 4.1). The snoop storm spreads
its snoops over four banks and never fills the pipeline of one, so the share
was not measured. The snoop_storm run now ends with both channels snooping
lines that bank 0 misses while the rows of a stride-4 load tile wait there.
Between the tile's first and last ReadShared the bank must answer at least
0.7 snoops per cycle, and the 32 rows may take at most 144 cycles, four for
each row and 16 to spare. The unmutated bank answers 0.75 snoops per cycle
over 124 cycles.

Mutant 1 inverts the reservation that the second last-write record gives a
way in the stage-3 view, three cycles after the write. An allocation changes
a reservation too, but a lookup of the same line then meets its request
table entry first. A snoop that takes a line in UD frees the way without
writing it, and a row of that line three cycles behind the snoop then
misses the store row's way. It takes the other way of the set, the line
stands in both ways, and a later SnpShared finds the copy in state I first.
No run had a load row follow such a snoop that closely. A new case of
snoop_data does it five times. A stride-0 store row reaches UD with its
WriteBackFull held in the bank, because two load rows of the bank fill the
top's request queue while the L2 holds its request credits. A stride-0 load
of the line is dispatched 1 to 5 cycles before a SnpShared that takes the
line, which puts its row from four or more down to one cycle behind the
snoop in the bank. With the load held live at the array, a second SnpShared
must find the line SC, and no WriteBackFull may reach the L2. The L2 model
can now pass a set number of request credits while it holds them
(``req_credit_passes``), so the credits are spent down once for the five
delays.

4. Checks seen to fail
======================

Each change below was made in a copy of the RTL or of the testbench and run
with the testbench of this run. The first lines of the failing runs are
listed, and mutant numbers are those of the draw of ``--seed 2``.

================================  ===========  ===============================
Change                            Run          Failed with
================================  ===========  ===============================
mutant 10                         ecc          ``0 CleanUnique and 32
                                               MakeUnique for store rows on
                                               lines that a scrub passed over
                                               SC``
mutant 23                         ecc          ``SnpShared on line
                                               2f1f8001200, held SC for a live
                                               load row, answered 0``
mutant 19                         snoop_storm  ``one bank answered 0.52
                                               snoops per cycle while its
                                               rows waited``
row turn withheld 1 cycle in 3    snoop_storm  ``rows of one bank took 188
                                               cycles under snoops, more than
                                               four cycles each``
mutant 1                          snoop_data   ``SnpShared on line
                                               00049001ccd, held SC for a live
                                               load row, answered 0``
testbench without the queue rows  snoop_data   ``5 WriteBackFull left, so some
                                               snoops did not meet their store
                                               row in UD``
================================  ===========  ===============================

The sign-off run caught the four mutants in the same runs with the same
first lines. Mutant 1 is caught at delay 3, where the load row is three
cycles behind the snoop, and it was caught there with Verilator seeds 1 to 5.
The unmutated RTL passed the three changed runs with the same seeds.

5. Survivors
============

The three survivors of ``--seed 2`` each take one entry of the overflow
store out of use, and change nothing else. Mutant 0 keeps entry 14 from
being free once it has been written, unless a snoop invalidates it. Mutant
21 keeps entry 22 reserved after a snoop takes a row in UD out of it.
Mutant 2 flips bit 2 of the location that request table entry 8 reports,
so the same snoop releases the entry four places away and the row's own
entry stays reserved. Each is caught only by a case in which the oldest tile
needs a new overflow entry while every other entry is held.

No such case was found. Only the oldest tile allocates a new overflow
entry, and its own rows need at most 30 of them, because each set has two
ways. Younger tiles hold entries only by taking lines that earlier tiles left
in the store, and rows are picked in tile order, so younger rows can pass
the oldest tile's rows only while those are parked. With four parking
places the oldest tile then needs at most two new entries while younger
tiles hold at most 30, so the store fills exactly. The mutants are not
equivalent, because a unit that needs every entry would hang with them.
A case needs two rounds of parked rows that younger rows pass in a chosen
order of places, and it was not written. The default draw's three survivors
are those of run M2, section 4.

6. Not checked
==============

The top's draw of ``--seed 2``, gate simulation and the other checks of both
levels were not run. The top's survivors are those of run M3, section 5.
With ``lw1_reserve_change`` held at 0 in every bank of a copy of the RTL,
snoop_data fails at delay 4 (``SnpShared on line 0004a001d32 [...]
answered 0``), where the load row is two cycles behind the snoop. That line
folds to bank 1, and the top's control survivor sits in bank 0 only, so it
still survives. Lines that fold to bank 0 may catch it, but they were not
tried.

The distances of the new snoop_data case rest on the dispatch and split
latencies and on the odd cycle of its pushes. No run can see them, because
the bench does not look inside the unit, and only the catch of mutant 1
shows that distance 3 is reached. The one-bank share rests on the L2 model
keeping the bank's snoop queue full, which the rate of 0.75 shows.
