.. ============================================================================
.. integration.rst : Chiredzi-TOU views and rules for chip integration
.. ============================================================================

==============================
Chiredzi-TOU integration notes
==============================

1. Design
=========

Chiredzi-TOU is the tile ordering unit of a matrix coprocessor, one per CPU
cluster beside its shared L2. It is delivered as one hard block, ``tou_top``,
which holds four lookup banks (``tou_bank``), one row buffer
(``tou_rowbuf``) and the droop and thermal sensor (``tou_sensor``). The
banks and the row buffer are hardened partitions with views of their own.
The sensor is a black box whose views the project writes from the analog
team's figures. The process is ASAP7 and the core clock runs at 850 MHz at
the SS corner.

The ports, encodings and registers are specified in the interface
specification, and the architecture, floorplan and budgets in the design
specification. These notes give what the chip needs to place, supply,
clock, test and time the block.

1.1 Outlines
------------

The die of every level is a rectangle with its origin at the lower left.
The outlines of the latest layouts are listed below. The top will be
rebuilt on the partitions of run R3, and its outline will follow theirs.

==============  ==================  =========================================
Level           Die (um)            Source
==============  ==================  =========================================
``tou_bank``    107.028 x 90.180    floorplan report of run R3
``tou_rowbuf``  177.876 x 83.430    floorplan report of run R3
``tou_top``     418.18 x 209.09     ``check_floorplan.tcl`` on the routed top
                                    of run R1 (8afede9)
``tou_sensor``  25.000 x 25.000     sensor abstract
==============  ==================  =========================================

The top is twice as wide as it is tall. Its height is set by the north
band and two banks with the channel between them, and is rounded to the
nearest 0.576 um (design specification, section 8.2).

2. Pins
=======

2.1 Top pins by edge
--------------------

Every port group sits on one edge. The sides come from the floorplan
settings (``pin_sides`` of ``tou_top``) and the widths from the RTL ports.
They are listed below.

=====  ===================================  ======  =======  ================
Edge   Ports                                Inputs  Outputs  Layers
=====  ===================================  ======  =======  ================
North  ``l2_*``                             389     369      M5 and M7
North  ``core_clk``, ``core_rst_n``,        29      25       M7
       ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
West   ``disp_*``                           97      1        M4 and M6
South  ``arr_*``                            267     269      M5 and M7
East   ``ring_clk``, ``ring_rst_n``,        19      17       M4 and M6
       ``ring_in_*``, ``ring_out_*``
=====  ===================================  ======  =======  ================

The 256 bits of ``l2_rdat_data`` and every ``l2_wdat_*`` port except
``l2_wdat_crd`` are on M5, each at the x of its counterpart on the row
buffer's north edge, so that the data wires run straight down. The other
north pins are spread on M7 over the rest of the edge. The ``arr_*`` pins
are on M5 in line with the row buffer's south pins, except ``arr_in_ready``,
which has no counterpart and is on M7. The ``disp_*`` and ``ring_*`` pins
alternate between M4 and M6 along the height of the north band, at the west
and east ends of the band.

Every data port is registered, and its flip-flop is placed within 10 um of
its pin (design specification, section 8.2). In run R1 the flip-flop of
``arr_out_ready`` lay 10.2 um from its pin, which is listed as open. The
constraints take every input as driven by a ``BUFx2_ASAP7_75t_L`` and load
every output with 5 fF.

2.2 Partition pins
------------------

The partition pins face the top's logic. They are listed below.

==============  =====  =======  ====================================  ======
Partition       Ports  Bits     Edge                                  Layers
==============  =====  =======  ====================================  ======
``tou_bank``    76     607      east, snoop ports toward the north    M4, M6
                                end
``tou_rowbuf``  65     1,178    north for L2 data and controls,       M3, M5
                                south for the 536 bits of ``ain_*``
                                and ``aout_*``
==============  =====  =======  ====================================  ======

``u_bank0`` and ``u_bank1`` stand on the west side as drawn, and
``u_bank2`` and ``u_bank3`` on the east side mirrored (MY), so every bank's
pins face the centre. The row buffer's 512 L2 data pins are on M5 only.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The block has two clocks, both with their own pins. They are listed below.

============  ==========  ===========  =========================================
Clock         ``func``    ``shift``    Reaches
============  ==========  ===========  =========================================
``core_clk``  1.176 ns    10 ns        every partition, the top and the
                                       sensor's ``clk``
``ring_clk``  5.0 ns      10 ns        the ring node and the sensor's
                                       ``ring_clk``
============  ==========  ===========  =========================================

The two clocks are asynchronous. Every crossing between them passes a
``tou_sync`` or is held stable behind one, and is bounded by 1.176 ns with
clock latency ignored and no hold check. Setup uncertainty is 35 ps and
hold uncertainty 10 ps in both modes. Each partition's clock pin is
delayed by the top's tree so that the partition's registers meet the mean
register latency of the top.

3.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each may be asserted at
any time and is released through a ``tou_reset_sync`` in its own domain.
Their pins are bounded by 1.176 ns from the clock edge at the pins, with no
hold check. What each reset does alone is listed below (design
specification, sections 2.3 and 2.4, and interface specification,
section 7).

================  ==========================================================
Reset             Effect
================  ==========================================================
``core_rst_n``    Discards every tile in flight, store rows not yet written
                  back included. ``l2_link_req`` falls within 4 cycles, which
                  voids every credit and open transaction with the L2, and
                  flits that arrive meanwhile are dropped without a credit.
                  ``disp_ready``, ``arr_in_ready``, ``arr_out_valid`` and
                  every L2 valid and credit output fall within 4 cycles.
                  After release each bank clears its table in 128 cycles,
                  then the link is brought up again. The ring keeps running,
                  and a core register access meanwhile gets status 1.
``ring_rst_n``    Drops the flits held in the ring node and abandons a
                  register access that is crossing to the core, whose write
                  takes effect in full or not at all. ``ring_out_valid`` falls
                  within 4 ring cycles, and the node takes flits again from
                  the sixth ``ring_clk`` edge after release. ``ID`` and
                  ``TEMP`` return to their reset values. Tiles, the L2 link
                  and the core counters are not disturbed.
================  ==========================================================

No port takes a transfer while the logic behind it is in reset.

3.3 Modes
---------

The block is timed in two modes, each with its own constraint file. They
are listed below.

=========  ===========  =============  ======================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ======================================
``func``   0            0              normal operation, and scan capture,
                                       which runs on the functional clock
                                       paths
``shift``  1            1              scan shift, both clock pins driven at
                                       100 MHz, resets held inactive
=========  ===========  =============  ======================================

In ``shift``, ``test_mode`` bypasses both reset synchronizers, so each reset
comes straight from its pin. No separate capture mode exists.

4. Port budgets
===============

4.1 Top ports
-------------

A top budget is the delay outside the block. It counts from the mean
clock arrival at the block's registers, which the hand-off constraints
name as a reference pin. The budgets are listed below (design
specification, section 9.2).

======================  ==============  ========  =========
Ports                   Clock           ``func``  ``shift``
======================  ==============  ========  =========
``l2_*``                ``core_clk``    640 ps    4.0 ns
``disp_*``              ``core_clk``    530 ps    4.0 ns
``arr_*``               ``core_clk``    420 ps    4.0 ns
``ring_*``              ``ring_clk``    2.0 ns    4.0 ns
``scan_*``,             ``core_clk``,   640 ps    4.0 ns
``test_mode``           ``ring_clk``
                        for bit 24
======================  ==============  ========  =========

Every budget has a minimum of 0. In ``func`` the scan ports are timed for
hold only, since ``scan_en`` is 0.

4.2 Partition ports
-------------------

Each partition was built with a planned budget outside its edge, 764 ps
(65% of the period) in ``func`` and 4.0 ns in ``shift``, counted from its
own mean register arrival. The hand-off adds budgets taken from the top's
final timing. ``make handoff`` times the top's hand-off netlist with its
SPEF and the partitions' timing views, in each mode at SS and FF, and reads
the data arrival and required time at every pin of every partition copy
(``flow/scripts/pin_times.tcl``). ``flow/scripts/budgets.tcl`` then writes
``LEVEL_MODE_budget.sdc`` for each partition, with every delay counted from
the ``core_clk`` edge at the partition's ``clk`` pin. The rules are listed
below, where A is the top's data arrival at the pin, R its required time
there, C the arrival of ``core_clk`` at the partition's ``clk`` pin, T the
period and U the uncertainty.

================  ===========================================================
Delay             Value
================  ===========================================================
input ``-max``    A (latest) - C (earliest)
input ``-min``    A (earliest) - C (latest)
output ``-max``   T - U (setup) + C (latest) - R (setup)
output ``-min``   C (earliest) - R (hold) + U (hold)
================  ===========================================================

With these delays the partition alone sees at each pin the slack that the
top sees there. Each delay takes the worst value over the copies of a
partition (four for the bank) and over SS and FF, so the hold budgets are
mostly set by FF and are pessimistic at SS. A path that no check constrains, a
false path and a path held by a ``set_max_delay`` from a pin give no
budget, and such a port keeps the planned delay against the clock edge,
with 0 for hold. The per-pin times of each mode and corner stay in the
top's reports (``build/tou_top/reports/pin_times_func_ss.txt`` and the
like).

5. Scan
=======

Scan covers every flip-flop except those of the two reset synchronizers,
and the sensor stays outside the chains. A chain never mixes clock domains.
The chains are listed below (interface specification, section 2).

===============  ============  ==========  ======  =========================
``scan_in`` and  Chains of     Clock       Chains  Flops per chain
``scan_out``
===============  ============  ==========  ======  =========================
[3:0]            ``u_bank0``   core_clk    4       1,860 (run R3)
[7:4]            ``u_bank1``   core_clk    4       1,860 (run R3)
[11:8]           ``u_bank2``   core_clk    4       1,860 (run R3)
[15:12]          ``u_bank3``   core_clk    4       1,860 (run R3)
[19:16]          ``u_rowbuf``  core_clk    4       1,674 (run R3)
[23:20]          top           core_clk    4       from the top's report
[24]             top           ring_clk    1       from the top's report
===============  ============  ==========  ======  =========================

The partition lengths are those of the chain reports that global placement
wrote in run R3 (``build/LEVEL/reports/scan_chains.txt``). The top has no
chain report in the current build, so its lengths are not given here. The
ASAP7 scan flip-flop has only an inverted output, so every stage inverts
the shifted data, and a chain of odd length shifts out the complement of
what was shifted in. Clock gates hold their enable during shift through
their SE pin on ``scan_en``.

6. Power
========

6.1 Supply pins
---------------

The core supply nets are ``VDD`` and ``VSS``. The sensor has its own
``VDD_SNS`` and ``VSS_SNS``, which join nothing else. The supply pins of
each level are listed below (``pdn.tcl`` and ``settings.tcl``).

==============  =============================================================
Level           Supply pins and grid
==============  =============================================================
``tou_bank``,   ``VDD`` and ``VSS`` pins are the M6 straps, 0.288 um wide,
``tou_rowbuf``  in pairs 0.096 um apart every 5.4 um. M5 straps of 0.12 um
                and M1 and M2 rails lie below them.
``tou_top``     ``VDD`` and ``VSS`` as bump pins on M9. M7 straps 0.544 um
                wide, in pairs 0.3 um apart every 10.8 um, join the
                partitions' M6 pins to an M8 and M9 mesh of 1.6 um straps,
                each net every 9.0 um.
``tou_sensor``  ``VDD_SNS`` (north half) and ``VSS_SNS`` (south half) on M9
                inside the body.
==============  =============================================================

6.2 Bumps
---------

The bumps form a checkerboard of ``VDD`` and ``VSS`` at a 36 um pitch, so
each rail has a bump about every 51 um (design specification, section
8.5). Each bump is modelled as a 16 um pad on M9, drawn as block pins on the M9 straps of its net beneath it. The
pattern is anchored on the sensor. Its two sites just north and south of
the sensor are the sensor's own bumps, ``VDD_SNS`` to the north and
``VSS_SNS`` to the south. Each is joined to the sensor's pin by M9 runs
1.6 um wide at a 2.4 um pitch, because M9 may be at most 2 um wide. The
core M9 mesh keeps 2 um clear of that bump column.

6.3 Static IR drop
------------------

The drop limits are shared between the levels, since their drops add. They
are listed below (design specification, section 8.5).

========================  =====  ===================================
Net                       Limit  Share
========================  =====  ===================================
``VDD``, ``VSS``          3%     2% at the top, 1% in each partition
``VDD_SNS``, ``VSS_SNS``  2%     at 0.5 mA
========================  =====  ===================================

The sensor supplies dropped 0.007% in run R1 (``make check-ir-split`` on
that run's sign-off reports). The core figures of runs R1 and R2 miss the
top's share and are listed in the README.

7. Sensor
=========

The sensor is a 25 um square placed as drawn (R0). Its centre lies 40% of
the die width from the west edge and one third of the die height below the
north edge (design specification, section 8.3), and its origin is rounded
to the 0.576 x 0.192 um grid on which its M6 pins meet the top's tracks.
Its pins are listed below, as the abstract and the timing views give
them.

========================  =========  =======================================
Pin                       Direction  Timing
========================  =========  =======================================
``clk``                   in         ``core_clk``, west side, M6
``droop_alert``           out        480 ps after ``clk``, west side, M6
``ring_clk``              in         ``ring_clk``, east side, M6
``temp_code[7:0]``        out        1.5 ns after ``ring_clk``, east side,
                                     M6
``VDD_SNS``, ``VSS_SNS``  supply     own bumps, 0.5 mA, M9
========================  =========  =======================================

The abstract obstructs M1 to M5 over the whole body. A halo of 5 um around
the body holds a placement blockage and routing blockages on M1 to M5, and
no core grid below M8. Standard-cell rows are cut one row height beyond the
halo. The chip must bring ``VDD_SNS`` and ``VSS_SNS`` to the sensor's two
bumps from a supply that is not shared with the core.

8. Routing layers
=================

The layers used by each level are listed below (``settings.tcl``, the
locked limits and ``pdn.tcl``).

==============  ===============  ==================  ========================
Level           Signals          Supply              Pins
==============  ===============  ==================  ========================
``tou_bank``,   M2 to M6         M1, M2, M5, M6      signals on M3 to M6,
``tou_rowbuf``                                       supply on M6
``tou_top``     M2 to M7, clock  M1, M2, M5 to M9    signals on M4 to M7,
                nets M5 to M7                        supply on M9
``tou_sensor``  none             none                signals on M6, supply on
                                                     M9, M1 to M5 obstructed
==============  ===============  ==================  ========================

Over the sensor's halo the top routes signals on M6 and M7 only, and its
grid on M8 and M9.

9. Hand-off views
=================

9.1 Files
---------

``make handoff`` writes the views of every level to ``build/handoff``, one
folder per level, from each level's final database (``6_final.odb``), its
GDS and its views. It rebuilds nothing. A missing final database, GDS or
view, a GDS or timing view older than its database, or a partition view
newer than the top's database fails the target. The files of one level are
listed below.

==============================  ============================================
File                            Contents
==============================  ============================================
``LEVEL.gds``                   layout. The top's holds both partitions'
                                layouts. The SRAM models and the sensor are
                                empty cells.
``LEVEL.lef``                   abstract
``LEVEL_ss.lib``, ``_tt``,      timing view of the extracted final
``_ff``                         database, one corner a session
``LEVEL.v``, ``LEVEL_pg.v``     netlist, and the same with supply pins
``LEVEL.spef``                  parasitics of the final database
``LEVEL_func.sdc``,             constraints of each mode as the timer reads
``LEVEL_shift.sdc``             them on the final layout
``LEVEL_func_budget.sdc``,      partitions only, port budgets from the top
``LEVEL_shift_budget.sdc``      (section 4.2)
==============================  ============================================

``build/handoff/tou_sensor`` holds the sensor's abstract and its three
timing views. The SRAM abstracts and timing views and the standard cells
are read from the platform and are not copied.

9.2 Corners
-----------

The timing views are written at the corners listed below.

======  =======  ===========  ==========================================
Corner  Supply   Temperature  Use
======  =======  ===========  ==========================================
SS      0.63 V   100 C        setup and hold
TT      0.70 V   25 C         power, clock slew
FF      0.77 V   0 C          hold
======  =======  ===========  ==========================================

The kit's extraction rules have one corner, so each level has one SPEF,
which serves SS and FF alike. No SPEF at a slow or fast interconnect corner
can be written with these rules.

9.3 Manifest
------------

``build/handoff/MANIFEST.sha256`` lists every hand-off file with its
SHA-256, and ``MANIFEST.txt`` lists the same files with their sizes and
contents, the commit and a checksum of each final database. ``make
handoff-check`` compares the files with the manifest. It fails on a file
that changed, went missing or was added, so running it before and after a
flat run that reads these views shows whether that run left them as they
were.

10. Estimates and open items
============================

Several figures behind the views are estimates. They are listed below.

=============================  ===============================================
Item                           Basis
=============================  ===============================================
SRAM timing                    The ``fakeram_256x64`` and
                               ``fakeregfile_128x64`` models have a typical
                               Liberty view only. The partitions derate them
                               by 10% each way, and every partition view at
                               SS and FF rests on that typical view.
Sensor views                   Written by the project from the analog
                               team's figures, the same arcs at every corner,
                               derated by 10% each way in the top's
                               constraints.
Parasitics at SS and FF        One extraction corner for both.
Macro power                    2.0 mW per 128x64 and 3.0 mW per 256x64 in
                               the drop analysis.
Partition budgets              Derived from the partitions' timing views,
                               which are models of the partitions and not
                               their netlists.
=============================  ===============================================

The bank's views were written once, from the signed-off database of run
E3b (``make handoff-tou_bank``); the row buffer's best database (run E2)
does not pass sign-off, and the top has not been routed clean, so no
manifest and no budget has been written, and no flat run has read these
views. None of the timing, drop or chain figures of the top in these notes
comes from the views that will be handed off. The build folder of those
runs was lost with the machine, and the partitions are being rebuilt from
the committed scripts (run F1). The design is not signed off, and the open
items are listed in the README.
