.. ============================================================================
.. partition-reroute.rst : Partitions rebuilt and routed in one run
.. ============================================================================

=================================================================
Run R3: partitions rebuilt from synthesis and routed to the end
=================================================================

1. What was run
===============

The layouts of runs R1 and R2 were lost with the machine that held them, so
both partitions were rebuilt from synthesis by ``make`` with the scripts of
d81accf. The bank has the RTL with the parked-row bypass (1e8a90a) for the
first time. Both partitions now carry repair margins of 30 ps of setup and
10% of slew and capacitance. Placement and the clock tree ran on 6 threads
each, side by side, and detailed routing ran in one run to the end, with 8
threads for the bank and 5 for the row buffer.

2. Clock tree and global routing
================================

The flow's own figures after each stage are listed below. Setup is at SS
and hold the worse of SS and FF.

=================================  ==============  ==============
Figure                             tou_bank        tou_rowbuf
=================================  ==============  ==============
Utilization after the tree         67%             74%
Hold buffers in the tree           838             2,305
Tree, setup / hold WNS (ps)        +33.3 / +8.1    +13.3 / +5.7
Global route before repair (ps)    -9.7 / -6.9     -95.2 / +3.6
Global route after repair (ps)     +22.5 / +4.7    +26.3 / +7.2
Hold buffers at global route       213             260
Instances                          36,204          37,164
Overflow                           0               0
=================================  ==============  ==============

Of the row buffer's 2,305 hold buffers in the tree, 1,175 follow a flop
directly, 316 an ``ain_data`` input and 166 the RAMs' read data. The bank's
synthesis with the new RTL gave 31,200 cells (31,292 before).

3. Row buffer global routing
============================

The first global routing of the row buffer needed 25 extra rounds to clear
its overflow, and the routes that cleared it put setup at -1,175.9 ps
before repair. The worst nets ran along the north band, for example:

.. code-block:: text

   _42607_/A  net _19964_  11 pins over 21.0 to 98.6 um  slew 1,995 ps

Overflow before the extra rounds gathers at the mouth of the pin channel
between the second and third RAM pairs and in the north band above it
(x = 60 to 90 um, y = 60 to 83 um), where the control pins end and the 512
L2 data pins begin. Repair brought setup to +31.1 ps on those routes, but
legalizing its buffers in the full rows moved cells up to 20 um, and the
nets routed again after it put setup at -494.8 ps and slews up to 1,995 ps.
Routing again from scratch after the repair gave -491.5 ps, and going back
to run R1's margins gave -875.9 ps before repair, so neither the margins nor
the incremental routing alone is the cause.

Two changes, now settings of the row buffer, mend it. Global routing takes
the worst 10% of nets first and picks layers by resistance
(``-critical_nets_percentage 10 -resistance_aware``), which gave -95.2 ps
before repair. Repair and rerouting then repeat until setup is met, at most
three times:

=======  ======================
Round    Setup WNS after it
=======  ======================
1        -559.4 ps
2        -156.3 ps
3        +26.3 ps
=======  ======================

After the third round 270 pins still exceed the 320 ps slew limit in the
flow's estimate, up to 1,526 ps. A fresh global routing of the same
database reads 115, and the pin of the worst one reads 30 ps there, so the
figure follows the router's last detours more than the netlist. The
routed database is repaired again in the 5_eco stage.

4. Bank global routing with adjustments by layer (run B1)
=========================================================

Iteration 0 of the bank's detailed routing left 22,488 violations, most of
them on M2 (5,436 end-of-line keep-outs, 2,389 shorts), where global routing
had used 56% of the tracks against 21% on M5 and 17% on M6. Global routing
was run again on a copy with 0.6 of M2, 0.45 of M3, 0.25 of M4 and 0.15 of
M5 and M6 held back, in place of 0.25 of every layer:

=================================  ==============  ==============
Figure                             0.25 on all     by layer (B1)
=================================  ==============  ==============
Demand on M2 / M6 (tracks)         114,567 /       63,555 /
                                   26,304          47,346
Setup after repair (ps)            +22.5           -143.5
Iteration 0 violations             22,488          15,001
Iteration 0 time, threads          24 min, 8       41 min, 4
Iteration 0 CPU time               2 h 56 min      2 h 40 min
=================================  ==============  ==============

The adjustments took a third off the violations and a tenth off the CPU
time, and cost 166 ps of setup after one round of repair. They were not
taken into the flow, and the experiment stopped after iteration 0.

5. Top floorplan with the new bank
==================================

A scratch floorplan of the top, on abstracts written from the partitions'
global-routed databases, stopped with:

.. code-block:: text

   [ERROR FLW-0040] Channel beside the row buffer would be 12.04 um; reshape the banks.

The bank with the parked-row bypass is 107.028 um wide, three sites less
than before, and the top's height, rounded up to 0.576 um, gained 0.568 um,
so its width grew by 1.136 um and each side channel by 0.65 um. The height
now goes to the nearest multiple of 0.576 um and the north band takes the
difference (19.99 um in place of 20 um). The die is then 417.024 by
208.512 um, with side channels of 11.47 um.

The same scratch run checked the grid script's new M7 straps. Beside the
VSS and VDD pair on the row buffer's centre line (x = 208.746 um), a second
VDD strap now runs to the east (209.318 to 209.862 um) and a second VSS
strap to the west (206.786 to 207.330 um), and the grid check of the stage
passes on all four nets. Their effect on the drop has not been measured.

6. Detailed routing
===================

Both partitions were routed from the global-routed databases of section 2,
each in one run of the router, side by side (bank on 8 threads, row buffer
on 5). The violations and the time after each iteration are listed below,
as far as the runs had come when this record was written.

=========  =================  =================
Iteration  tou_bank           tou_rowbuf
=========  =================  =================
0          22,488 (24 min)    27,166 (32 min)
1          5,185 (41 min)     13,522 (44 min)
2          4,330 (37 min)     13,165 (36 min)
3          937 (34 min)       7,066 (36 min)
4          430 (19 min)       --
5          191 (12 min)       --
6          56 (10 min)        --
7          51 (25 min)        --
8          39 (20 min)        --
9          37 (22 min)        --
10         13 (16 min)        --
11         4 (8 min)          --
12         3 (3 min)          --
13         3 (2 min)          --
14         0 (19 min)         --
=========  =================  =================

The bank's first iterations match run R1's (22,402, 4,711, 3,877, 727). From
iteration 7 the router works on the guide tiles of the few violations left,
and iteration 14, on its stubborn tiles, left none. The bank's router ended
after 4 h 55 min with no violation, 270,183 um of wire and 446,942 vias,
the first partition to route clean. The row buffer stands at three times
run R1's count after iteration 3 (2,099), in line with the 260 more buffers
and the detours of section 3, and its router had not ended (4,050 after
iteration 5). No level of this run has a final database, GDS or sign-off
verdict yet.

7. Top detailed routing on early views
======================================

The scratch top of section 5 was taken on through placement, the clock
tree and global routing, on the partitions' views written from their
global-routed databases (``VIEW_SOURCE=5_grt``), with the current scripts.
Its flow figures are estimates, because the views carry global-routing
parasitics:

==============================  ===============  ===============
Figure                          R2 (final views) scratch (early)
==============================  ===============  ===============
Tree, setup / hold WNS          -1.4 / +7.2 ps   -18.1 / +8.6 ps
Global route before repair      -34.4 / -60.6    -104.6 / -55.4
Global route after repair       -72.9 / -11.6    -2.6 / +3.9
Instances                       44,915           44,757
==============================  ===============  ===============

Its detailed routing started on 4 threads beside the partitions' routers
and reached 5,652 violations at 50% of iteration 0 (R1: 13,679 after the
whole iteration), when the kernel stopped it for lack of memory at 18 GB,
with the two partition routers holding 13 and 12 GB and a CI build running
on the 48 GB machine. The top's router is to run alone, or beside one
partition at most.

8. Bank timing on the routed layout
===================================

The 5_eco stage read the bank's routed database, extracted it with the
kit's rules and read the result for SS and FF:

.. code-block:: text

   [INFO FLW-0110] Routed: setup WNS -20.5 ps, hold WNS 1.1 ps, 0 slew violations.

The worst setup path runs from ``u_request_table.busy[29]`` to
``u_request_table.snooped[22]`` (TNS -43.3 ps), so setup lost 43 ps from
global routing (+22.5 ps) to the routed layout, 13 ps more than the 30 ps
margin of repair. The stage then repaired the design and reported 772
touched nets but no wire removed, because none of them had a wire left
after the incremental global routing. Its detailed routing then counted
1,021,635 violations at 60% of iteration 0, so the moved and resized cells
kept wires that the stage did not remove, and the run was stopped. The
stage is kept out of the make chain (the final stage reads 5_route.odb)
until it removes the wires of every moved cell's nets. The bank's final
database and sign-off run are still to come.

9. Bank sign-off
================

The routed bank was finished (fill, 32,419 filler cells, GDS) and signed
off in full on 3 cores at 6a92ca2's configuration, in 20 minutes. Routing,
DRC (36 of 110 windows, no class beyond a stock block's), LVS and the
electrical checks passed, and their pending rows were found empty. The
misses are listed below.

=========  =========================================================
Check      Result
=========  =========================================================
slack      setup -20.5 ps at SS, ``u_request_table.busy[29]`` to
           ``snooped[22]``, 4 of 15,161 endpoints, 43.3 ps in all;
           hold passes at FF
clocks     clock pin slew 77.2 ps at TT, 11 of 7,441 pins over 60 ps
record     wire length 270,160 um against the recorded 264,624 um
=========  =========================================================

The layout of run D1 (runs/drt-runtime.rst) replaced this one in the build.
