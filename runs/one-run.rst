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
