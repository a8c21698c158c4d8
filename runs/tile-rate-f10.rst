.. ============================================================================
.. tile-rate-f10.rst : Run F10, tile rate over mixes, addresses and latencies
.. ============================================================================

=====================================
Run F10: tile rate over every pattern
=====================================

Run F10 measured the tile rate of the RTL over patterns of load and store
tiles, address patterns and L2 latencies from 2 to 23 with a new harness in
the testbench (``rate_mix``, 256 tiles at one latency, rate over the middle
half), mended five causes of a rate above 64 cycles per tile and one cause
of a snoop answer above 10 cycles, and reviewed the changes. All figures
come from the testbench built by Verilator. No level of the final RTL was
laid out.

1. Rate matrix before and after
===============================

The matrix below gives cycles per tile on consecutive lines at L2 latencies
2, 8, 18, 22 and 23, before the run (028dbcd) and on the final RTL
(e2bdf23). Scattered tiles (S) and tiles with all rows in one set (O) are at
latency 8 and 6.

==========  =======================================  =======================================
Pattern     028dbcd                                  e2bdf23
==========  =======================================  =======================================
L           64.00, 64.00, 64.00, 66.13, 68.17        64.00 at every latency
S           64.02, 64.00, 64.00, 64.00, 64.00        64.00 at every latency
LS          63.97, 63.98, 63.99, 63.99, 63.99        64.03, 64.01, 64.04, 64.05, 64.05
LLLS        68.98, 68.77, 68.92, 68.84, 68.73        64.00 at every latency
LSS         64.73, 64.41, 64.73, 64.71, 64.71        63.95, 63.59, 63.64, 63.62, 63.55
LSSSSSSS    65.44, 65.44, 66.78, 68.94, 68.88        64.00, 64.00, 64.06, 64.22, 63.94
SLLLLLLL    66.69, 70.62, 72.38, 73.12, 73.25        66.12, 66.25, 66.65, 66.70, 66.51
L (S)       64.39                                    64.00
LS (S)      65.28                                    63.97
S (S)       63.92                                    64.00
L (O)       97.00                                    64.00
S (O)       152.00                                   64.00
==========  =======================================  =======================================

2. Causes and mends
===================

Overflow entries for younger tiles (0ea58d0). A row whose set held two live
rows waited, parked, until its tile was the oldest, because only the oldest
tile could take the overflow store. Rows of younger tiles now take entries
0 to 28 while entries 29 to 31 are free, or 0 to 30 while entry 31 is free
and no row of another tile is parked. scattered_rate went from 65.54 to
64.00 and one_set_rate from 93, 97 and 116 at latencies 2, 6 and 22 to
64.00. The bank's die went from
9,989.1 to 9,895.7 um2 at the floorplan. ``make model`` passed (shape 0,
3,017,624 states; shape 1, 2,800,141), but its new fault 6, which removes
the reserve, is not caught at the model's size.

One CompAck limit of 32 (51a3ad4). Load tiles alone ran at 66.13 and 68.17
at latencies 22 and 23 under the limit of 15, which had been kept only for
scattered loads. load_latency_rate reads 64.00 at 2, 22 and 23.

Row buffer users by tile age (18317b8 to ea38fd4). The drain and a
write-back start go by the age of their tiles, and store beats go first
while fewer than 2 write-backs wait. LLLS went from 68.7 to 69.0 to 64.00
at every latency, and storm_behind_stores from 375 to 184 cycles, within
the bound of 342 at L = 14 (section 5.4).

Request credits (d8f440d, 166c20a). A store stream lost a cycle of
``l2_req`` where one bank had a WriteBackFull and two MakeUniques to send
within 4 cycles. The top returns a credit in the send cycle, does not count
a CompAck that arrives with a request, and has 3 credits and queue entries
per bank. store_block_rate went from 64.08 at latencies 3, 5, 7 and 23 to
64.00, and scattered_store_rate from 66.55 to 64.00 at latency 2. The top's
synthesized cell area grew from 5,058.5 to 5,283.6 um2.

Snoop data behind L2 data (bb9a420). A transfer that started while beat 0
was at the head of the L2 data queue held it back a cycle, and under a full
``l2_rdat`` the queue kept the beat, until at three beats no transfer could
start. A transfer now starts only when it cannot hold a beat back, and the
queue is cut from 5 to 3 entries. snoop_data_behind_loads went from 77
cycles to 10 at latency 23. The row buffer's die went from 14,840.2 to
14,360.0 um2 at the floorplan.

3. Misses left
==============

Six runs stay in as listed misses, with their figures in
``signoff/pending``:

.. code-block:: text

   FIGURE rate_mix latency 8 pattern SLLLLLLL: 66.25 cycles per tile over tiles 64 to 192
   FIGURE mix_load_stores_rate latency 22 pattern LSSSSSSS: 64.22 cycles per tile over tiles 64 to 192
   FIGURE mix_lss_rate latency 5 pattern LSS: 64.05 cycles per tile over tiles 64 to 192
   FIGURE mix_alternate_rate latency 22 pattern LS: 64.05 cycles per tile over tiles 64 to 192
   scattered_mix_rate: 63.75, 64.25, 64.08 at latencies 2, 8, 14 (80 tiles)
   shared_set_rate: 91.00, 111.00 at latencies 2, 22 (64 tiles)

SLLLLLLL loses a half for about 32 cycles in every group of 8 tiles while
the store tile's Comps pass ``l2_rdat``. A drain that had waited going
ahead of store beats gave it 64.3 to 65.6 but 71 to 97 to mixes with more
stores, and pure age order, reserves of 1, 3, 4 and 8, and store beats
always first were each worse on the whole matrix. shared_set_rate needs
about 64 entries in one set against 34. The other four miss by a few
hundredths and were not traced.

4. Review
=========

A review of the three architecture changes from the requirements and the
specification alone gave cases B1 to B6 of doc/design_review.rst. B2 was
reproduced (77 cycles) and mended. B1 and B5 do not hold in the RTL and are
now stated in the specification. B4 raised the bound of section 5.4 by a
cycle. B3 and B6 stand as stated limits, with no run.

5. Layout
=========

The bank of 4c9e023, unchanged until 0ea58d0, was taken from its routed
database through the ECO stage, the final stage and ``signoff run``:

.. code-block:: text

   [INFO FLW-0113] After the repair (round 1 kept of 1 run): setup WNS 21.0 ps, hold WNS 9.8 ps, 0 slew violations, clock pin slew up to 48.8 ps.
   FAIL  record       11 of 16 items passed, 0 s
   SIGNOFF FAIL tou_bank (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares with the figures recorded for an older layout.
The row buffer of 028dbcd reached global routing at setup +2.7 ps and hold
+3.0 ps and was stopped in detailed routing when its RTL changed. The row
buffer of 5a918f0, before the snoop data change, reached global routing at
setup +0.1 ps and hold +3.5 ps and was stopped in detailed routing. ``make signoff`` on the final
RTL was started from the bank's synthesis and did not end in this run.

6. Bench checks
===============

CI on a clean clone of e1fb65b gave 16 passed, 0 failed in about 18
minutes at 3 threads. The top's ``signoff run --only
lock,design,bench,coverage,mutants`` reported:

.. code-block:: text

   lines:    99.339 % (at least 90), 2256 of 2271 covered
   branches: 98.686 % (at least 90), 751 of 761 covered
   lines: 99.0% by the design's own bench alone, which is what binds at a release
   branches: 98.4% by the design's own bench alone, which is what binds at a release
   all:     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   all: 86.7% by the design's own bench alone, which is what binds at a release
   survivor 6 (all): rtl/bank/tou_bank_overflow.sv:108: u_bank1.u_overflow.free[10] stuck at 0
   control: 85.0% by the design's own bench alone, which is what binds at a release

Survivors 2 and 26 are those of run F9 (26 was numbered 27 there). Mutant
6 was killed by overflow_full on one branch of this run and survives on
the merged RTL, so the kill rested on request timing. It has not been
traced.

7. Not run
==========

No layout of the final RTL ended, and no gate simulation, flat timing or
scan shift ran. The bound of section 5.4 with load and store tiles behind
the oldest load tile (726 cycles) and the case of review B3 were not
simulated. The credit path from the top's request arbiter to the bank and
the 32-entry CompData route lookup were not timed.
