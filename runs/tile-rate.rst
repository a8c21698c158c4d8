.. ============================================================================
.. tile-rate.rst : Run F9, tile-rate mends
.. ============================================================================

====================
Run F9: tile rate
====================

Run F9 mended three causes of a tile rate above 64 cycles per tile inside
the L2 latency range of the design specification, section 5.1, and
measured them with the testbench built by Verilator. No level of the
mended RTL was laid out.

1. Mixed tiles at long L2 latencies
===================================

In a mix of load and store tiles the CompData beats and the Comp and
CompDBIDResp flits share a fully used ``l2_rdat``. A store row sends its
WriteBackFull only after its Comp, so a request stays open about 2L + 12
cycles, and the limit of 15 open requests that end in a CompAck held back
the requests that would keep ``l2_rdat`` busy. The top now allows 32 while
a store tile is in flight and 15 for load tiles alone (6aae3cd), with a
CompAck queue and CompData routes of 32. A flat limit of 32 took
scattered_rate from 65.54 to 69.13, because rows ran further ahead and
took ways that older rows then lacked.

==================================  ===============================  ===============================
Run                                 80d2874                          6aae3cd
==================================  ===============================  ===============================
mixed_latency at 14, 18, 20, 22     65.13, 67.26, 70.52, 73.43       58.91, 58.83, 60.52, 60.04
mixed_rate                          61.47                            61.69
scattered_rate                      65.54                            65.54
==================================  ===============================  ===============================

2. Store tiles at short L2 latencies
====================================

A store stream keeps ``arr_in``, ``l2_req``, ``l2_rdat``, ``l2_wdat`` and
both row buffer halves busy in every cycle. A write-back that was ready a
cycle late took half 0 from a waiting store beat 0, ``arr_in_ready`` fell
for a cycle, and the lost cycle came round again as a late MakeUnique, a
late WriteBackFull and a gap on ``l2_wdat``. A write-back now starts only
on a half that L2 data, array data and the drain leave free, and goes
ahead of array data and the drain once 8 write-backs wait (b86fa42). Store
beats first without the reserve starved the write-backs of mixed tiles.
The row buffer's synthesised cell area went from 3,914.0 to 3,907.6 um2
and its die stays at 14,840.2 um2.

==================================  ===============================  ===============================
Run                                 80d2874                          row buffer mend alone
==================================  ===============================  ===============================
store_rate at 2, 4, 6               66.18, 66.95, 64.96              64.00, 64.00, 64.00
mixed_steady (latency 7)            64.76                            64.00
mixed_rate                          61.47                            61.44
==================================  ===============================  ===============================

3. Both mends together
======================

On 3d9863c every run of the design's bench and every extra run passes
except two, which stay in as listed misses:

================  =======  =======================================================
Run               Latency  Cycles per tile
================  =======  =======================================================
store_rate        2, 4, 6  64.00, 64.00, 64.00
mixed_latency     14 to 22 57.26, 57.74, 57.61, 57.61
mixed_rate        7        61.13
mixed_steady      7        64.01 (missed, not traced)
scattered_rate    8        65.54 (missed)
================  =======  =======================================================

The third cause, rows of load tiles on scattered lines that wait for
their tile to become the oldest before they may take the overflow store,
is not mended in this run. A change that lets rows of younger tiles take
the overflow store under a reserve for the oldest tile was tried and is
not in the tree: with it, one existing run (overflow_full) failed and the
pipeline model had not been run.

4. Layout
=========

The build folder was lost with the machine. The make chain was started on
4c9e023 from an empty build folder and stopped when the RTL changed: the
bank went from synthesis to global routing in 16 minutes and routed clean
in 1 h 42 min on 9 threads (peak 15.6 GB), beside simulations. Its ECO
stage and the row buffer's detailed routing were stopped unfinished.

5. Bench checks
===============

CI on a clean clone of 3d9863c (16 passed, 0 failed, about 18 minutes at
3 threads) ran ``signoff run --only lock,design,bench,coverage,mutants`` on
the top:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 243 s
           note: lines: 99.2% by the design's own bench alone
           note: branches: 98.7% by the design's own bench alone
   PASS  mutants      2 of 2 items passed, 1027 s
           note: all: 86.7% by the design's own bench alone
           note: survivor 2 (all): rtl/bank/tou_bank.sv:206: u_bank2.row_in_gen[8] stuck at 0
           note: survivor 6 (all): rtl/bank/tou_bank_overflow.sv:108: u_bank1.u_overflow.free[10] stuck at 0
           note: survivor 27 (all): rtl/top/tou_top_arbiter.sv:30: ... u_response.g_channel[1].u_snp_arbiter.winner
           note: control: 85.0% by the design's own bench alone

Mutant 2 shows only after 256 completions in one slot (2,048 tiles).
Mutant 27 changes only where channel 1's answer arbiter looks first, and
the specifications leave the order between banks free. Why mutant 6,
which takes one overflow entry out of use, escapes overflow_full has not
been traced.

6. Not run
==========

No layout, gate simulation, flat
timing or scan shift of this RTL was run. The rate over every latency from
2 to 23 for every mix was not measured on 3d9863c.
