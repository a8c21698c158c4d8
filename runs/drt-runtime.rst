.. ============================================================================
.. drt-runtime.rst : Detailed routing time of the partitions
.. ============================================================================

==========================================================
Run D1: placement density, layer capacity and pin plans
==========================================================

1. Cause
========

The bank's detailed routing took 4 h 51 min in run R3, and the row buffer's
had not ended after iteration 6. Iteration 0 left 22,488 and 27,166
violations, most of them end-of-line keep-outs and shorts on M2, where the
cells' pins are reached. Global routing had reported no overflow with 56%
of the bank's M2 tracks in use against 17% of M6, so it did not see what the
detailed router finds. The bank's iterations were of two kinds:

================  ===========  =============  ========================
Iterations        Violations   Elapsed (min)  CPU to elapsed (8 threads)
================  ===========  =============  ========================
0 to 4            22,488 to    155            6.3 to 7.3
                  430
5 to 14           191 to 0     137            1.0 to 7.4
================  ===========  =============  ========================

In iterations 7 to 10 the CPU time equals the elapsed time, so the last 51
to 13 violations were worked on one thread at a time for 20 minutes an
iteration. The router's report of those iterations was not kept. The
router now writes its DRC report after every iteration.

The cells were not spread evenly. In 5 um bins over the free rows, the
bank's standard-cell utilization was:

================  =====  =====  =====  =====
Database (R3)     10%    50%    90%    99%
================  =====  =====  =====  =====
placed            0.32   0.79   0.95   1.05
global routed     0.33   0.86   1.03   1.20
================  =====  =====  =====  =====

Global placement ran at a target density 12 points above the cells' share
(0.71), so it packed the centre and left the corners empty. The bins are
counted by cell centre, so a full bin can read above 1.

2. Changes, judged at global routing and iteration 0
=====================================================

Each change was run from the power grid of R3 on scratch copies, 4 threads
for detailed routing, and judged by iteration 0.

============================================  ==========  ==========  ========
Bank (from 3_pdn.odb of R3)                   R3          density     D1
============================================  ==========  ==========  ========
Placement density margin                      0.12        0.02        0.02
Adjustment M2 / M3 / M4 / M5, M6              0.25 all    0.25 all    0.6 /
                                                                      0.45 /
                                                                      0.25 /
                                                                      0.15
Bins placed, 10% / 50% / 90%                  0.32 /      0.60 /      same
                                              0.79 /      0.72 /
                                              0.95        0.87
Hold cells in the tree                        838         854         854
M2 demand at global routing (tracks)          114,567     125,035     69,214
Setup before / after repair (ps)              -9.7 /      -3.3 /      -13.4 /
                                              +22.5       +24.3       +27.4
Hold after repair (ps)                        +4.7        +10.0       +5.3
Iteration 0 violations                        22,488      19,990      13,196
Iteration 0 CPU time                          2 h 56 min  2 h 39 min  2 h 19 min
============================================  ==========  ==========  ========

The placer raised the target of 0.61 to 0.64, the least it can reach.
Spreading alone took 11% off iteration 0. Holding back 60% of M2 and 45% of
M3 sent the longer wires to M4 to M6 and took off another third, and setup
after repair was no worse, unlike run B1 on the packed placement (-143.5 ps
after one round).

In the row buffer, the 512 L2 data pins stood on the east 60% of the north
edge, while RAM pair j, which stores bits 64 j to 64 j + 63, spans a quarter
of the width from the west. The two west slices' 256 wires ran west along
the north band, through the region (x = 60 to 90 um) where global routing
had overflowed in R3. Each pair's data pins now stand above that pair, and
the controls sit between the second and third pairs.

============================================  ==========  ==========  ========
Row buffer (from 3_pdn.odb, or a new          R3          density     pins
floorplan for the pins)                                               (P1)
============================================  ==========  ==========  ========
Setup before repair (ps)                      -95.2       -63.3       -39.0
Wire after global routing (um)                404,621     427,682     404,841
Iteration 0 violations                        27,166      --          23,445
Iteration 0 CPU time                          2 h 14 min  --          1 h 59 min
============================================  ==========  ==========  ========

The bank's layer adjustments overflowed the row buffer's bands for 50 extra
rounds, and that run was stopped.

In a second step, the row buffer's global routing held back less of M2 and
M3 than the bank's (0.45 and 0.35), which cleared without overflow. That
run started from a tree built with the split hold repair of section 3.

============================================  ==========  ==========
Row buffer, tree of section 3                 0.15 all    by layer
============================================  ==========  ==========
M2 demand at global routing (tracks)          --          89,608
Setup before repair (ps)                      -48.9       -39.9
Setup after rounds 1, 2, 3 (ps)               -36.9,      -173.9,
                                              -42.1,      -232.1,
                                              +30.9       -2.1
Hold after repair (ps)                        +3.2        +3.0
============================================  ==========  ==========

3. Hold cells on the shift paths
================================

The row buffer's tree was followed by 2,860 hold cells at a 10 ps margin.
Its hold checks at FF before repair, grouped by start and end, were:

==========================================  =========  ==================
Paths                                       Endpoints  Mean slack (ps)
==========================================  =========  ==================
``ain_data`` inputs to the input queue      1,536      -27.5
``rd_data`` inputs to the read queue        1,193      -8.7
queue flop to the next flop's SI (shift)    about 800  +6 to +8
==========================================  =========  ==================

The gated and free branches of the tree now reach the flops within 2 ps of
each other on average (390.2 and 388.7 ps at SS, placement parasitics), so
the spread of run C1 is gone. The tree options ``-balance_levels`` and
``-sink_clustering_levels 2`` gave the same tree. The SI checks hold in the
functional mode too, so the shift paths came out of the tree about 7 ps
over the 10 ps hold uncertainty and took a cell each at the 10 ps margin.
Repair now leaves the SI checks out of its first pass and repairs them in
a second one at 3 ps:

=================================  ==========  ============
Row buffer tree                    one pass    SI apart
=================================  ==========  ============
Hold cells                         2,860       2,053 + 129
Hold WNS after repair (ps)         +7.2        +0.4
Setup WNS (ps)                     +6.5        +6.5
=================================  ==========  ============

The input hold misses come from the port budgets, whose minimum input delay
is 0 at the mean clock arrival, against queue flops clocked up to 20 ps
after it. They stay, at about one cell per input bit.

4. Detailed routing to the end
==============================

The bank of section 2 (density and layer adjustments) was routed to the
end from its global-routed database on 4 threads. Its tree was repaired in
one pass, before the split of section 3, with the scripts of 7985a79 and
the settings that b823386 made the bank's. The router's count after
each iteration is listed below, with run R3 (8 threads) beside it.

=========  ===========  ===========  ===========  ===========
Iteration  D1 count     D1 minutes   R3 count     R3 minutes
=========  ===========  ===========  ===========  ===========
0          13,196       43           22,488       24
1          1,938        60           5,185        41
2          1,635        45           4,330        37
3          72           25           937          34
4          8            5            430          19
5          2            1            191          12
6          2            0.3          56           10
7          0            4            51 to 0      137 (8 more)
=========  ===========  ===========  ===========  ===========

D1 ended clean after iteration 7 in 3 h 03 min of elapsed time and
10 h 48 min of CPU time, against 4 h 51 min and 21 h 26 min in R3, with
276,597 um of wire (R3 270,183). No stubborn tail was left: the last 72
violations took three iterations and 11 minutes. The CPU time sets the
elapsed time on more threads, so 8 threads would take about 1 h 30 min
(an estimate from R3's ratio of CPU to elapsed time, not a run).

The row buffer of section 2 (new pins, milder layer adjustments, split
hold repair) was routed to the end in the same way:

=========  ===========  ===========  ============================
Iteration  D1 count     D1 minutes   R3 count (5 threads)
=========  ===========  ===========  ============================
0          19,503       32           27,166
1          4,108        36           13,522
2          3,601        23           13,165
3          106          14           7,066
4          19           4            5,556
5          3            1.4          4,447
6          3            1.4          4,050 (3,540 after 7, stopped)
7          0            3.5          --
=========  ===========  ===========  ============================

It ended clean after iteration 7 in 1 h 54 min of elapsed time and
6 h 41 min of CPU time, with 370,390 um of wire.

The bank's database was written, but its stage stopped afterwards with ``invalid
command name "part"``, because detail_route.tcl was edited while the run
was reading it. OpenROAD reads a script as it goes, so a stage's scripts
must not change while it runs.

5. Top on early views
=====================

A scratch top was built to global routing on abstracts and timing views
written from the new partitions before detailed routing (the bank's from
run R3's global-routed database, the row buffer's with the new pins), with
the bank's layer adjustments and M7 held back by 0.15. These figures are
estimates only.

==================================  ==============
Figure                              Top (scratch)
==================================  ==============
Hold cells in the tree              568 + 8
Tree, setup / hold (ps)             +18.7 / +1.3
Global route before repair (ps)     -49.4 / -88.9
After one repair round (ps)         -0.1 / -34.7
==================================  ==============

The worst hold path at FF runs from ``arr_in_data[232]`` into its port
register, whose clock arrives at 625 ps against a mean of 435 ps. At SS the
clock reaches it through 18 delay buffers (``delaybuf_116_core_clk`` to
``delaybuf_133_core_clk``, about 430 ps) that the tree builder put ahead of
the register tree to match the partitions' insertion delay, and then through
a leaf buffer that drives 30 sinks in the south strip:

.. code-block:: text

      1    1.5   23.8  578.4 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     30   17.5  100.8  854.3 ^ clkbuf_leaf_106_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                 1.2  855.5 ^ ain_data[232]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The slow leaves of the south strip are the next item for the top's tree.
The top was not routed in this run.

6. Sign-off of the routed partitions
====================================

Both routed partitions were finished (fill, GDS) and signed off in full
with ``--record`` at 66956c4's configuration, the bank on 5 cores in 11
minutes and the row buffer on 6 in 10 minutes. Routing, DRC and LVS passed
at both, so their pending rows were taken out. The other results are
listed below.

=============  ==========================  ====================================
Check          tou_bank                    tou_rowbuf
=============  ==========================  ====================================
setup at SS    +9.4 ps                     -48.8 ps into the RAMs' write data,
                                           21 endpoints, 368 ps in all
hold           +4.1 ps                     -9.9 ps at FF, shift paths into
                                           ``u_tracker.done`` SI, 17 endpoints
clock slew     81.6 ps at TT, 12 pins      205 ps at TT on ``u_wdat.wd_data``
               over 60 ps                  flops, 23 pins over 60 ps
port skew      passes                      ``u_aout.aout_valid`` 63.3 ps after
                                           the mean at SS (58.8 ps allowed)
slew           10 pins over 320 ps,        117 pins over 320 ps, worst 373 ps
               worst 341 ps
verdict        FAIL, clocks and            FAIL, slack, clocks and electrical
               electrical open             open
=============  ==========================  ====================================

The row buffer's hold misses are shift paths that the tree's repair left
at its 3 ps margin, and that routing took below zero. Its clock slew comes
from the ``wd_data`` output flops, which now spread along the whole north
edge under one gated clock. Neither was looked into further in this run.

The top was then built to global routing on the final views of the two
routed partitions of section 4, with the scripts of d291228 on 6 threads.

==================================  ==============
Figure                              Top
==================================  ==============
Hold cells in the tree              892 + 1
Tree, setup / hold (ps)             +32.0 / +1.6
Global route before repair (ps)     -102.2 / -60.5
After one repair round (ps)         -51.0 / -24.2
Setup TNS after repair (ps)         -3,419
Overflow                            0
==================================  ==============

The worst setup path runs again from ``arr_out_ready`` into the array output
registers, and the worst hold paths end at the same south-strip registers,
clocked at 540 ps at FF against 233 ps at the row buffer's clock pin. The
top was not routed in detail.

==========================================================
Run G1: guides from the CUGR global router
==========================================================

7. What was run
===============

The bank's detailed routing takes three full passes over the die
(iterations 0 to 2, about 2 h 40 min in run F1) before its tail. A known
report on the router's issue tracker found that the CUGR engine of the
global router (``global_route -use_cugr``) gave guides that the detailed
router finished faster than the default engine's. Both tries below ran
on copies of the bank's databases of run F3 (a2de8e7), 3 threads each,
beside F3's two routers on 6 threads each.

a. The global routing stage with ``GRT_ARGS=-use_cugr`` from the tree
   database. CUGR routed 34,355 nets (365,947 um) with a wire overflow of
   744 units against FastRoute's 342,029 um and none, and the stage
   stopped at the first parasitics estimate after repair:

   .. code-block:: text

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      '_40447_/Y' and net 's1_data_hit' at grid (65265, 37335): found
      route to 1 pins, expected 2

b. CUGR on F3's repaired global-routed bank, for the guides alone
   (371,189 um, overflow 744), then the detailed router on them.

==================================  =====================  =====================
Iteration 0 of detailed routing     FastRoute guides (F3)  CUGR guides (G1 b)
==================================  =====================  =====================
Violations at 40% of the workers    2,557 (8.5 min)        3,368 (19.3 min)
Violations at 60% of the workers    4,793 (17.9 min)       6,315 (42.9 min)
Threads                             6                      3
==================================  =====================  =====================

At the same share of workers CUGR's guides left about a third more
violations, and the try was stopped there. The stage's repair needs
FastRoute's routes, and CUGR's guides did not help the detailed router on
this block, so global routing stays on FastRoute.

==========================================================
Run G2: cell padding against the M2 pin-access violations
==========================================================

8. What was run
===============

Most of iteration 0's violations stand on M2, where the cells' pins are
reached (end-of-line keep-outs, rechecks, shorts). If they came from pins
of abutting cells, a site of padding on each side of every cell would
take them away. The bank of run F3 (a2de8e7) was placed again from its
power grid with one site of padding on each side in global and detailed
placement (``-pad_left 1 -pad_right 1`` and ``set_placement_padding``),
on a scratch copy of the scripts, and taken through the tree and global
routing to the end of iteration 0, on 3 threads beside F3's routers.

==================================  =====================  =====================
Figure                              F3 (no padding)        G2 (1 site a side)
==================================  =====================  =====================
Placement density (placer)          0.64                   0.75 (74.6% with
                                                           padding)
Hold cells in the tree              533 + 46               322 + 30
Setup / hold at global routing      +16.5 / +1.2 ps        +16.0 / -3.0 ps
(estimate)
Global routing demand (tracks)      475,427 (M2 70.7%)     499,991 (M2 72.3%)
Iteration 0 violations              12,897                 13,014
of them M2 end-of-line keep-outs    3,162                  3,006
of them M2 rechecks / shorts        2,248 / 627            2,288 / 600
Iteration 0 CPU / elapsed time      5 h 15 min / 55 min    4 h 28 min / 1 h 31 min
                                    (6 threads)            (3 threads)
==================================  =====================  =====================

Padding left iteration 0 where it was (13,014 against 12,897, and the same
mix by layer), so the M2 violations do not come from abutting cells'
pins; it was not taken into the flow. The CPU time of one pass is about
the same at 3 and 6 threads, so a pass costs about 4.5 to 5 CPU hours on
this block whatever the thread count, and the three full passes of
iterations 0 to 2 set the routing time.
