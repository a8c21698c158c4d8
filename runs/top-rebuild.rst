.. ============================================================================
.. top-rebuild.rst : The top rebuilt on the final partition views
.. ============================================================================

=====================================================================
Runs T3 and R2: the top's grid and clock tree on final partition views
=====================================================================

1. What was run
===============

Run R1 left the top with five faults that its layout scripts can mend
before routing (runs/route-signoff.rst, section 6):

* its tree was balanced to the partitions' early views, whose internal
  latency at SS was 73 ps (bank) and 91 ps (row buffer) above the final ones;
* port registers up to 110 ps after the mean clock arrival at SS;
* a layout that holds the bank abstract from before routing;
* 6.70% of drop on one row above the row buffer and 4.02% where sign-off
  feeds the row buffer's current;
* sensor pad runs 16 um wide on M9, against 2 um.

The top was therefore rebuilt from its floorplan on the partitions' final
views and abstracts of run R1, on 4 threads.

2. Grid
=======

``pdn.tcl`` changes three things:

* The core straps now stop 0.5 um from the partitions, not 1.0 um. With
  1.0 um, the VSS rail at y = 95.58 um lay 0.014 um outside the halo, the M5
  straps ended at the next VSS rail at 96.12 um, and the row between x = 130
  and 280 um was fed only along its M1 rail (6.70% in run R1). In the new
  grid the M5 VSS straps there start at 95.557 um.
* The M7 straps come in VDD and VSS pairs 0.3 um apart, every 10.8 um, with a
  VDD strap centred on the row buffer's vertical centre line (209.05 to
  209.594 um) and its VSS strap west of it (208.206 to 208.75 um). Sign-off
  feeds each partition's current into the partition's M6 pins along that
  line. In run R1 the nearest M7 strap of each net lay 3.4 um away, and the
  M6 segments to it, at about 3 mA each, made about half of the row buffer's
  28.1 mV.
* Each sensor pad is joined to the sensor by seven M9 runs of 1.6 um, 2.4 um
  apart, each with a pin box under the pad, in place of one run 16 um wide
  (M9.W.5, four markers in run R1).

The grid check of the stage (``check_supplies``) passes on all four nets. No
drop figure has been measured on the new grid yet.

3. Clock tree (run T3)
======================

The top's clock tree was built alone (``CTS_TREE_ONLY=1``) from the new
placement with several option sets, 2 threads each, and the register
latencies were read at SS with placement parasitics. A port register is one
that a path from an input port reaches or that starts a path to an output
port (1,372 of 3,404 on core_clk).

=====  ==============================================  =====  =====  =====  ========  =====
Set    Options added                                   Mean   Min    Max    Port max  Late
=====  ==============================================  =====  =====  =====  ========  =====
A      none                                            610.0  569.9  671.6  671.6     76
B      ``-distance_between_buffers 100``               589.9  537.1  655.9  655.9     126
C      ``-distance_between_buffers 50``                575.1  522.8  643.6  631.8     0
D      ``-distance_between_buffers 30``                591.8  540.4  647.5  647.5     0
E      ``-distance_between_buffers 50``                575.9  525.2  643.6  616.1     0
       ``-sink_clustering_max_diameter 25``
F      C with ``-balance_levels``                      575.1  522.8  643.6  631.8     0
G      E with ``-sink_clustering_size 15``             574.8  534.4  643.6  630.0     0
H      C with ``-sink_clustering_max_diameter 20``     576.1  528.0  643.6  627.0     0
       and ``-sink_clustering_size 20``
=====  ==============================================  =====  =====  =====  ========  =====

Times are in ps; Late counts port registers more than 58.8 ps after the mean
(5% of the period). With the stock options the latest port registers hang
below a buffer that ``-repair_clock_nets`` puts on a long branch after the
tree has been balanced (``ain_data[78]``: 60 ps in that buffer and 55 ps in
its leaf buffer). Buffers placed while the tree is built keep those branches
in the balance. Set E brings every port register within 40.2 ps of the mean
and is now the top's setting (``settings(tou_top,cts_args)``).

With set E the port registers still spread from 41 ps before the mean to
40 ps after it, leaf by leaf: the late ones hang on leaves 106 to 117, whose
leaf buffers sit 44 ps of wire from their parent and drive 30 sinks along
the south edge. A trial that gave those leaves a BUFx16f in place of a BUFx8
and put a BUFx4 in front of the early leaves made the latest leaf later
(+44.5 ps), since the larger input loads the long parent wire. It was not
kept.

The same two option sets on the bank's tree (set E against none) narrowed its
register latencies only from 261.7 to 317.4 ps to 255.9 to 306.5 ps, so the
partitions keep the stock options.

The partitions' clock pins are balanced, after the tree, to the top's mean
register latency less each partition's internal latency, the middle of the
minimum and maximum clock tree paths of its slow view. Run R1 took 251.5 ps
(bank) and 333.1 ps (row buffer) from the early views; the final views give
178.6 ps and 242.0 ps.

4. Clock tree and global routing (run R2)
=========================================

The top then went through the clock tree with set E, repair, and global
routing with repair (``cts.tcl``, ``global_route.tcl``, 4 threads), with a
30 ps setup margin and 10% slew and capacitance margins in repair. The
figures below are the flow's own, at SS for setup and the worse of SS and FF
for hold, against run R1's (T2 in the run table).

==========================  ===============  ===============
Figure                      R1 (T2)          R2
==========================  ===============  ===============
Tree, setup WNS             -142.8 ps        -1.4 ps
Tree, hold WNS              +8.6 ps          +7.2 ps
Hold buffers in the tree    1,278            512
Global route, before repair -208.4 / -95.6   -34.4 / -60.6
(setup / hold WNS, ps)
Global route, after repair  -70.0 / -47.8    -72.9 / -11.6
(setup / hold WNS, ps)
Hold buffers at global      1,460            1,146
route
Instances                   46,531           44,915
==========================  ===============  ===============

The worst setup paths still start at ``arr_out_ready``. Its input budget is
420 ps from the mean arrival, and it fans out to about 260 output registers
and the skid's clock gates across the south edge. Repair put a hold cell of
159 ps (HB4xp67) on the shared part of that fanout, because port registers
clocked after the mean need hold on a path whose input has no minimum delay,
and the same cell slows the path into the registers clocked before the mean
(``arr_out_final``, 53 ps before it: -72.9 ps). The repair's hold step does
not keep that setup slack. Hold cells on the branches to the late registers
only, or port registers closer to the mean, are the next steps.

5. Bank global routing with margins (run R2)
============================================

The bank's placed and clocked database of run C1 was routed globally again
with the new repair margins (30 ps of setup, 10% of slew and capacitance), 4
threads. Setup at global routing went from +11.1 ps to +22.4 ps and hold from
-0.5 ps to +7.5 ps, with 26 more instances (36,037), 161 hold buffers and no
overflow. Detailed routing of this database then started in one run to the
end on 9 threads. Iteration 0 took 43 minutes and left 22,060 violations
(22,402 in run R1).

6. Top detailed routing and partial sign-off (run R2)
=====================================================

The top's global-routed database of section 4 went through one iteration of
detailed routing (``DRT_END_ITER=0``), fill and GDS at the scripts of
1421794, to measure the new grid and tree on a routed layout. Iteration 0
left 12,850 violations (13,679 in run R1). The layout is shown in
``top_route0_1421794.png``.

``signoff run`` then ran with ``--only placement,size,equiv,macros,grid,``
``power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,``
``exceptions`` on 5 cores. The figures read from its report before the
machine that held the run was replaced are:

============  =====================================  ==================================
Check         R1                                     R2
============  =====================================  ==================================
macros        fail (bank abstract from before        pass
              routing)
grid, power,  pass                                   pass
equiv
ir            VDD 4.02% (28.1 mV), VSS 6.70%         VDD 2.48% (17.4 mV), VSS 2.59%
              (46.9 mV)                              (18.1 mV), both at the row
                                                     buffer's feed line
slack, setup  -71.8 ps at SS                         -47.2 ps at SS, arr_out_ready to
                                                     arr_out_final, through the
                                                     HB4xp67 hold cell of section 4
slack, hold   -123.6 ps at SS                        -8.5 ps at FF, 2 endpoints
electrical    89 pins, worst 413 ps                  25 pins, worst 395 ps
============  =====================================  ==================================

The results of clocks, sdc, constrained and exceptions had not been read
when the machine was replaced, and are not recorded. The figures carry the
shorts of a layout routed for one iteration only.

On the new grid the worst drop of both rails lies where sign-off feeds the
row buffer's current into its M6 pins, and about 6 mV of it falls in the
V6 arrays between those pins and the M7 pair, the rest in M7 and V7. Wider
M7 straps over the partitions (1.088 um) or more V6 and V7 cuts there are
the next steps toward the 2% limit.

7. Build folder lost
====================

The machine that held the build folder was replaced after the runs above,
and with it every layout of runs R1 and R2 and the bank's second detailed
routing (section 5), whose iteration 1 had left 4,782 violations. The
figures in this record and in runs/route-signoff.rst stand as measured; the
layouts are rebuilt from the committed scripts by ``make``.
