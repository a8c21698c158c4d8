.. ============================================================================
.. layout-f13.rst : Run F13, the row buffer's long wires and its guides
.. ============================================================================

=============================================================
Run F13: the row buffer's long wires and the router's guides
=============================================================

The row buffer of run F12 (layout of 78c05b4) passed port skew but missed
setup at SS by 51.4 ps and had 66 pins over the slew limit at SS, and its
global routing had been taken from a scratch folder. Run F13 traced the
long wires behind both misses, changed how the detailed router is guided,
and laid the row buffer out again with ``make`` from a clean checkout, up
to detailed routing. It did not reach the ECO stage or sign-off, and the
bank and the top were not laid out.

1. Cause of the long wires
==========================

The final database of F12 and its sign-off parasitics (SS) were read with
``report_net``, and each net's wire and guides (the global routes that the
detailed router follows) with OpenROAD's database commands:

=====================  ======================  =======  ==========================
Net                    Pins (um)               Wire     Guides reach (um)
=====================  ======================  =======  ==========================
``_00861_``:           (63.3, 8.7),            48.3 fF  x 6.8 to 64.4,
beat1_in[79] QN to     (63.8, 38.1)                     y 0.6 to 80.7
``slewfix5828/A``
``_00912_``:           (89.5, 6.0),            48.3 fF  x 69.0 to 155.0,
beat1_in[132] QN to    (69.1, 38.1)                     y 4.0 to 73.0
``slewfix5808/A``
``_16738_``:           (99.9, 69.7),           52.6 fF  x 1.1 to 160.2,
``_35620_/Y`` to       (34.1, 70.2)                     y 32.5 to 73.0
``slewfix5858/A``
``slewfixnet5821``:    x 88.2 to 93.2,         47.0 fF  x 87.8 to 159.0,
to ``wire5398/A`` and  y 15.7 to 63.8                   y 4.0 to 79.8
two NOR2 inputs
=====================  ======================  =======  ==========================

The worst setup path and the four worst slew pins of F12 sit on these
nets. The flop ``u_tracker.beat1_in[79]`` lies 29 um from the split buffer
that it drives, and the DEF of the final layout has the net's wire running
from x = 7 to 64 um and from y = 1 to 80 um, over most of the block's
height. The split step's choice of place for its buffer is not what made
the wire long; the global router's detour is.

Nets whose guides reach more than 5 um beyond the box of their pins:

==============================================  ======  ===============
Database                                        Nets    Farthest
==============================================  ======  ===============
F12, global routing stage (0 overflow)          631     86.3 um
F12, ECO round 2 (overflow 168)                 595     71.8 um
F12 routed, ECO round 1 again (trial below)     931     126.5 um
clean checkout, global routing stage            716     89.9 um
==============================================  ======  ===============

The row buffer's logic lies in two strips on either side of its row of
SRAMs, and the nets between the tracker's registers in the lower strip and
the drain logic in the upper one cross that row near x = 60 to 80 um.
The global router sends part of them round detours of up to 90 um.

2. Global routing from a clean checkout
=======================================

``make build/tou_rowbuf/5_route.odb`` in a clean clone of 4ad7301, with an
empty build folder, from 13:15. The tree stage gave the same tree as the
one in F12's layout (two delay buffers, hold +2.4 ps, 33,301 instances).
Its global routing did not give the same routes:

==========================================  ========  ============  ==================
Global routing                              Overflow  Wire          Setup / hold (est.)
==========================================  ========  ============  ==================
F12's layout: scratch run on 2 threads      0         433,225 um    -68.1 / -1.5 ps
clean checkout, the stage on 10 threads     16        453,485 um    -813.0 / -145.6 ps
==========================================  ========  ============  ==================

The worst path of the clean checkout's global routing runs through the
INVx1 ``_35016_``, whose net is estimated at 104.6 fF. The layout of F12
therefore does not follow from its commit by ``make``. Its detailed
routing from these guides, stopped after two iterations for the change
below, left 19,624 and 3,713 violations (F12: 17,262 and 3,622).

3. Change to the flow
=====================

================  =========================================================
Commit            Change
================  =========================================================
221b457           ``confine_guides`` (new ``guides.tcl``) gives every net
                  whose guides reach more than 5 um beyond its pins' box
                  guides over that box widened by one gcell (0.57 um), on
                  each layer that it may use (a clock net on the clock
                  layers), and at its pins' gcells on the layers below.
                  ``detail_route.tcl`` calls it before the first detailed
                  routing, ``eco.tcl`` after each round's global routing.
25cd76d           The reach is 10 um, and the box is widened by the reach
                  (507 nets of the clean checkout's global routing, against
                  716 at 5 um).
4c42500           ``confine_guides`` runs only with ``GUIDE_REACH`` set,
                  which no level sets, since neither routing with confined
                  guides had converged (section 4).
================  =========================================================

The stage keys of detailed routing and of the ECO stage changed for every
level with each of these commits; no other stage's key changed. With
4c42500 the flow routes as that of 4ad7301 did.

4. Detailed routing with confined guides
========================================

Violations left after each iteration of the detailed router:

===============================================  ==========================================
Run                                              Violations after each iteration
===============================================  ==========================================
clean checkout, 5_route, no change (stopped)     19,624  3,713
clean checkout, 5_route, 221b457 (stopped)       105,739  15,185  14,408  8,594  7,062
clean checkout, 5_route, 25cd76d (stopped)       81,589  10,284  9,954  4,105  2,823  2,259
                                                 2,041
F12 routed, ECO round 1, F12's flow              20,658  2,561  1,800  317  82  1  1  0
F12 routed, ECO round 1, 221b457, 5 threads      39,597  4,800  3,530  1,778  1,380  1,047
(stopped)                                        816  658  588  420  250  190  173
F12 routed, ECO round 1, 25cd76d, 5 threads      37,250  4,308  3,168
(stopped)
clean checkout, 5_route, ``GUIDE_REACH=30``,      35,936  6,109  5,075  807  351  167  122  63
5 threads (running)
clean checkout, 5_route, 4c42500 (running)       19,624  3,713  3,643  259  20  12  11  11
===============================================  ==========================================

An ECO round whose detailed routing does not end clean stops the stage
(FLW-0119), so a round that converges this slowly puts the stage at risk.

With 221b457, 5,305 of the 7,062 violations after the fifth iteration lay
in the window x = 60 to 80 um, y = 60 to 80 um, where the confined nets
from the lower strip reach the drain logic; their boxes were columns 2 to
3 um wide. With 25cd76d the violations still gather in the column
x = 60 to 80 um (3,107 of 9,954 after the third iteration in
x = 60 to 80, y = 60 to 70 um). The detailed router converges more slowly
than with the global router's detours. After its first iteration the
trial of ECO round 1 with 221b457 held 334,338 um of wire, against
357,173 um in F12's round 1.

5. Where the layout stopped
===========================

At 17:16 the clean clone, brought to 4c42500, started ``make
build/signoff/tou_rowbuf.status``: detailed routing without confined
guides, then the ECO stage, the final layout and sign-off. Its detailed
routing left the violations of the last row of the table in section 4
(the first two as in the routing stopped at 14:27), and was still running
at 18:40, as was a trial of the same routing with ``GUIDE_REACH=30``
(214 nets confined, boxes widened by 30 um) on 5 threads in a scratch
folder, whose count fell faster after its third iteration than that of
the 10 um trial. Neither result, nor anything after detailed routing, is
in this record.

CI (``.ci/run``) on a clean clone of 25cd76d with an empty HOME and
3 threads gave 16 passed, 0 failed, in 17.5 minutes. The later commits
change the flow scripts, the documents and ``signoff/pending``, which CI
does not run.

6. Not done
===========

* No layout of this run reached the ECO stage's result or sign-off, so
  the row buffer's setup and slew misses of F12 still stand in
  ``signoff/pending``, with F12's figures, and the record in
  ``runs/signoff.csv`` is that of F12.
* Whether confined guides clear the misses was not measured: that needs
  the routed layout's extracted timing, its ECO stage and sign-off.
* The crowding near x = 60 to 80 um comes from the placement, which puts
  the tracker's registers and the drain logic that they feed on either
  side of the SRAM row; the floorplan and placement were not changed.
* The bank and the top were not laid out again; the keys of their
  detailed routing and ECO stages changed with this run's scripts.

7. Time line
============

=====  =========================================================
Time   Event
=====  =========================================================
13:15  clean clone of 4ad7301, ``make build/tou_rowbuf/5_route.odb``
13:42  global routing ends (overflow 16)
13:35  trial of ECO round 1 on F12's routed database, 5 threads
14:27  221b457; detailed routing from the clean checkout's global
       routing restarted with it
15:54  25cd76d; detailed routing and the ECO trial restarted with it
16:57  CI on a clean clone of 25cd76d (ends 17:15, 16 passed)
17:15  4c42500; both routings with 10 um stopped
17:16  ``make build/signoff/tou_rowbuf.status`` in the clean clone;
       trial with ``GUIDE_REACH=30`` on 5 threads
18:40  both routings still running
=====  =========================================================
