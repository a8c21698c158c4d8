.. ============================================================================
.. mended-layout.rst : Run F8, layout and sign-off of the mended RTL
.. ============================================================================

=====================================
Run F8: layout of the mended RTL
=====================================

Run F8 laid out the RTL of 9d79711 (the mends of run F7) from the build
folder that F7 left: the bank from its global routing, the row buffer from
its detailed routing, and the top from synthesis. The scripts changed on
the way, as described below (86e2922 to 5aeaf92). Every stage ran through
``make`` in clones of the repository, at the pinned thread counts (bank 9,
row buffer 6, top 12).

1. ECO rounds in sessions of their own
======================================

Run F7's row buffer crashed in its second ECO round, which ran in the
session of the first, and d95da71 (placement estimates put back after each
extraction) did not prevent it. The log of the rerun on d95da71:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_wb_fifo.g_entry\[6\].entry\[1\]$_DFF_P_/QN' and net '_02947_' ...
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   6# drt::TritonRoute::updateDirtyPAData()
   11# rsz::Resizer::repairDesign(...)

The installed ``repair_timing`` sets a routed design's parasitics source
to detailed routing, so the resizer builds its trees from global routes
and sends changed nets to the incremental global router. In the first
round's session these were the routes and the detailed router that the
first round had left. Four changes followed, each found by the failure of
the one before:

=======  =====================================================  ===============================================
Commit   Change                                                 What it met
=======  =====================================================  ===============================================
86e2922  each round in a session of its own (``ECO_ROUND``,     row buffer, round 2: signal 11 in
         marker ``5_eco.next``), d95da71 taken out              ``GlobalRouter::getPinGridPositions`` from
                                                                ``repair_timing``
1533495  a later round first routes every net globally, with    bank, scratch round 2: signal 11 in the same
         the wires detached                                     function from ``repair_design``, after the
                                                                stage's own hold delay cells
4b5001d  parasitics back to the placement estimate after        bank, scratch round 2: two untouched nets
         ``repair_timing``                                      (``overflow_lookup_match[16]``, ``[17]``)
                                                                without a wire, ``invalid command name "NULL"``
5ab2687  such nets are routed again with the touched nets       row buffer, round 2: ran to its end
         (FLW-0148)
=======  =====================================================  ===============================================

The bank's scratch round ran on a copy of F7's first-round database of the
bank with the round forced and margins widened (``SETUP_MARGIN=60``,
``HOLD_MARGIN=25``), so that the repair had work to do. It was stopped in
its detailed routing. The row buffer's first round of 4b5001d gave the
same figures as that of d95da71 (2,161 nets touched, -3.8 / +4.2 ps), and
FLW-0148 is the only difference between 4b5001d and 5ab2687. Both stages
ran their first round on 4b5001d and the row buffer its second on
5ab2687, with keys of 5ab2687 written once they ended.

2. Bank
=======

The bank routed clean in 1 h 22 min (peak 15.4 GB). Its ECO stage kept
round 1 and needed no second:

==================  ========  ========  ==========
Point               Setup     Hold      Slew pins
==================  ========  ========  ==========
routed, extracted   +15.0     -5.3      3
after round 1       +21.0     +9.8      0
==================  ========  ========  ==========

Round 1 put in 246 and 19 hold delay cells and touched 652 nets. ``signoff
run`` then passed 26 checks and failed one:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 9989.1 (at most 9700)
   figures: synth_cells=32466 die_area_um2=9989.1 core_area_um2=9773.5 cell_area_um2=5940.1
     wire_length_um=2.8792e+05 power_mw=19.15 setup_slack_ns=0.021026 hold_slack_ns=0.00982
   SIGNOFF FAIL tou_bank (not signed off): 26 passed; failed: goals

The bank's outline is set by the required starting utilization of 53%.
The mends of F7 took the synthesised bank from 31,198 cells (F6, die
9,651.8 um2) to 32,466, and the die grew with them. The limit of
9,700 um2 was taken from the frozen RTL. It cannot hold together with the
required utilization for the mended RTL, so the floorplan keeps the
requirement and the goal is listed in ``signoff/pending``.

3. Row buffer
=============

==================  ========  ========  ==========
Point               Setup     Hold      Slew pins
==================  ========  ========  ==========
routed, extracted   -2.5      -2.5      62
after round 1       -3.8      +4.2      8
after round 2       -0.1      +9.9      8
sign-off            +0.5      +9.9      8 (SS)
==================  ========  ========  ==========

``signoff run`` passed 26 checks and failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst _42768_/A 0.3254 ns (at most 0.32)
   fail slew/func/FF: 5 pins over; worst _42768_/A 0.3213 ns (at most 0.32)

All eight are OR3x1 inputs on ``net6591``, which a BUFx12f (``wire6592``)
drives. The driver cannot grow, and the resizer judges the net on its
placement estimate, which stays under the limit. From the second round on,
``flow/scripts/eco_tou_rowbuf.tcl`` (5aeaf92) puts a BUFx4f at the centre of
such a net's violating loads with ``insert_buffer``. Buffers made by odb
calls stopped the next repair with EST-0104 (inconsistent parasitics
state). On a scratch copy of a third round it split ``net6591`` and the
round went on. The row buffer's ECO stage was started again with it at
03:14 and was still in its first round when this record was written, so
the mend is not yet seen at sign-off.

4. Top
======

The top was synthesised again, since its sources hold the bank's RTL. Its
first global routing ended at -480.4 ps. Before the repair it read
-23.9 ps. The repair's long-wire buffers between the bank queues of
``u_request`` and the ``l2_req_addr`` port flops were routed on M2 and M3
alone:

.. code-block:: text

   1    4.0   42.9   48.8 1470.5 v _34168_/Y (OR4x1_ASAP7_75t_SL)
   1   70.0   26.1   40.0 1510.4 v wire8734/Y (BUFx6f_ASAP7_75t_L)
   1    9.0   67.1  658.5 2168.9 v wire8733/Y (BUFx6f_ASAP7_75t_L)
                73.0   10.5 2179.4 v l2_req_addr[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -480.4   slack (VIOLATED)

The net from ``wire8734`` to ``wire8733`` runs 76 um in steps of M2 and M3,
and seven such inputs read 1,255 to 1,464 ps of slew. The top now routes
globally with the row buffer's settings of run R3 (critical nets first,
layers by resistance, three repair rounds), given in its own stage
environment (4dee7fd) because every stage reads ``settings.tcl``. The
repair's rounds then read -562.1 and +36.1 ps, and the stage ended at
+36.1 ps setup and +3.1 ps hold, with no overflow. Its detailed routing
started at 03:03, beside the row buffer's ECO stage, and was killed for
memory at 03:40 in its first optimization iteration (29.4 GB, 8,765
violations at 50%) when the CI run started beside them.

5. Bench
========

Five new runs were written for five of the seven survivors of the top's
mutant draw of F7 (863c139 to 6f8a728). Each was seen to fail on its
mutant, applied by hand to a scratch copy of the RTL, and to pass on the
RTL:

=======  ==============  ===================================================
Mutant   Run             Failure on the mutant
=======  ==============  ===================================================
6        overflow_full   unit hangs, two rows of tile 6 waiting for overflow
19       park_wake       unit hangs, rows parked behind each other
92       request_order   ReadShared of tile 1 out of row order
102      reserve_bypass  SnpShared answered SnpResp_I for a live load row
109      first_inject    row 0 takes the first table write after a
                         double-bit inject and answers SnpResp_SC
=======  ==============  ===================================================

``signoff run signoff/tou_top.toml --only lock,design,bench,coverage,mutants``
on 5ab2687 then passed design (14 of 14), bench (16 of 16), coverage (lines
99.1%, branches 98.5%) and mutants. With the extra runs 27 of 30 mutants
of the whole draw were caught (one more was equivalent) and 20 of 20
control mutants. The check's binding figures, by the design's own bench
alone, stay at 86.7% and 85.0%. Mutant 6 survived there, although
``overflow_full`` hangs on the hand-applied copy. Why the sign-off's
mutant of line 108 of ``tou_bank_overflow.sv`` escapes the run was not
traced.

Two more are not caught:

* Mutant 2 (bit 8 of bank 2's row generation) shows only after 256
  completions in one slot, which is 2,048 tiles or at least 65,536 cycles.
* Mutant 27 changes only where channel 1's answer arbiter looks first
  after an odd bank has won. Every waiting answer is still sent, and the
  specifications leave the order between banks free. Its first loop copy
  is equivalent.

6. Not run
==========

Flat timing, scan shift, the own checks on final layouts, hand-off and the
release did not run. The scratch rounds of section 1 and section 3 were
stopped before their detailed routing ended. The top has no ECO stage, final layout or sign-off
run in F8.
