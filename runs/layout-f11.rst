.. ============================================================================
.. layout-f11.rst : Run F11, layout of the RTL of e2bdf23 from an empty build
.. ============================================================================

====================================================
Run F11: layout of the final RTL from an empty build
====================================================

Run F11 laid out the RTL of e2bdf23, which holds the squash order behind
the event merge, the ring crossing under a core reset and the rate mends of
run F10. The build folder of F10 was gone, so every level started from
synthesis. The machine had 15 cores and 48 GB of memory, and 40 GB of swap
were added for the run. The stages ran through ``make`` in clones of the
repository at the commits named below, with the thread counts of
``flow/physical.mk`` (bank 9, row buffer 10, top 12).

1. Changes to the flow
======================

================  =========================================================
Commit            Change
================  =========================================================
bac1692           The top's detailed routing no longer waits for the
                  partitions' ECO stages where memory and swap reach
                  72 GB (``TOP_ROUTE_WAITS``). In run F6 that wait put the
                  chain at 6.5 to 7.5 hours.
edbcceb           The row buffer routes on 10 threads instead of 6, since
                  its router now starts when the bank's has ended.
db9ae35           The row buffer's global routing leaves timing repair to
                  its ECO stage (``GRT_REPAIR=0`` in its stage
                  environment).
================  =========================================================

The bank's stage keys did not change with these commits, so its stages
ran once.

2. Row buffer global routing
============================

The row buffer's global routing with repair ran for 2 h 40 min without an
end. Its first routing took 25 minutes, with three rounds of extra
iterations against overflow, and left none:

.. code-block:: text

   M2              145305         88635           61.00%             0 /  0 /  0
   M3              245494        145382           59.22%             0 /  0 /  0
   M4              253681        145011           57.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 433293 um
   [INFO GRT-0303] Global routing runtime = 00:24:54
   setup wns     -18.9 ps
   hold wns        1.0 ps

The first repair round inserted 824 buffers in 347 nets for 350 slew and
25 capacitance violations, and its setup repair reached +30.1 ps on the
estimate. The incremental routing of the touched nets then stayed in maze
routing from 00:57 to 02:40, when it was stopped:

.. code-block:: text

   #1  grt::FastRouteCore::mazeRouteMSMD(...)
   #2  grt::FastRouteCore::run()
   #3  grt::GlobalRouter::findRouting(...)
   #4  grt::GlobalRouter::updateDirtyRoutes(bool)
   #5  grt::GlobalRouter::endIncremental(bool)

Run F10 had met the same stage on the same RTL and had not seen it end
either. The stage now leaves the repair to the ECO stage, which repairs
slew, setup and hold on the routed database with extracted wires
(db9ae35). The rerun of the stage took 25 minutes and ended at -18.9 ps
setup and +1.0 ps hold on the estimate.

3. Bank
=======

The bank's stages from synthesis to global routing took 15 minutes, and
global routing ended at setup +2.6 ps and hold +1.4 ps with no overflow, as
in run F10. Detailed routing ended clean after 12 iterations in 1 h 41 min
(11 h 17 min of CPU time, peak 18.8 GB):

.. code-block:: text

   violations after each iteration:
   13033 2093 1484 82 17 14 12 10 6 6 6 0

The ECO stage needed one round (1 h 10 min):

==================  ========  ========  ==========  ================
Point               Setup     Hold      Slew pins   Clock pin slew
==================  ========  ========  ==========  ================
routed, extracted   +1.1      +0.9      2           46.3 ps
after round 1       +23.4     +7.0      0           46.3 ps
==================  ========  ========  ==========  ================

Round 1 inserted 375 hold delay cells and touched 953 nets, and the router
ended with no violation. ``signoff run`` then passed:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_tile_cycles=63.37 bench_snoop_cycles=9 synth_cells=32240
     die_area_um2=9876.1 core_area_um2=9661.7 cell_area_um2=5873.7
     wire_length_um=2.8163e+05 power_mw=19.002 period_ns=1.176
     setup_slack_ns=0.023371 hold_slack_ns=0.007047
   SIGNOFF PASS tou_bank: 27 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults, record

The run was made in a clone without the locked limits beside it, so
``lock`` was not applicable. Its mutants check left four survivors of its
own draw (12, 14, 15 and 18), within the check's limit.

The final layout, drawn by the final stage, is in ``bank_final_F11.png``.

4. Row buffer
=============

Detailed routing of the row buffer, on 10 threads, ended clean after 8
iterations in 1 h 18 min (8 h 00 min of CPU time, peak 14.3 GB):

.. code-block:: text

   violations after each iteration:
   16856 3645 3434 341 15 3 3 0

Without the repair at global routing, the extracted routed database read:

.. code-block:: text

   [INFO FLW-0110] Routed: setup WNS -85.4 ps, hold WNS -4.2 ps,
     2025 slew violations, clock pin slew up to 63.5 ps.

Round 1 of the ECO stage resized 158 cells and inserted 240 buffers for 341
nets over the slew limit, took setup from -37.9 to +30.7 ps on its estimate,
and inserted 707 and 31 hold delay cells. Its global routing of the touched
nets, which detaches every untouched wire and routes with 20 congestion
iterations, was still in maze routing in its seventh extra iteration after
about 40 minutes when this record was written:

.. code-block:: text

   #1  grt::FastRouteCore::mazeRouteMSMD(...)
   #3  grt::GlobalRouter::findRouting(...)
   #4  grt::GlobalRouter::globalRoute(bool)

The row buffer's first global routing already needed three rounds of
extra iterations to clear its overflow, where the bank's and the top's
needed none. In runs F10 and F11, on the RTL of e2bdf23, no routing of the
row buffer after a repair has been seen to end. That congestion is the
likely cause, and the row buffer's placement is the next thing to examine.

5. Top
======

The top started at 04:28 from the routed partitions' views, beside the row
buffer's ECO stage. Its stages up to global routing took 47 minutes, and
global routing, with three repair rounds, ended with no overflow:

.. code-block:: text

   M2              875057        193784           22.15%             0 /  0 /  0
   M3             1147428        299560           26.11%             0 /  0 /  0
   [INFO FLW-0096] Repair round 1: setup WNS -1.1 ps.
   [INFO FLW-0096] Repair round 2: setup WNS 30.1 ps.
   setup wns      30.1 ps
   hold wns        3.0 ps

Pins over the slew limit remained on the scan enable net of the dispatch
registers (``disp_desc_q[*]/SE``, 609.7 ps against 320), behind a hold
buffer; the ECO stage repairs slew after hold. Detailed routing started at
05:11 on 12 threads beside the row buffer's ECO stage, with 40 GB of swap
unused at its start.

6. Time line
============

The table below gives the elapsed time of the chain in this run.

=====  =========================================================
Time   Event
=====  =========================================================
23:53  synthesis of every level
00:08  bank detailed routing starts
01:49  bank ECO stage starts
02:44  row buffer global routing restarted without repair
02:59  bank ECO stage ends
03:09  row buffer detailed routing starts
03:35  bank SIGNOFF PASS
04:28  row buffer's routed views written; row buffer ECO stage and top
       floorplan start
05:11  top detailed routing starts
=====  =========================================================

The 2 h 40 min lost in the row buffer's first global routing put the top
out of reach of this session. Had that stage taken its 25 minutes, the
top's detailed routing would have started at about 02:35 (estimate from the
stage times above).

7. Tile-rate runs
=================

Beside the layout, the tile-rate misses of mixed and one-set tiles were
traced on the RTL of e2bdf23. No RTL change came out of it, since the
layout of this RTL was under way, and every finding is a listed miss with
its run. The bench of 1bb4163 gives:

===============================  ======================================  ===========
Run                              Figure (cycles per tile)                Result
===============================  ======================================  ===========
the design's 12 runs, the 29     64.00 or less where a rate is taken     pass
extra bench entries,
snoop_order and park_order
one_bank_set_rate                88.00, 88.00, 107.00 (L 2, 6, 22)       listed miss
one_bank_set_store_rate          105.00, 113.00, 134.00                  listed miss
one_bank_set_mix_rate            121.50, 125.50, 141.00                  listed miss
random_mix_rate                  66.01, 65.10, 65.89, 66.05              listed miss
mix_two_loads_rate               65.39 (L 18)                            listed miss
mix_two_loads_low_latency_rate   65.06 (L 8)                             listed miss
===============================  ======================================  ===========

The traces were taken with a cycle monitor added to a copy of the bench.

* **Tiles in one set of one bank.** A one-set tile takes both ways and 30
  overflow entries as its rows are decided and keeps them until it
  completes, 13 cycles after its last CompData reaches the bank. The next
  tile of that bank parks from its row 3 on, and ``l2_rdat`` stops for 24
  cycles per tile at latency 6. The rows up to 14 (latency 6) or 24
  (latency 22) would need an entry earlier. At 29 um2 of cells an entry at
  synthesis, 12 to 22 more entries are 350 to 650 um2, against 104 um2 of
  die margin. A trial in which such a row sent its request with its request
  table entry alone read 68.50 to 84.60 and added 246 um2; it is not in
  the RTL.
* **One store and seven loads, random mixes.** Every tile takes 64 cycles
  of ``l2_rdat`` and of each row buffer half. The store tile's 32 Comps pass
  ``l2_rdat`` back to back after all its beats are in, and one half then
  idles: at latency 8, 38 half-cycles per 8 tiles, 30 of them in Comp
  cycles. In random draw 2 at latency 14, 234 of 342 idle half-cycles fall
  in Comp cycles. Store beats held behind an older drain read 66.55 to 69.12
  on random mixes.
* **Store-heavy mixes at latency 18 to 23.** The row buffer idles while the
  top holds ``arr_in_ready`` low at the limit of 32 open write-backs. A limit
  of 34, with a write-back queue of 34 entries, read 64.00 for one load and
  seven stores at 22 and for two loads and six stores at 18 and 23, and
  64.59 to 64.80 for the latter at 2 to 14. A limit of 35 or more moved one
  load and seven stores at latency 8 to 64.03. The bank's choice of write-back
  entry was not the cause (oldest tile first read 64.30 against 64.22).
* **mix_lss_rate, mix_alternate_rate, scattered_mix_rate.** No cycle of
  ``l2_rdat`` or of a row buffer half idles in their windows. The figures
  of 64.04 to 64.25 come from the work in flight at the window's ends.

8. Not run
==========

The row buffer's ECO stage, final layout and sign-off, the top's
detailed routing, ECO stage and sign-off, flat timing, scan shift,
hand-off and the release had not ended when this record was written. The
stages go on from the build folder with ``make signoff``.
