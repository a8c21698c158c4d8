.. ============================================================================
.. eco-route.rst : ECO stage on the routed bank
.. ============================================================================

==========================================
Run E1: ECO stage on the routed bank
==========================================

1. What was run
===============

The 5_eco stage was run on a copy of the bank's routed database of run R3
(``5_route.odb``, routed with no violation). The stage extracts the layout,
repairs slew, setup and hold at SS and FF, legalizes the changed cells,
removes the wires of the nets that the repair touched and routes them
again. The final run used the repair of b823386 and the stage script of
this record, on 4 threads:

.. code-block:: text

   env LEVEL=tou_bank BUILD=<scratch> THREADS=4 CORNERS="SS FF" \
     openroad -no_init -exit -threads 4 flow/scripts/eco.tcl

The figures per corner were read afterwards in a separate session from the
database and the SPEF that the stage wrote.

2. Cause
========

The first run reported 772 touched nets and no wire removed. The wires had
been removed, by the incremental global router, which destroys the wire of
every net it was told of during the repair. With the first script the block
had 34,717 routed nets before the repair and 34,039 after
``global_route -end_incremental``, so the stage's own count came too late
to see it.

The million violations came from the extraction. ``extract_parasitics``
orders every wire again (all 34,717 nets are marked ordered afterwards),
and the detailed router reads ordered wires back with shorts and min-area
errors everywhere. The router's own check on a 20 by 20 um window of the
routed bank is listed below.

===============================  =========================================
Database                         Markers in the window
===============================  =========================================
As routed                        47
After extraction                 10,000 or more each of shorts, min area
                                 and rect only, 5,320 metal spacing
After extraction on wire copies  47
===============================  =========================================

A run of the stage with locked cells but the old extraction reached
646,348 violations at 30% of iteration 0 and was stopped, as the first
run had reached 633,129.

With clean wires the router went on to stop with DRT-1231 in iterations 0
to 2, on nets that the repair had not touched. Those iterations read every
kept wire in windows of 7 gcells. Where the first route had split an M2
wire on a window edge inside the M2 bar of a flop pin, the pin is tied to
both windows, and where all its access points lie on one side the router
has none to offer in the other. On ``u_overflow.g_entry[6].stored_tag[9]``
the D bar runs from x = 19.940 to 20.092 um, the wire ends on the edge at
19.950 um and the pin's access point lies at 20.061 um. Four such nets
(one D and three SE pins) stopped the router one at a time in the earlier
runs, each stop after 25 to 60 minutes of routing.

3. Fix
======

The stage script now does the following:

* It extracts each net on a copy of its wire and attaches the router's
  own wire again afterwards, with no parasitics left in the database.
* It records every placement, pin list and wire before the repair, and
  locks every cell that the repair left unchanged around
  ``detailed_placement``.
* It runs the incremental global router with ``-allow_congestion``, so that
  no net is taken up for congestion, and detaches the wires of untouched
  nets over ``-end_incremental``, since the router also removes the wires of
  nets whose cells the repair changed and then restored.
* It stops unless every touched net is without a wire and every other net
  keeps its own.
* It removes in advance the wires that end on a window edge of iterations
  0 to 2 inside a pin's M2 bar away from the pin's access points, and
  should DRT-1231 still occur, it removes the named nets' wires and routes
  again after ``pin_access``.
* It stops unless the router ends with no violation and every touched net
  has a wire.

4. Results
==========

The stage's lines of the final run are:

.. code-block:: text

   [INFO FLW-0110] Routed: setup WNS -20.5 ps, hold WNS 1.1 ps, 0 slew violations.
   [INFO FLW-0111] 144 nets touched by the repair (65 new, moved or resized cells): 127 wires removed by the global router, 0 here, 17 nets without a wire before.
   [INFO FLW-0116] 34590 of 34717 routed nets keep their wires, 0 were removed by the repair.
   [INFO FLW-0121] Wire of net3485 removed, it ends on a window edge inside u_overflow.g_entry\[6\].stored_tag\[9\]$_DFF_P_/D away from the pin's access points.
   [INFO DRT-0199]   Number of violations = 2173.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0118] Routing ended after 1 attempts (0 more wires removed) with 0 violations and 0 touched nets without a wire.
   [INFO FLW-0113] After the repair: setup WNS 1.0 ps, hold WNS 3.6 ps, 0 slew violations.

The repair inserted 13 buffers on 7 slew violations and 4 hold buffers,
and resized 48 cells (8 up, 40 in threshold voltage). FLW-0121 named 6
nets in all. The extracted figures before and after the stage are listed
below. The wire length before is that of the run R3 record, the one after
is the router's own.

===========================  ==============  ==============
Figure                       5_route.odb     5_eco.odb
===========================  ==============  ==============
Setup WNS at SS              -20.5 ps        +1.0 ps
Setup TNS at SS              -43.3 ps        0
Hold WNS at FF               +1.1 ps         +3.6 ps
Hold WNS at SS               +25.4 ps        +25.0 ps
Slew and load violations     0               0
Router violations            0               0
Instances                    36,204          36,221
Wire length                  270,183 um      270,278 um
===========================  ==============  ==============

The worst setup path now ends at ``sdat_valid`` (+1.0 ps), so the rerouted
nets took about 30 ps of the repair's margin (+31.6 ps in its own
estimate).

The router's iterations are listed below.

==========  ==========  =========
Iteration   Violations  Elapsed
==========  ==========  =========
0           2,173       25.9 min
1           756         26.7 min
2           703         18.2 min
3           81          17.5 min
4 to 6      7 to 2      13.3 min
7           0           21.0 min
==========  ==========  =========

The stage took 2 h 09 min on 4 threads, of which pin access took 4 min
and the router 2 h 03 min, with a peak of 15.0 GB.

5. Open points
==============

The reroute takes far longer than its 144 nets call for. Iterations 0 to
2 go through every window of the block, and iteration 0 left 2,173
violations, which took seven more iterations to clear. Which nets they lie on was not
established. The router's check of the routed bank found its 47 markers mostly
on the window edges, which points at the kept wires as read back, but the
check of the whole block was stopped at 27 GB and not repeated. Because
of the 15 GB peak the stage must not run beside a full route.

The retry after DRT-1231 ran in two earlier runs, which were stopped before
their end (one when a sign-off run took the machine's memory, one to extend
the check of window edges), and the final run did not need it. The stage
was not run on the row buffer or the top, the final stage and sign-off were
not run on ``5_eco.odb``, and timing in the shift mode was not checked.

==============================================================
Run E2: the ECO stage on the routed partitions of run D1
==============================================================

6. What was run
===============

The stage ran on the routed databases of run D1 (``5_route.odb`` of both
partitions, routed with no violation), by hand with ``build/stage.sh`` on 6
threads, the two partitions side by side. The stage keys were not used, so
these are by-hand runs of the stage scripts, not runs of ``make``. Round 1
of the bank used the stage as committed in 3f0f83c apart from its rounds
(one round, with the incremental global router); round 1 of the row buffer
used the stage without the incremental global router (section 8), again one
round. Round 2 of each ran the stage of 3f0f83c on the round-1 result
(``ECO_SOURCE=5_eco ECO_ROUNDS=1``).

7. Clock pin slew
=================

Sign-off of run D1 read clock pin slews of 81.6 ps (bank, 12 pins) and
205 ps (row buffer, 23 pins) at TT against 60 ps. The stage's own extraction
gives the same slews as sign-off's parasitics (the via resistances are the
platform's in both), 1.36 times as fast at TT as at SS on these pins.

=============  ==============================  ====================================
Level          Nets over 70 ps at SS           Cause
=============  ==============================  ====================================
bank           ``clknet_leaf_17`` (12 flops,   two SRAM clock pins of 25 fF each
               111.1 ps), ``clknet_leaf_77``   on a BUFx8 leaf, against about
               (3 flops, 110.8 ps)             0.5 fF for a flop
row buffer     ``clknet_leaf_44``, ``_71``,    the same, two SRAMs each
               ``_110`` (108 to 123 ps)
row buffer     ``clknet_1_0_0_u_wdat.data_clk``  one flop directly on a first-level
               (215.8 ps)                      net of 13 buffers, 65 um across
row buffer     two ``u_rd_queue`` gated nets   two flops on a net of 9 buffers
               (99 to 104 ps)
=============  ==============================  ====================================

The tree stage hangs each SRAM clock pin on the leaf net of its nearest
flop after the tree is built (``cts.tcl``), and the tree builder does not see
that load. The stage now moves the register sinks of such a net to new
buffers driven from the driver's own input net, so that they keep the same
number of buffers from the root, and gives each SRAM clock pin a BUFx16f of
its own (``clock_repair.tcl``). Flops are cut into groups of at most 8 and
16 um (half perimeter), and where the net drives other buffers all of its
registers move. The bank's worst pin went to 43.8 ps at SS in the placement
estimate, the row buffer's to 66.1 ps.

8. The incremental global router on a routed database
=====================================================

The row buffer's first two attempts stopped during setup repair with
GRT-0703 (no route segment reaches a pin position). Scratch runs on the
routed row buffer, with sign-off's SS parasitics read and the same repair,
gave these results:

===============================================  ==========================
Set-up before ``repair_timing -setup``           Result
===============================================  ==========================
incremental router started, ``repair_design``     GRT-0703
incremental router started, no ``repair_design``  RSZ-0074 (a tree from global
                                                 routes reaches 1 of 10 pins
                                                 of ``_00010_``)
the same after a full ``global_route``           GRT-0703 or RSZ-0074
the new buffers legalized first                  GRT-0703
parasitics source set to placement               GRT-0703
no incremental router (SPEF or placement         passes
source)
===============================================  ==========================

Started on a routed database, the incremental router holds no usable route
for a net that has a wire, and the repair fails whenever it buffers or
sizes on such a net. The bank's run E1 had not met it, since its setup
repair touched no such net. The stage now repairs without the incremental
router, then detaches the wires of every untouched net, routes globally
(all nets, with the level's layer adjustments), attaches the wires again and
removes those of the touched nets, so that only the touched nets take the
new guides to the detailed router.

9. Round 1
==========

The stage's lines and the router's iterations are listed below.

=========================  ================================  ==================================
Figure                     bank                              row buffer
=========================  ================================  ==================================
Before, setup / hold       +9.4 / +4.1 ps                    -48.8 / -9.9 ps
Before, slew violations    10                                117
Before, clock pin slew SS  111.1 ps                          215.8 ps
Clock nets changed         4                                 12
Slew repair                17 buffers in 11 nets             92 buffers in 72 nets
Setup repair               none needed                       42 endpoints: 28 buffers removed,
                                                             1 inserted, 16 cells resized
Hold repair                9 buffers                         227 buffers (RSZ-0064 twice:
                                                             not all within the margin)
Touched nets (cells)       55 (31)                           895 (447)
Iterations 0 to end        1,093, 737, 725, 5, 0             7,070, 1,118, 935, 86, 32, 22,
                                                             22, 0
Router                     57 min, peak 15.3 GB              65 min, peak 16.4 GB
Stage                      63 min                            88 min
After, setup / hold        +9.1 / -6.7 ps (FF)               -20.9 / -13.4 ps
After, slew violations     0                                 5 (worst 359 ps)
After, clock pin slew SS   43.8 ps                           66.1 ps
=========================  ================================  ==================================

The row buffer's stage ended with exit status 1 after it had written its
database and its last line: its script file was changed while it ran (the
rounds of 3f0f83c were written into the same file), and OpenROAD read a
broken line after the end of its work. The database was checked by the
final stage and sign-off below.

The bank's hold miss runs from ``u_overflow.g_entry[7].stored_set[2]``
into ``s2_overflow_match[7]`` at FF: the capture flop is clocked 60 ps
after the launch flop. The repair had judged the changed clock nets by
their placement, and their routes came out slower, hence the second round
on extracted wires.

Sign-off of the bank's round 1 (``--record``, 16 min on 4 jobs) passed 25
checks. Clock pin slew is 35.4 ps at TT (81.6 in run D1), the worst slew
290 ps (341), setup +9.1 ps, and hold fails at FF by 6.7 ps on 9 endpoints.

The row buffer's round 1 (its own figures after the route: setup
-20.9 ps, hold -13.4 ps, 5 slew violations, clock pin slew 66.1 ps at SS)
went through final, GDS, views and sign-off (``--record``, 16 min):
SIGNOFF OPEN with 25 checks passed. Open are setup -20.9 ps at SS into the
RAMs' write data (9 endpoints), hold -13.6 ps at FF from the ``rd_data``
inputs into ``u_rd_queue`` (88 endpoints; the shift-path misses of run D1
are gone), 5 slew pins (worst 360 ps), and the port skew of
``u_wdat.wd_data[81]``, clocked 85.8 ps ahead of the mean at SS. Clock
pin slew passes (47.8 ps at TT, 205 ps in run D1). Round 1
moved it from a first-level net of the write-data clock to a buffer of its
own, which takes one buffer level fewer than the leaves beside it. The
stage now moves such a flop to the nearest leaf net below (4f8c200); on
the D1 database that puts it at 381.1 ps against a mean of 376.6 ps for
the 256 write-data flops in the placement estimate. That version has not
run on the row buffer.

10. Round 2
===========

Round 2 ran on each partition's round-1 database, on 6 threads, the two
side by side, with the stage of 3f0f83c (before the leaf-net change).

=========================  ================================  ==================================
Figure                     bank                              row buffer
=========================  ================================  ==================================
Before                     +9.1 / -6.7 ps, 0 slew            -20.9 / -13.4 ps, 5 slew
Slew repair                1 buffer                          54 buffers in 50 nets
Setup repair               9 endpoints, 16 cells resized     26 endpoints, 24 buffers removed
Hold repair                59 buffers                        38 buffers (RSZ-0064 twice)
Touched nets (cells)       168 (76)                          407 (195)
Iterations 0 to end        745, 409, 400, 7, 0               4,697, 519, 351, 14, 0
Stage                      66 min, router 60 min,            58 min
                           peak 15.1 GB
After, setup / hold        +28.4 / +6.1 ps                   -83.8 / -12.4 ps
After, slew violations     0                                 14
=========================  ================================  ==================================

The bank closed. The row buffer got worse: the slew repair put a BUFx16f
(``wire7524``) on the ``u_rd_queue.read_index[1]`` tree, whose routed net
then took 184 ps behind a BUFx3 with 188 ps of slew, on a path into
``wd_in[58]`` that already holds four HB4 hold cells from the tree stage
(about 490 ps at SS). The repair judges the nets it changes from their
placement, and on this high-fanout tree the route differed from the
estimate by far more than the 30 ps margin. The round-2 database is kept
aside; the row buffer's final database, views and sign-off stay those of
round 1. The four hold cells on one setup-critical path into the RAMs'
write data, and the routed nets of the ``read_index`` tree, are where the
row buffer's remaining setup miss lies; neither was traced further.

The top's detailed routing was killed for lack of memory during the
partitions' round 2 (runs/top-clock-route.rst).

11. Sign-off of the bank after round 2 (run E3)
===============================================

The bank's round-2 database went through final, GDS, the three views (one
corner a session) and ``signoff run --record`` on 4 jobs (16 min). Every
check passes: routing, DRC and LVS, slack (setup +28.4 ps at SS, hold
+6.1 ps at TT and FF), clocks (clock pin slew 35.4 ps at TT, port skew
27 ps against 58.8 ps), electrical (worst slew 290 ps at SS), IR (0.53% and
0.52%), power (18.9 mW at TT). The verdict was FAIL only because the
pending rows ``tou_bank:clocks`` and ``tou_bank:electrical`` had nothing
left under them, which sign-off fails as a stale row; they were removed.
The layout is in ``bank_final_E3.png``, the row buffer's round 1 in
``rowbuf_final_E2.png``.

The full sign-off run was repeated on the same layout and views at
08c036c, with those rows removed (run E3b, ``--record``, 4 jobs): SIGNOFF
PASS for ``tou_bank``, 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record not applicable. Its figures are those of run E3
and stand in runs/signoff.csv.

12. Hand-off views of the signed-off bank
=========================================

``make handoff-tou_bank`` then ran on the same final database (3 threads,
110 s): it wrote the GDS, the abstract, Liberty at SS, TT and FF, the
netlist with and without supply pins, the SPEF (the kit's rules have one
corner) and the SDC of each mode into ``build/handoff/tou_bank``. The
row buffer and the top were not handed off, so no manifest was written and
no flat run read these views.

13. A further round on the row buffer (run E4)
==============================================

The row buffer's round-1 database of E2 went through the ECO stage again,
two rounds on 4 threads (about 2 h), with the stage as committed in
834e787 except for the round selection (section 14). Its changes, each
from a cause in E2:

* No slew or capacitance margin on extracted wires: E2's round 2 counted
  50 pins over 288 ps where sign-off counts 5 over 320.
* Port registers more than 58.8 ps less a 10 ps guard from the mean
  arrival move to the leaf net within 40 um whose arrival is nearest the
  mean (at most 4 moves a leaf; a buffer left without loads is removed).
* Clock nets between tree buffers with more than 20 um below the clock
  layers lose their wires in round 1 and are routed again. In E2 nine such
  nets ran 22 to 83 um on M2 and M3; on one
  (``clknet_2_2__leaf_u_rd_queue.g_entry[3]``) the wire alone took 43 ps
  at every corner, so the branch behind it came out 27 ps ahead of the
  mean at SS and 71 ps after it at FF, and hold at FF failed on the
  ``rd_data`` port registers behind it.
* Hold delay cells of the stage's own (HB1 to HB4, the smallest that meets
  the margin and keeps setup above its margin). On extracted wires the
  resizer's hold repair backed out every cell it tried in front of the
  ``rd_data`` port registers, whose setup slack is 114 to 165 ps: it
  compares the driver's slew before, from the extracted wire, with the
  slew after, from the placement estimate of the changed net, and the
  estimate is the larger.

=================================  =====================  =====================
Figure                             round 1                round 2
=================================  =====================  =====================
Port registers moved               5 (``wd_data[81]``     --
                                   -80.6 to -22.1 ps;
                                   4 ``g_entry[3]``
                                   words +49 to -28 ps)
Clock nets rerouted                9 low trunks           --
Buffers removed                    --                     19 (setup repair)
Setup / hold, estimate             +30.9 / +6.0 ps        --
Setup / hold, routed, extracted    -20.0 / -18.9 ps       -99.8 / -6.0 ps
Slew pins over the limit           7                      10
=================================  =====================  =====================

Round 1 mended the port skew it aimed at, but its routed setup and hold
came out 51 and 25 ps worse than its estimate. Round 2's worst path runs
from ``u_sched.commit`` into an SRAM's ``addr_in[5]`` through ``_27061_``,
an INVx3 that took 285 ps at 172 ps of input slew once the buffers in
front of it were gone. In E2 and E4 alike, a second round that judged the
nets it changed on their placement estimate made the routed setup worse
(-20.9 to -83.8 ps, and -20.0 to -99.8 ps). E4 was set aside; the row
buffer's best layout stayed E2's round 1.

14. Round selection
===================

From 834e787 the stage keeps a round only if its routed, extracted
figures are better than the best before it. The measure is the setup and
hold misses in ps, plus 2 ps for each pin over the slew limit and the
clock pin slew over its limit. The stage writes each kept round's
database and report, stops at the first round that is not better, and
ends on the best one; the routed source counts as round 0 unless the
router left violations in it. Applied by hand to the logged figures (not
a run), the rule keeps E2's round 1 of the row buffer (E2's round 2 scores
103.8 against its 44.5), and sets aside both rounds of E4 (52.9 after
round 1 against 44.5 for its source), which leaves E2's round 1 standing.

15. Hold delay cells on bus bits
================================

In run F2 (runs/full-rebuild.rst) the stage's own hold delay pass placed
no cell in the row buffer's round 1 and counted 706 endpoints failing
hold without the setup slack for a delay cell (322 in the bank's). The
pass looked each failing endpoint up in the database by the timer's pin
name. In the timer's names a bus bit's brackets stand bare
(``u_ain_queue.g_entry[4].word[49]/SI``), while the database escapes
them (``u_ain_queue.g_entry\[4\].word\[49\]``), so no register of a bus
was found, and a register not found was counted as one without setup
slack. A probe on F1's routed row buffer with its extracted wires read
that pin at +6.0 ps of hold and +1,042.7 ps of setup: it had the slack.

From a2de8e7 the pass maps the timer's pin to its instance pin
(``sta::sta_to_db_pin``), and an endpoint without one stops the stage
with FLW-144 instead of being counted. Run F2 ran the stage of 834e787,
before this change. The fixed pass has not run on a whole partition yet
(run F3).
