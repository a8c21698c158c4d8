.. ============================================================================
.. eco-route.rst : ECO stage on the routed bank
.. ============================================================================

==========================================
Run E1: ECO stage on the routed bank
==========================================

1. What was run
===============

The 5_eco stage was run on a copy of the bank's routed database of run R3
(``5_route.odb``, routed with no violation). The stage extracts the layout,
repairs slew, setup and hold at SS and FF, legalizes the changed cells,
removes the wires of the nets that the repair touched and routes them
again. The final run used the repair of b823386 and the stage script of
this record, on 4 threads:

.. code-block:: text

   env LEVEL=tou_bank BUILD=<scratch> THREADS=4 CORNERS="SS FF" \
     openroad -no_init -exit -threads 4 flow/scripts/eco.tcl

The figures per corner were read afterwards in a separate session from the
database and the SPEF that the stage wrote.

2. Cause
========

The first run reported 772 touched nets and no wire removed. The wires had
been removed, by the incremental global router, which destroys the wire of
every net it was told of during the repair. With the first script the block
had 34,717 routed nets before the repair and 34,039 after
``global_route -end_incremental``, so the stage's own count came too late
to see it.

The million violations came from the extraction. ``extract_parasitics``
orders every wire again (all 34,717 nets are marked ordered afterwards),
and the detailed router reads ordered wires back with shorts and min-area
errors everywhere. The router's own check on a 20 by 20 um window of the
routed bank is listed below.

===============================  =========================================
Database                         Markers in the window
===============================  =========================================
As routed                        47
After extraction                 10,000 or more each of shorts, min area
                                 and rect only, 5,320 metal spacing
After extraction on wire copies  47
===============================  =========================================

A run of the stage with locked cells but the old extraction reached
646,348 violations at 30% of iteration 0 and was stopped, as the first
run had reached 633,129.

With clean wires the router went on to stop with DRT-1231 in iterations 0
to 2, on nets that the repair had not touched. Those iterations read every
kept wire in windows of 7 gcells. Where the first route had split an M2
wire on a window edge inside the M2 bar of a flop pin, the pin is tied to
both windows, and where all its access points lie on one side the router
has none to offer in the other. On ``u_overflow.g_entry[6].stored_tag[9]``
the D bar runs from x = 19.940 to 20.092 um, the wire ends on the edge at
19.950 um and the pin's access point lies at 20.061 um. Four such nets
(one D and three SE pins) stopped the router one at a time in the earlier
runs, each stop after 25 to 60 minutes of routing.

3. Fix
======

The stage script now does the following:

* It extracts each net on a copy of its wire and attaches the router's
  own wire again afterwards, with no parasitics left in the database.
* It records every placement, pin list and wire before the repair, and
  locks every cell that the repair left unchanged around
  ``detailed_placement``.
* It runs the incremental global router with ``-allow_congestion``, so that
  no net is taken up for congestion, and detaches the wires of untouched
  nets over ``-end_incremental``, since the router also removes the wires of
  nets whose cells the repair changed and then restored.
* It stops unless every touched net is without a wire and every other net
  keeps its own.
* It removes in advance the wires that end on a window edge of iterations
  0 to 2 inside a pin's M2 bar away from the pin's access points, and
  should DRT-1231 still occur, it removes the named nets' wires and routes
  again after ``pin_access``.
* It stops unless the router ends with no violation and every touched net
  has a wire.

4. Results
==========

The stage's lines of the final run are:

.. code-block:: text

   [INFO FLW-0110] Routed: setup WNS -20.5 ps, hold WNS 1.1 ps, 0 slew violations.
   [INFO FLW-0111] 144 nets touched by the repair (65 new, moved or resized cells): 127 wires removed by the global router, 0 here, 17 nets without a wire before.
   [INFO FLW-0116] 34590 of 34717 routed nets keep their wires, 0 were removed by the repair.
   [INFO FLW-0121] Wire of net3485 removed, it ends on a window edge inside u_overflow.g_entry\[6\].stored_tag\[9\]$_DFF_P_/D away from the pin's access points.
   [INFO DRT-0199]   Number of violations = 2173.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0118] Routing ended after 1 attempts (0 more wires removed) with 0 violations and 0 touched nets without a wire.
   [INFO FLW-0113] After the repair: setup WNS 1.0 ps, hold WNS 3.6 ps, 0 slew violations.

The repair inserted 13 buffers on 7 slew violations and 4 hold buffers,
and resized 48 cells (8 up, 40 in threshold voltage). FLW-0121 named 6
nets in all. The extracted figures before and after the stage are listed
below. The wire length before is that of the run R3 record, the one after
is the router's own.

===========================  ==============  ==============
Figure                       5_route.odb     5_eco.odb
===========================  ==============  ==============
Setup WNS at SS              -20.5 ps        +1.0 ps
Setup TNS at SS              -43.3 ps        0
Hold WNS at FF               +1.1 ps         +3.6 ps
Hold WNS at SS               +25.4 ps        +25.0 ps
Slew and load violations     0               0
Router violations            0               0
Instances                    36,204          36,221
Wire length                  270,183 um      270,278 um
===========================  ==============  ==============

The worst setup path now ends at ``sdat_valid`` (+1.0 ps), so the rerouted
nets took about 30 ps of the repair's margin (+31.6 ps in its own
estimate).

The router's iterations are listed below.

==========  ==========  =========
Iteration   Violations  Elapsed
==========  ==========  =========
0           2,173       25.9 min
1           756         26.7 min
2           703         18.2 min
3           81          17.5 min
4 to 6      7 to 2      13.3 min
7           0           21.0 min
==========  ==========  =========

The stage took 2 h 09 min on 4 threads, of which pin access took 4 min
and the router 2 h 03 min, with a peak of 15.0 GB.

5. Open points
==============

The reroute takes far longer than its 144 nets call for. Iterations 0 to
2 go through every window of the block, and iteration 0 left 2,173
violations, which took seven more iterations to clear. Which nets they lie on was not
established. The router's check of the routed bank found its 47 markers mostly
on the window edges, which points at the kept wires as read back, but the
check of the whole block was stopped at 27 GB and not repeated. Because
of the 15 GB peak the stage must not run beside a full route.

The retry after DRT-1231 ran in two earlier runs, which were stopped before
their end (one when a sign-off run took the machine's memory, one to extend
the check of window edges), and the final run did not need it. The stage
was not run on the row buffer or the top, the final stage and sign-off were
not run on ``5_eco.odb``, and timing in the shift mode was not checked.
