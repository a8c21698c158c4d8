.. ============================================================================
.. top-clock-route.rst : The top's clock to its port registers, and its route
.. ============================================================================

=====================================================================
Runs T4, T5 and R4: the top's clock tree for its port registers
=====================================================================

1. Starting point
=================

The top of run D1 (d291228) was built to global routing on the final views
of the routed D1 partitions. After one repair round at global routing it
missed setup by 51.0 ps (from ``arr_out_ready``) and hold by 24.2 ps at the
south strip's port registers. Of its 1,370 port registers, 99 were clocked
more than 58.8 ps (5% of the period) from their mean arrival at SS in the
global-route estimate, from -76.7 to +80.3 ps. The figures of this record
come from the stages' own reports and from scratch scripts that read the
stage databases with global-route parasitics at SS; they are estimates,
not sign-off figures.

All runs here are by-hand runs of the stage scripts on 3 threads (CTS and
global routing) and 6 threads (detailed routing), in the live build
folder, on the D1 partition views.

2. Cause 1: no route over a partition (run T4)
==============================================

The three latest leaves (``clknet_leaf_113`` to ``115``, +78 to +80 ps) sit
in the south strip under the row buffer. The level-4 net that drives them,
``clknet_4_11__leaf_core_clk_regs``, starts above the row buffer at
y = 115 um, and its global route went round the row buffer through the east
channel and back along the strip: 329 um of guides against 113 um straight
down. Its three leaf buffers saw 320 ps of input slew and 106 ps of wire
delay.

Not one global-route guide, on any layer, lay over the row buffer's
interior, although the partitions obstruct only M1 to M6. The global router
shuts the top routing layer over a macro whose layer below is obstructed,
since a single layer cannot uncross wires there, and M7 is the top's top
routing layer. Naming M8 as the router's top layer at no capacity (layer
adjustment 1.0) keeps M7 open over the partitions and puts no route on M8;
the detailed router keeps to M2 to M7 (``set_global_routing_layers`` in
``setup.tcl``). On the same clock tree:

===========================================  ===========  ============
Figure                                       D1           T4
===========================================  ===========  ============
M7 resources after adjustment                546,724      956,150
M7 guides over the row buffer's interior     0            33 (test)
Setup / hold before repair                   -102.2 /     -30.7 /
                                             -60.5 ps     -17.4 ps
Setup / hold after one repair round          -51.0 /      +16.6 /
                                             -24.2 ps     +0.5 ps
Port registers over 58.8 ps from the mean    99           68
Latest port register                         +80.3 ps     +62.3 ps
===========================================  ===========  ============

The level-4 net now runs straight down on M7 at x = 210 um, and leaves 113
to 115 moved to -5 ps.

3. Cause 2: registers between the tree's buffers (run T5)
=========================================================

The latest leaves in T4 (``clknet_leaf_125`` to ``127``, +57 to +62 ps)
hang from ``clknet_4_2__leaf_core_clk_regs``, which also drives one port
flop (``ain_beat``) directly. The global router counts a clock net with a
register on it as a leaf net and takes it on the signal layers, not on the
clock layers M5 to M7: its guides ran down the west channel on M2 and M3,
with 198 to 206 ps of slew at the four loads in the south strip.

The tree stage now moves every register on a net that also drives clock
buffers to buffers of its own, driven from the same parent, one level down
like the leaf buffers beside it (``isolate_clock_registers`` in
``clock_repair.tcl``, at the top only). Its first version counted the tree
builder's dummy loads as buffers and changed 183 nets; it was stopped, and
the dummy loads and the partitions' clock pins are now left out, which
leaves 11 nets.

===========================================  ============  ============
Figure                                       T4            T5
===========================================  ============  ============
Setup / hold before repair                   -30.7 /       -19.0 /
                                             -17.4 ps      -18.4 ps
Setup / hold after one repair round          +16.6 /       +5.2 /
                                             +0.5 ps       -3.4 ps
Port registers over 58.8 ps from the mean    68            0
Latest port register                         +62.3 ps      +43.3 ps
Mean port register arrival at SS             680.8 ps      679.0 ps
===========================================  ============  ============

The worst setup path of T5 ends at the array output skid's clock gate
enable (``u_array_out.u_skid.g_entry[0].u_gate.u_icg/ENA``, +5.2 ps) and
starts at ``arr_out_ready``. The hold misses are on the bank 1 data outputs
into ``u_sdat_merge`` (at SS, -3.4 ps), left for the ECO stage.

4. Port flop reach
==================

``check_floorplan.tcl`` looked for the flop behind each port breadth-first,
counting every cell as a level. A hold cell that the tree stage's repair
put behind ``arr_out_ready``'s OR gate made it find the array skid's ready
flop 16 um away instead of its read pointer 2.4 um from the pin, so the
item read 3.9 um after placement and 14 to 16 um after the tree stage. The
item now takes the nearest of the flops at the fewest levels of logic,
with port, repair and hold buffers counted as no level. It reads 17.3 um
for ``arr_out_ready`` at every stage from placement on: the skid's two
count flops are two levels of logic from the pin and 17 um away, and the
placement stage pulls only the first flop that it finds to the pin. The
item fails on the top's own layouts (4_place, 5_cts_tree and 5_grt of T5,
and 5_grt of D1); the placement stage has not been changed to pull every
first-level flop.

The L2 data pins item still required the data pins east of the sensor,
which the D1 pin plan gave up (plan section 8.2). It now requires each L2
data pin within 1 um of the row buffer pin that it feeds or is fed by; the
512 pins pass, and a copy with ``l2_rdat_data[0]`` moved 5 um fails.

5. Detailed routing of T5 (run R4)
==================================

The global-routed top of T5 went to detailed routing on 6 threads, beside
round 2 of the bank's ECO stage and the row buffer's sign-off run.
Iteration 0 took 23 min and left 15,306 violations (12,850 in run R2, on a
layout without M7 over the partitions). The router's memory reached
22.2 GB in iteration 0 and 23.7 GB in iteration 1, when the kernel killed
it for lack of memory, 61 min after it started. No report of the
violations was written (the router writes its report per iteration only
when the iteration ends). The top's detailed routing needs the machine's
memory nearly to itself: at 6 threads it holds more than the two partitions'
ECO stages together.

A second run of the same database started at 04:27 on 6 threads, with the
partitions' runs finished and only sign-off, the bank's hand-off and CI
beside it. Its peak was 24.7 GB. The violations after each iteration were:

==========  ======  ======  ======  =====  ====  ====  =====  =========
Iteration   0       1       2       3      4     5     6      7 to 20
==========  ======  ======  ======  =====  ====  ====  =====  =========
Left        15,306  2,061   1,533   149    52    43    5      4, then 2
==========  ======  ======  ======  =====  ====  ====  =====  =========

Iteration 0 took 22 min; iterations 0 to 20 took 1 h 29 min. The two
that stayed from iteration 9 on are:

* a short on M6 between ``slot_gen[48]`` and the row buffer's obstruction,
  at (119.99, 76.86) um, on the row buffer's west edge, where its M6
  obstruction starts 0.181 um inside the outline;
* a metal spacing on M3 between net ``_14302_`` and the sensor keep-out's
  routing blockage, at (169.96, 156.53) um.

The router ran all 64 iterations (0 to 63) and ended with the same 2
violations after 1 h 33 min of routing (1 h 36 min for the stage), with a
peak of 24.7 GB. Its database, ``5_route.odb``, is routed but not clean.
The routed top, before the ECO stage and fill, is shown in
``top_route_R4.png``. The top's ECO stage, final stage and sign-off were
not run in this session, and neither violation was worked on.

6. Floorplan and port flops again (run U1)
==========================================

Two causes from R4 were mended in the floorplan and placement (078f40e)
and the top was built again from its floorplan to global routing by the
stage scripts, on the D1 partitions' views, 4 threads:

* The M3 spacing at the sensor keep-out came from a VIA23 on the M2 track
  27 nm off the keep-out's routing blockage (net ``_14302_``). The
  blockages on M1 to M5 now end on row boundaries in y (0.27 um grid) and
  33 nm from the nearest M3 track in x, at (149.334, 121.5) to
  (184.368, 156.6) um; the placement blockage is unchanged at the halo.
* The placement stage pulls the port flops with the floorplan check's own
  search (``port_flops`` in ``geometry.tcl``, shared by both): port, repair
  and hold buffers count as no level, and up to four flops at the fewest
  levels are pulled, else the nearest.

U1's figures: every item of ``check_floorplan.tcl`` passes; the farthest
registered port's flop lies 3.3 um from its pin (``arr_out_ready`` was
17.3 um in T5); global routing ends without overflow; setup +21.8 ps and
hold -4.3 ps in the global-route estimate, with a few pins over the slew
limit (worst 497 ps on a ``u_request.g_bank[2]`` word register's D pin).
A count of the port registers' clock arrivals on the estimate found one
port register 67.7 ps from the mean against 58.8 ps, behind a buffer of its
own that the tree stage's isolation pass gave it.

7. Detailed routing of U1 (run R5)
==================================

U1's global-routed database went to detailed routing on 6 threads, beside
the row buffer's ECO run E4. The stage ended normally with 1 violation
left, against R4's 2. The build folder that held the run, its log and its
DRC report was lost when the machine was replaced before the result was
recorded, so the violation's place and net, the run time and the peak
memory are not known, and the top's ECO stage, final stage and sign-off
did not run on it. The layout is rebuilt from the committed scripts.
