.. ============================================================================
.. one-run.rst : The flow as one make run, the top's grid, runs K1 and F6
.. ============================================================================

=========================================
The flow as one make run (runs K1 and F6)
=========================================

The build folder of run F5 was gone when this work began, so every level
was built again from an empty build folder.

1. Changes to the flow
======================

Commits b871340 to 50f4a77 changed what follows. Each reason is a finding
of run F5 (runs/full-rebuild.rst, sections 23 to 26) or of run K1 below.

* **The top starts from the routed partitions.** A partition's views are
  also written from its routed database (stages ``views_route_ss``, ``_tt``
  and ``_ff``, into ``build/LEVEL/views_route``), with extracted wires. The
  top's stages up to detailed routing read those (``PARTITION_VIEWS``), and
  its ECO stage and everything after it read the final views. In run F5 the
  top waited 1 h 40 min for the partitions' ECO stages and sign-off runs.
  The ECO stage does not rebuild a partition's clock tree, so the routed
  views carry the latency that the final ones carry, unlike the early views
  of run R1, which were taken before routing.
* **One make run.** ``make signoff`` now builds and judges every level in
  one make run with four jobs. A partition's ``signoff run`` starts when its
  final layout is written, beside the top's layout; in run F5 the views
  waited for those runs. Each verdict's exit status goes to
  ``build/signoff/LEVEL.status``.
* **Scan flops in the ECO stage.** Repair in the ECO stage may size scan
  flops up, from SDFHx1 to SDFHx2, x3 or x4. Run F5 left the row buffer's
  last setup endpoint (-3.2 ps) and its six slew pins behind SDFHx1
  drivers. A probe on F5's row buffer resized one flop and gained 34.1 ps
  before routing.
* **Slew after hold.** The ECO stage repairs the design rules once more
  after each round's hold repair, which came last in the round. F5's top
  kept 66 slew pins at sign-off, all on one scan enable net. What slowed
  that net was not traced.
* **The top's grid** has its own script (``flow/scripts/pdn_top.tcl``),
  which only the top's stage key holds. Its M8 and M9 mesh is drawn at half
  the pitch: a strap of each net every 4.5 um, so each bump pad covers four
  straps of its net. A third M7 strap of each net stands at the row
  buffer's centre line. The figures are in section 2.
* A level may add ECO repairs of its own in ``eco_LEVEL.tcl``. None does
  yet.

2. Run K1: a scratch top before the partitions were routed
==========================================================

K1 ran the scripts of these commits on a scratch copy of the top, in a
build folder of its own, while the partitions were being routed. The
partitions' stand-in views were:

* abstracts written from their grid databases (``3_pdn``), for the supply
  pins;
* timing views written by ``views.tcl`` from their global placement
  (``VIEW_SOURCE=4_gpl``).

The top's netlist is F6's synthesis, whose key equals F5's.

**RTL check before layout.** F5's ``rtl`` miss was that 2 of 7,907
registers differ, through the unpartnered ``u_request.lost`` registers and
``_53239_``. Here ``signoff run --only rtl`` was run on a copy of the
configuration that points at a scratch database:

======================================  =================================
Netlist                                 rtl check
======================================  =================================
synthesised netlist (linked, unplaced)  PASS, 7,986 registers, 656 outputs
K1's placed top (``4_place``)           PASS, 7,919 registers, 656 outputs
======================================  =================================

The miss therefore arises after placement. Run F6 checks the top's later
stages.

**Scan enable slew.** Slew is not hidden by the functional case analysis.
On a placed bank (this session's first start on 90c5799, stopped after
placement when the scripts changed), an SE pin read the same slew with and without the
case analysis on ``scan_en``: 96.2 ps, and 106.0 ps with 50 fF added to
its net. In K1's placed top, the ``disp_desc_q`` scan enables share one
net, driven by a BUFx16f with 63 loads (71.4 fF at most), and read 101 ps.
That is far from F5's 435.5 ps at sign-off. K1's clock tree stage was
stopped: the stand-in views gave -8.7 ns on a bank's reset pin, so
nothing is judged from it.

**Top grid.** ``scripts/grid_estimate.tcl`` is OpenROAD's grid solver
(``analyze_power_grid``) on the top's grid database. It removes the
unplaced standard cells and sets the partitions' power at their supply
pins: 53.3 mW for the row buffer (run R1) and 18.9 mW for a bank (run F5).
The worst drop was at the row buffer in every variant:

==========================================  =========  =========
Grid                                        VDD        VSS
==========================================  =========  =========
F5's (mesh straps 9 um apart by net)        2.00%      2.22%
F5's with a third M7 strap of each net      1.92%      2.09%
mesh at half the pitch                      1.06%      1.63%
mesh at half the pitch, straps 2.0 um wide  0.97%      1.55%
mesh at half the pitch, third M7 straps     1.02%      1.58%
==========================================  =========  =========

The last row was taken. The 2.0 um straps were not taken because the
sensor pads' M9 runs take the mesh width, and at 2.0 um they would stand
at M9.W.5's limit. On F5's grid sign-off read 2.17% and 2.32% with the
top's own cells. The solver's figures are estimates and are never taken
for sign-off's. The grid check of the stage passes on all four nets,
with 128 bump pins of each net in place of 64.

3. Run F6: every level from an empty build folder
=================================================

Thread counts were those of ``flow/physical.mk``: bank 9, row buffer 6,
top 12. The run did not go as one command:

* A first start on 90c5799 was stopped after the partitions' placement,
  when the scripts changed. Its synthesis of all three levels (23:04) was
  kept, since the synthesis keys did not change.
* ``make views_route-tou_bank views_route-tou_rowbuf`` on b871340 took
  both partitions from floorplan to their routed views (23:09 to 00:58).
* ``make signoff SIGNOFF_FLAGS=--record`` on 3149eed started at 00:58.
  At about 02:05 the machine ran out of memory. The top's detailed router
  (28.1 GB at its peak) was running beside both partitions' ECO routers,
  and the kernel killed the bank's ECO stage in its first round. Run R4
  had already lost the top's router for memory beside the partitions' ECO
  runs. The new ordering of the make run did not allow for it. That make
  run went on with the row buffer and the top's routing. It ended at 03:26
  with the bank, the top's ECO stage and everything after them failed.
* The bank's ECO stage and sign-off run ran again by
  ``make -k build/signoff/tou_bank.status views-tou_bank SIGNOFF_FLAGS=--record``
  on 389931c, from 02:30.
* The top's ECO stage, final stage and sign-off run were started by hand
  once the bank's final views were written: ``make
  build/tou_top/6_final.gds``, then ``signoff run signoff/tou_top.toml -j 12
  --record``.

The scripts of 389931c differ from those of 3149eed only in
``flow/physical.mk``: the top's detailed routing now waits for both
partitions' ECO stages, so that its router never runs beside them. No
stage's key changed.

**Partitions to routing.**

==========  ==========================  ===================================
Level       Floorplan to global route   Detailed routing
==========  ==========================  ===================================
tou_bank    23:09 to 23:18              1 h 37 min, no violation after
                                        iteration 7, peak 15.1 GB
tou_rowbuf  23:09 to 23:29              1 h 13 min, no violation after
                                        iteration 6, peak 13.0 GB
==========  ==========================  ===================================

**Routed views against final views.** The row buffer's ECO stage moved 11
port registers to other leaf nets and rebuilt 17 clock nets. Its minimum
internal clock latency in the SS view rose from 161.6 ps (routed view) to
185.1 ps (final view), and from 94.9 to 108.8 ps in the FF view. The
maximum stayed at 285.9 ps and 167.1 ps. The top's tree, balanced to the
middle of the two, was therefore built about 12 ps off at SS. The top's
ECO stage reads the final views.

**Row buffer: ECO stage and sign-off.**

* Routed and extracted, the row buffer read setup -0.2 ps, hold -1.3 ps,
  59 slew pins and clock pin slew up to 284.5 ps.
* Round 1: port registers moved, clock nets rebuilt, 695 and 10 hold
  delay cells, 2,233 nets touched. It read +1.7 / -17.1 ps with 3 slew
  pins.
* Round 2 was kept: +9.2 / +8.6 ps, no slew pin. The stage ended at 02:30.
* Seven scan flops were sized from SDFHx1 to SDFHx2 (``6_final.v``).
* ``signoff run`` gave **SIGNOFF PASS tou_rowbuf** at 02:48 (27 passed;
  lock, frozen, antenna, rebuilt, levels, faults and record not
  applicable; the record was written, not compared):

.. code-block:: text

   slack setup/func/SS  0.008448 ns, ain_data[30] to u_ain_queue.g_entry[0].word[30]$_DFF_P_/D
   slack hold/func/FF   0.006602 ns, ain_data[52] to u_ain_queue.g_entry[0].word[52]$_DFF_P_/D
   clocks slew/func/TT  43.945 ps (at most 60); port_skew/func/SS 0.051336 ns (at most 0.0588)
   electrical slew/func/SS 0 pins over; worst _36803_/B 0.3168 ns (at most 0.32)
   ir drop/VDD 0.53171 % (at most 1); drop/VSS 0.51429 %
   power total 53.21 mW; wire_length_um 3.6075e+05; cell_area_um2 5249.9

The row buffer's scan shift in the same make run passed 4 of 4 chains.

**Top to routing.** The top's floorplan to global routing ran from 00:58
to 01:41, beside the partitions' ECO stages, with no overflow and
+22.2 / +1.2 ps in the estimate (5_grt report). Its detailed routing ran
from 01:41 to 03:26 (1 h 45 min, peak 28.1 GB). The router left 15,841,
1,977, 1,549, 139 and 60 violations after iterations 0 to 4. It then left
1 to 7 until it stopped, with 1 left; the ECO stage routes that net's
wires again.

**Top, routed, before its ECO stage.** ``signoff run --only
power,ir,electrical`` was run on a copy of the configuration that points at
``5_route`` and the routed views:

* electrical: 55 slew pins at SS, worst ``_49894_/Y`` at 425.5 ps, and one
  pin at 23.9 fF against 23.04. TT and FF had no slew pin.
* power and ir could not run at first: they need the bank's GDS, which did
  not exist yet. They ran again at 04:05, once it did. The partitions'
  power was set in the copy: 18.9 mW for a bank (F5) and 53.212 mW for the
  row buffer (F6).

.. code-block:: text

   pass total: 138.2 mW on the run test=workload, mode func, corner TT
   pass drop/VDD: 1.0414 % (at most 2), 7.29 mV at u_bank1 (54.666, 45.789)
   pass drop/VSS: 1.6159 % (at most 2), 11.3 mV at u_rowbuf (208.746, 52.689)
   pass drop/VDD_SNS: 0.029857 % (at most 2), 0.209 mV at u_sensor
   pass drop/VSS_SNS: 0.029857 % (at most 2), 0.209 mV at u_sensor

The new grid thus takes the top's drop from 2.17% and 2.32% (F5, final
layout) to 1.04% and 1.62%. The grid solver's estimate of run K1 (1.02%
and 1.58%, partitions only) came within 0.04 points of it. Added to the
partitions' own drop, the rails read 1.04 + 0.53 = 1.57% (VDD, bank) and
1.62 + 0.51 = 2.13% (VSS, row buffer), against 3%. This is the routed top
before its ECO stage, not its final layout.

**RTL check at the top's stages.** ``signoff run --only rtl`` was run on
the top's stage databases as they were written:

* ``5_cts``: PASS, 7,919 registers.
* ``5_grt``: FAIL, the same miss as F5. Registers without a partner:
  ``u_request.lost[1][0]`` and ``[2][0]`` of the RTL; ``_53239_``,
  ``u_request.lost[2]`` and ``[4]`` of the netlist. Undecided: 4 more.
* ``--only equiv`` on the same ``5_grt`` database: PASS, 7,925 registers
  proved equal to the synthesised netlist.

So the global route stage's repair changed no function. The check's own
note asks for kept register names. The top's synthesis flattens the array
``lost[4][2]`` into ``lost[0..7]`` and recodes the link handshake's state
register (``_53239_``). After the repair the check matches neither by
function. The row ``tou_top:rtl`` stays. The next step is for synthesis
to keep these names (Yosys ``-nofsm`` for the handshake, and names for
the array bits), which rebuilds the top.

**Bank: ECO stage and sign-off.**

* Routed and extracted, the bank read setup +6.8 ps, hold -12.6 ps, 21
  slew pins and clock pin slew up to 43.3 ps.
* Round 1: 326 hold delay cells, 989 nets touched. It read +22.3 / +9.1
  ps with 7 slew pins.
* Round 2 was kept: 9 hold delay cells, 33 nets touched, +31.7 / +10.0
  ps, no slew pin. The stage ended at 04:00.
* ``signoff run`` gave **SIGNOFF PASS tou_bank** at 04:11 (27 passed; lock,
  frozen, antenna, rebuilt, levels, faults and record not applicable):

.. code-block:: text

   slack setup/func/SS  0.03168 ns, u_request_table.busy[29]$_SDFFE_PN0P_/QN to u_request_table.snooped[22]$_SDFFE_PN0P_/D
   slack hold/func/FF   0.009907 ns, rowq_line[17] to row_in_line[17]$_DFF_P_/D
   clocks slew/func/TT  35.128 ps; port_skew/func/SS 0.027103 ns (at most 0.0588)
   electrical slew/func/SS 0 pins over; worst _33131_/A2 0.3171 ns (at most 0.32)
   ir drop/VDD 0.52943 %, drop/VSS 0.52343 % (at most 1)
   power total 18.9 mW; wire_length_um 276208; cell_area_um2 5752.04

Both partitions' figures were written to ``runs/signoff.csv`` by
``--record``. The two runs stood in two clones, so the file keeps each
level's rows from the run that judged that level. The top's rows are
still those of run R1.

**Top: ECO stage.** It started at 04:01, on the final views. Routed and
extracted, the top read +33.5 / -3.9 ps, 55 slew pins and clock pin slew
up to 136.0 ps. 34 port registers (``ring_in_data_q``, among others) were
more than 48.8 ps from the mean arrival of 653.7 ps, and none could move to
a nearer leaf; sign-off's limit is 58.8 ps. 16 clock nets were rebuilt,
to 68.8 ps in the estimate. When this record was written (04:20), the
stage was in its first round. The top's final stage and sign-off run were
still to follow, so the top has no verdict in this record.

**What run F6 shows about the 6-hour target.**

* Synthesis took under two minutes.
* Floorplan to global routing: 9 to 20 minutes for a partition, 43
  minutes for the top beside the ECO stages.
* Detailed routing: 1 h 13 min to 1 h 45 min for each level.
* ECO stages: 1 h 30 min to 1 h 45 min each, two rounds each, beside the
  other work.
* Sign-off runs: 16 to 18 minutes for a partition.

Had memory not stopped the bank, the top's ECO stage could have started
near 02:35 instead of 04:01. The top's routing is now held behind the ECO
stages, so the chain adds up as follows:

* synthesis and floorplan to global routing: 22 min;
* the partitions' routing: 1 h 37 min;
* their ECO stages: 1 h 45 min;
* the top's routing: 54 min (F5, alone) to 1 h 45 min (F6);
* the top's ECO stage: about 1 h (F5: 1 h 16 min for two rounds);
* the top's final stage and sign-off run: about 45 min.

That is about 6 h 25 min to 7 h 30 min, over the 6 hours. The top's
routing tail costs most. From iteration 5 to its end it left 1 to 7
violations, for about an hour.
