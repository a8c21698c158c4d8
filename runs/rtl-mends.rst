.. ============================================================================
.. rtl-mends.rst : Squash order, snoop and tile rates, run F7
.. ============================================================================

=====================================================
Squash order, snoop and tile rates, ring crossing (F7)
=====================================================

Simulations of the whole top showed five faults of the RTL of 29007cc: a
squash could reach the row buffer after its snoop's answer, one snoop
channel into one bank took 6 snoops in 7 cycles, alternating load and
store tiles and load tiles on scattered lines missed one tile every 64
cycles, and the ring crossing lost an acknowledged result under a core
reset. Each got a run of the top-level testbench that fails on 29007cc,
then a mend. Run F7 laid out the partitions and the top up to global
routing on the mended RTL.

1. Bench runs
=============

The five runs below were added to the testbench (6624596 and before). Runs
``squash_race`` and ``ring_cross_reset`` also run under ``tou_probe_tb``
(``make check-probes``), which checks the squash at the row buffer's input
against its answer at the ``l2_rsp`` pins, and reads the core's ring
acknowledge. The figures are the runs' own lines, on Verilator builds of
the commits named.

==================  ============================  ============================
Run                 29007cc                       64d7046
==================  ============================  ============================
squash_race         FAIL, 55 errors (288 in the   PASS
                    probe bench)
snoop_rate          FAIL, 0.855 snoops a cycle    PASS, 1.000 and 2.000
                    on one channel, 1.710 on two
mixed_rate          FAIL, 64.35 cycles per tile   PASS (whole run 63.43)
scattered_rate      FAIL, 72.28 cycles per tile   FAIL, 65.54
ring_cross_reset    FAIL in the probe bench       PASS
                    (status 1, data 0 for resets
                    0 to 6 cycles after the
                    acknowledge)
workload            PASS, 62.11                   PASS, 62.23
==================  ============================  ============================

``squash_race`` counts the row-12 race of the interface specification
from the answer at the pins. Written first from the snoop (cycle 12), it
failed on the mended RTL in cases where a contended answer leaves in cycle
10 and the final beat is offered in cycle 12, which the rule allows either
way. The reference model's data check follows the same rule (6624596).

2. Mends
========

* **Squash before answer** (5ec6e9a). An answer of a squashing snoop waits
  in its response slot until the event merge has passed its squash, counted
  per bank and channel. The squash is then at the row buffer's input at
  least one cycle before the answer is at the pins, as on the uncontended
  path. The uncontended answer still takes 9 cycles.
* **Answer places** (75ff96f). Eight dataless answer places per bank and
  channel, since a snoop holds its place for seven cycles from acceptance to
  the answer leaving.
* **CompAck limit** (f28ea62). 15 open requests that end in a CompAck, and
  a CompAck queue of 15. This alone left ``mixed_rate`` at 64.20.
* **Store beats at the write-back limit** (fc58bf9). With 32 write-backs
  open, every top queue held a WriteBackFull, the banks had no credit, and
  the next load tile's ReadShared waited, while the row buffer's half 0 was
  taken every cycle by L2 data, the drain and array beats, so no
  write-back could start. ``arr_in_ready`` is now held low while the
  write-backs are at their limit.
* **Request order** (02b3383, b76b9b5). A bank sends replays and woken
  parked rows ahead of younger rows of its FIFO, oldest tile first, and the
  top ranks a bank queue by an older second request. This took
  ``scattered_rate`` from 72.28 to 68.90.
* **Spare credit and park order** (c18b281). While a row is parked in a
  bank, a request of a younger tile leaves only with both of the bank's
  credits free, and a younger row parks rather than take a way freed in a
  set where an older row waits for space. This took ``scattered_rate`` to
  65.54 (65.54 to 66.36 over four sequences of bases and strides, in copies
  of the testbench). A reserve held at all times also met ``mixed_rate``
  alone but failed runs snoop_data and snoop_order, whose set-up needs young
  rows to fill both credits.
* **Ring crossing** (79ee03e). The core keeps its acknowledge and result
  until the ring's request falls, loads the result only in an access, and
  holds ``core_alive`` low after a core reset until the request is low. The
  ring keeps its request bus through a ring reset.

3. The scattered-line miss
==========================

A trace of ``scattered_rate`` on 9708995 accounts for all 191 cycles over
64 per tile in its steady state (tiles 8 to 47). Every idle stretch of
``arr_out`` waited for one row that had parked because both ways of its set
were full.

==============================================  ==================  ===============
Cause                                           Committed sequence  200 tiles, 4
                                                (cycles per tile)   sequences
==============================================  ==================  ===============
Bank credits spent on younger rows              2.62                0.98 to 1.46
Set full until the older tile completes         1.31                1.21 to 2.12
A younger parked row takes a freed way          0.95                0.45 to 0.80
Other                                           0.03                0.03 to 0.15
==============================================  ==================  ===============

The second cause is structural with two ways per set and an overflow store
that only the oldest tile may use. A row of tile T whose set holds two live
rows of tile T-1, or two earlier rows of T, can be decided only when T-1
completes, and its beat then reaches ``arr_out`` about 44 cycles later.
The mends of the first and third causes (c18b281) leave 65.54. The run
stays in as a listed miss (``scattered_rate`` in signoff/pending). It runs
in ``make check-probes``, because a failing run in the sign-off bench stops
its coverage and mutants checks (both ended in ERROR on fa16a5e with it
there).

4. Run F7, layout
=================

Every level was built from an empty build folder. The row buffer ran on
29007cc (its RTL and scripts did not change), the bank on 0dfaa09 (with
the request order), and the top on 9708995.

==============================  ============================  ===========================
Step                            Bank                          Row buffer
==============================  ============================  ===========================
Detailed routing                no violation, 1 h 45 min on   no violation, 1 h 51 min on
                                9 threads, peak 15.8 GB       6 threads, peak 18.8 GB
ECO stage                       round 1 kept: +28.7 ps setup, crashed in round 2 (below)
                                +9.7 ps hold, no slew pin,
                                clock pin slew 44.7 ps
==============================  ============================  ===========================

The row buffer's first round read -3.8 ps setup, +4.2 ps hold and 8 slew
pins. In its second round the repair of design rules after the hold
repair stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_wb_fifo.g_entry\[6\].entry\[1\]$_DFF_P_/QN' and net '_02947_' ...
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    ...
   11# rsz::Resizer::repairDesign(...)

The resizer's incremental parasitics went to the global router, which held
the first round's routes, although the stage means the repair to run on
placement estimates. The stage now estimates from the placement again
after each extraction, before the extracted values are read (d95da71), and
the row buffer's ECO stage was started again on that commit.

The top's global routing on 9708995 had no overflow, +38.5 ps setup and
-0.5 ps hold (estimates). On that database ``signoff run --only rtl,equiv``
passed: 8,429 registers and 656 outputs proved equal to the RTL, and 8,436
registers to the synthesised netlist. The check had failed there in runs
F5 and F6. The top's synthesis now keeps the link state as a named binary
register (``-nofsm``, 076d412), and ``u_request.lost`` is one flat vector
(fa16a5e), so its bit names agree between the RTL and the netlist.

The top was built again up to global routing on fa16a5e, with the hold of
``arr_in_ready``, on the same partition views: no overflow, +7.6 ps setup
and -8.3 ps hold (estimates). The worst setup paths run from the event
merge's fill count (``u_event_merge.g_bank[0].u_queue.count[2]``) through
the snoop admission to the clock gates of the snoop queue entries (+7.6 to
+29.8 ps), then from ``arr_out_ready`` to the output skid's gates
(+10.5 ps).

The bank was built again up to global routing on 9d79711, with the spare
credit and the park order: +18.6 ps setup and -0.2 ps hold (estimates),
no overflow. Its detailed routing did not start in this run. The row
buffer's ECO stage, started again on d95da71, was still in its first round
when this was written, so the mend of its second round's crash is not yet
seen to work.

On 9d79711 ``signoff run signoff/tou_top.toml --only
lock,design,bench,coverage,mutants`` passed design (14 of 14), bench (16
of 16), coverage (lines 99.1%, branches 98.5%) and mutants (86.7% of all,
85.0% of the control mutants, 1,756 s). Its survivors are listed below
and have no better test yet.

=====  ========  ==========================================================
No.    Draw      Mutant
=====  ========  ==========================================================
2      all       ``u_bank2.row_in_gen[8]`` stuck at 0 (``tou_bank.sv``)
6      all       ``u_bank1.u_overflow.free[10]`` stuck at 0
19     all       ``u_bank0.u_park.valid[2]`` stuck at 0 in the wake of
                 entry 1 (``tou_bank_park.sv``)
27     all       bit 0 of the winner carried through the loop of channel
                 1's answer arbiter (``u_response.g_channel[1]``,
                 ``tou_top_arbiter.sv``) stuck at 0
92     control   ``u_bank0.request_room`` stuck at 1 in the row queue's pop
102    control   ``lw1_valid && lw1_reserve_change`` stuck at 0 in the view
                 of reserved ways (``tou_bank.sv``)
109    control   the scrub way compare inverted in ``next_way``
=====  ========  ==========================================================

5. Not run
==========

The top was not routed in F7, and no level of the final RTL was signed
off. The bank's ECO stage and layout ran on the RTL before the bank's
second order mend, so the bank must be laid out again; its layout was
started again on 9d79711. The flat timing,
the scan shift, the hand-off and the own checks on final layouts did not
run. Timing of the new paths (the answer hold, and ``wb_full`` to the
``arr_in_ready`` flop) is known only from the top's global routing of
9708995, which did not yet hold the latter.
