.. ============================================================================
.. layout-f12.rst : Run F12, the row buffer's port register skew and record
.. ============================================================================

==============================================================
Run F12: the row buffer's port register skew and its record
==============================================================

Sign-off of the row buffer from a clean checkout of db2a5d3 failed four
items outside the pending list:

.. code-block:: text

   tou_rowbuf:clocks:port_skew/func/SS/core_clk: 0.06728 ns (at most 0.0588),
     u_wdat.wd_data[158]$_DFF_P_/CLK at 0.3038, mean 0.3711;
     128 of 3024 port registers over
   tou_rowbuf:record:bench_tile_cycles: 63.37, recorded as 62.11 (within 1.24)
   tou_rowbuf:record:cell_area_um2: 4814.2, recorded as 5249.9 (within 105)
   tou_rowbuf:record:core_area_um2: 14082, recorded as 14559 (within 291)

The record holds the row buffer's figures of run F6, made on older RTL and
an older floorplan, so those three items need a sign-off run of this RTL
with ``--record``. The port skew needs a layout change. Run F12 laid the
row buffer of the RTL of e2bdf23 out again from synthesis, on 10 threads,
with the changes below, and signed it off. The bank and the top were not
laid out in this run.

1. Cause of the port skew
=========================

Sign-off holds every register on a port path within 5% of the period
(58.8 ps) of the mean clock arrival of all such registers, at every
corner. The tree stage of db2a5d3 was run again (``make
build/tou_rowbuf/5_cts.odb``, 5 minutes from synthesis) and its result read
with a script that lists the 3,023 port registers of
``port_registers`` (clock_repair.tcl) by leaf net and by the tree
buffers and clock gates above them. In the placement estimate after the
stage's own timing repair (mean 392.0 ps at SS):

================================================  ==================
Branch                                            Port registers
================================================  ==================
``u_wdat.u_data_gate`` (write data, 256 flops)    -30 to -57 ps
``u_rd_queue.g_entry[2].u_gate``                  -30 to -35 ps
``clk_regs`` leaves below ``clkbuf_4_15__f``      +46 to +51 ps
``u_ain_queue.g_entry[4]`` and ``[5]``            +28 to +44 ps
all port registers                                -57.3 to +51.0 ps
================================================  ==================

The tree builder balances each branch behind a clock gate on its own, and
the write-data branch came out ahead of the register tree. The earliest
port registers lay 1.5 ps inside the rule on the estimate, and routing
moved the write data further ahead (67.3 ps in the failing sign-off). The
ECO stage's ``repair_port_skew`` moves single registers beyond 48.8 ps to
a leaf nearer the mean, at most four to a leaf, and cannot move a whole
branch.

2. Changes to the flow
======================

================  =========================================================
Commit            Change
================  =========================================================
a4b3e15,          ``balance_port_branches`` (clock_repair.tcl) puts a
7d6f700           BUFx4 in front of the driver (a clock gate or a tree
                  buffer) of each branch whose port registers all lie more
                  than a span ahead of the latest port register, from the
                  root down, one a pass, while another 15 ps leaves the
                  branch's own latest 15 ps ahead of the latest. The tree
                  stage calls it with a span of 70 ps, and the ECO stage's
                  first round with 55 ps on the extracted tree, each pass
                  judged on the block extracted again. Only the row buffer
                  sets ``port_branch_balance`` and
                  ``eco_port_branch_balance`` (settings.tcl).
78c05b4           The row buffer's ECO rounds route globally without the
                  non-default rules of the nets whose global routes they
                  do not keep (``ECO_GRT_KEEP_NDR=0``), and the ECO stage
                  rule passes a level's own environment to each round.
================  =========================================================

The bank and the top set neither setting nor the environment, so their
stages run the same commands as before; their keys changed with the
scripts, and they were not laid out again here.

3. The span of the tree stage
=============================

Trials of the procedure on the tree stage's database, on the placement
estimate, gave these port register spans after the stage's timing repair
(mean and range from the mean, SS):

=======  ========  ==========  ======================  ===================
Span     Buffers   Mean        Port registers          Global routing
=======  ========  ==========  ======================  ===================
none     0         392.0 ps    -57.3 to +51.0 ps       0 overflow,
                                                       setup -85.9 ps,
                                                       hold +1.8 ps (a)
70 ps    2         405.3 ps    -44.9 to +37.9 ps       0 overflow,
                                                       setup -68.1 ps,
                                                       hold -1.5 ps
55 ps    5         410.1 ps    -35.5 to +33.1 ps       1 overflow after 50
                                                       extra iterations,
                                                       setup -799.9 ps,
                                                       hold -208.9 ps
=======  ========  ==========  ======================  ===================

(a) Global routing of the tree stage run again on 6 threads in a scratch
folder, not 10.

The stage with a span of 55 ps routed globally to a wire length of
447,487 um, against 433,225 um for the span of 70 ps, and its worst path
ran through an AO21x1 that drove 53 fF on a net whose pins lie 16 um
apart. The same global routing of that tree on 2 threads in a scratch
folder gave the same figures to the last digit. After its timing repair
the stage with five buffers held 33,295 instances, against 33,606 without
the procedure, and the global router's congestion iterations came out far
apart. The tree stage
keeps the span of 70 ps, and the ECO stage balances the branches again on
the extracted tree.

4. Layout
=========

The tree stage of 7d6f700 with the span of 70 ps, its global routing (run
on 2 threads in a scratch folder, as above, and placed in the build
folder) and the detailed routing on 10 threads gave:

.. code-block:: text

   global routing: 0 overflow, wire length 433,225 um, 16 min 27 s,
     setup -68.1 ps, hold -1.5 ps on the estimate, without repair
   detailed routing violations after each iteration:
     17262 3622 3306 293 52 37 32 32 0
   57 min 17 s on 10 threads (5 h 09 min of CPU time), peak 14.1 GB
   [INFO FLW-0110] Routed: setup WNS -110.1 ps, hold WNS -1.9 ps,
     2120 slew violations, clock pin slew up to 67.6 ps.

The ECO stage's first round then balanced the branches on the extracted
tree:

.. code-block:: text

   [INFO FLW-0150] Pass 1: branch of u_wdat.u_data_gate.u_icg, port
     registers 78.2 to 38.1 ps before the latest (433.9 ps), takes a delay buffer.
   [INFO FLW-0150] Pass 2: branch of clkbuf_1_1_0_u_wdat.data_clk, port
     registers 56.0 to 46.4 ps before the latest (433.9 ps), takes a delay buffer.
   [INFO FLW-0138] Port registers: 3023, mean clock arrival 405.3 ps,
     0 moved to leaf nets nearer the mean, 0 beyond 48.8 ps left ().

Its global routing of the touched nets first ran with every non-default
rule in place. The router dropped the rule of one clock net at a time
(GRT-0273) and restarted its 20 overflow iterations after each, about
2.5 minutes a net; 116 nets carry such a rule. The round was stopped
after six of them and run again with 78c05b4, which took the rule off the
115 nets whose global routes the round does not keep: the routing took
6 minutes, with one restart for the one touched clock net that kept its
rule.

5. ECO stage
============

==================  =========  =========  ==========  ================
Point               Setup      Hold       Slew pins   Clock pin slew
==================  =========  =========  ==========  ================
routed, extracted   -110.1     -1.9       2,120       67.6 ps
after round 1       -569.2     -31.5      460         69.1 ps
after round 2       -51.4      +8.5       66          67.4 ps
==================  =========  =========  ==========  ================

Round 1 resized 117 cells and inserted 269 buffers for 345 nets over the
slew limit, inserted 264 hold buffers and 703 hold delay cells, and
reached setup +30.1 ps on its estimate. It touched 2,791 nets, and the
router ended with no violation. Routed and extracted, its worst path ran
through ``wire5265``, a BUFx16f that the repair had put in, whose net
loaded it with 97.4 fF and reached an AND2x2 input 1,009.7 ps later. Its
pins lie between x = 49 and 121 um, and its routed wire, read back point
by point, has points from x = 18 to 153 um. Why that net has such a wire
was not traced.

Round 2 split 108 nets with loads over the slew limit (``eco_tou_rowbuf.tcl``),
removed 36 buffers and reached setup +30.2 ps on its estimate; it touched
418 nets, and the router ended with no violation after 13 iterations.
Its worst path starts at ``u_tracker.beat1_in[79]``, whose output drives
49.3 fF to the split buffer ``slewfix5828`` alone (319 ps of slew, 411 ps
through the buffer), with the launch clock at 422.1 ps and the capture
clock of ``u_drain.cand_addr_row[4]`` at 352.9 ps. The split places its
buffer at the centre of the loads it takes, and nothing in the round
judges the wire from the driver to it. The stage kept round 2.

6. Sign-off
===========

``signoff run signoff/tou_rowbuf.toml -j 4`` on the final layout of round 2
(23 minutes) gave SIGNOFF FAIL, with 26 checks passed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed
     port_skew/func/SS/core_clk: 0.033806 ns (at most 0.0588),
       u_wdat.wd_data[126]$_DFF_P_/CLK at 0.4154, mean 0.3816;
       0 of 3024 port registers over
     port_skew/func/TT 0.028463 ns, port_skew/func/FF 0.025262 ns
     slew/func/TT: 55.027 ps (at most 60)
   OPEN  electrical   7 of 13 items passed
     slew/func/SS: 66 pins over; worst slewfix5828/A 0.8158 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
     setup/func/SS: -0.051388 ns, u_tracker.beat1_in[79]$_SDFF_PP0_/QN to
       u_drain.cand_addr_row[4]$_DFFE_PP_/D; 61 of 12963 endpoints miss,
       by 1.986 ns in all
     hold/func/FF: 0.008542 ns
   PASS  ir           drop/VDD 0.52429 %, drop/VSS 0.50486 %
   PASS  power        total 52.87 mW
   PASS  drc, lvs, routing, bench, coverage, mutants, gatesim, rtl, equiv
   figures: bench_tile_cycles=63.37 synth_cells=26753 die_area_um2=14360
     core_area_um2=14082 cell_area_um2=4783.6 wire_length_um=3.4678e+05
     power_mw=52.874 setup_slack_ns=-0.051388 hold_slack_ns=0.008542

The port skew passes at every corner. Setup at SS and the slew of the
split buffers' inputs fail, and both stand in ``signoff/pending`` with
these figures. Of the 66 pins over the slew limit at SS, 27 are inputs of
split buffers and three inputs of the repair's long-wire buffers; the
output of ``u_tracker.beat1_in[79]``, which starts the worst setup path,
is among the rest. The run
with ``--record`` wrote the row buffer's figures of
this layout to ``runs/signoff.csv``, in place of those of run F6. The
final layout, drawn by the final stage, is in ``rowbuf_final_F12.png``.

7. Record
=========

``runs/signoff.csv`` now holds the row buffer's figures of this layout:
bench_tile_cycles 63.37 (the bench of the RTL of e2bdf23, as for the
bank), synth_cells 26,753, die 14,359.9 um2, core 14,081.8 um2, cells
4,783.6 um2, wire length 346,784 um, power 52.9 mW, setup -51.4 ps and
hold +8.5 ps. The sign-off that failed on the record read the same die,
core and bench figures. The top's rows are those of run F5 and have not
been renewed.

8. Not done
===========

* The row buffer's setup and slew misses stand, with their figures, in
  ``signoff/pending``. A further ECO round on the round-2 database, run by
  hand in a scratch folder (``ECO_SOURCE``, 11:15 to 12:13), put five more
  delay buffers in front of port register branches, reached setup
  +30.1 ps on its estimate, and routed clean, but read setup -50.8 ps,
  hold -72.1 ps and 45 slew pins; the stage kept none of it.
* The tree stage of the committed scripts, run again in a scratch folder
  on 10 threads, put in the same two delay buffers and ended at the same
  setup (-11.0 ps) and hold (+2.4 ps) as the stage whose result this
  layout carries.
* The bank and the top were not laid out again. The bank's and the top's
  stages take neither the row buffer's settings nor its ECO environment;
  their results on this commit were not measured.
* The first round's long net (``wire5265``) was not traced.

9. Time line
============

=====  =========================================================
Time   Event
=====  =========================================================
06:41  synthesis of the row buffer
06:45  tree stage of db2a5d3 ends; read at 06:47
06:55  layout from the floorplan with the span of 70 ps; tree at 07:02
07:03  layout from the floorplan with the span of 55 ps
07:30  its global routing ends with overflow; its detailed routing
       is stopped at 07:47
07:40  scratch global routings of the three trees; the span of 70 ps
       ends at 07:58
08:05  detailed routing of the tree with the span of 70 ps starts
09:04  detailed routing ends clean; ECO round 1 starts
09:28  ECO round 1 again, with 78c05b4
10:12  ECO round 2
11:08  final layout and GDS
11:17  sign-off (FAIL: setup and slew; port skew passes)
11:43  sign-off with ``--record``
=====  =========================================================
