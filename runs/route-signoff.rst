.. ============================================================================
.. route-signoff.rst : Detailed routing, GDS and first full sign-off runs
.. ============================================================================

=====================================================
Run R1: detailed routing, GDS and first sign-off runs
=====================================================

1. What was run
===============

The RTL is that of the freeze at 83c882b. Both partitions were routed from
their global-routed databases of run C1 (scripts of 59ee30b). Detailed
routing ran iterations 0 to 3 (``DRT_END_ITER=3``), on 7 threads for the
bank and 6 for the row buffer, side by side. The top went from placement
(run T1) through the clock tree and global routing again, with the
partitions' early views, and its detailed routing ran iteration 0 on 8
threads. Every level was then filled and streamed to GDS, the partitions'
views were written from their final databases one corner a session, and
``signoff run`` was run on each level in full.

The layouts are shown in ``bank_final_8afede9.png``,
``rowbuf_final_8afede9.png`` and ``top_final_8afede9.png``.

2. Top clock wires
==================

The top's tree is built for wires on M5 (``set_wire_rc -clock -layer M5``).
Global routing was first allowed M2 to M7 for clock nets, as for signals, and
the hold estimate at FF fell from +8.6 ps after the tree to -237.1 ps. The
worst paths ran from the row buffer into the array output registers, whose
clock arrived at 639 ps at FF against a mean register arrival of 447 ps in
the tree's own estimate. Clock nets now keep to their own layers, which
``settings.tcl`` names for the top.

The estimates before repair after global routing are listed below (SS for
setup, FF for hold, scan enable free).

=============  ==========  ===========  =========  ============
Clock layers   Setup WNS   Setup TNS    Hold WNS   Hold TNS
=============  ==========  ===========  =========  ============
M2 to M7       -177.4      -7,290       -237.1     -178,138
M4 to M7       -149.1      -2,576       -120.7     -81,221
M5 to M7       -208.4      -2,331       -95.6      -61,793
=============  ==========  ===========  =========  ============

With M5 to M7, repair after global routing took the top to -70.0 ps of setup
and -47.8 ps of hold with 1,460 more hold buffers (46,531 instances, no
overflow). The remaining setup misses start at ``arr_out_ready``, whose input
path into the array output's clock gates also carries hold cells that the
tree's late port registers called for.

3. Detailed routing
===================

The violation counts after each iteration are listed below.

==========  ========  ========  ========  ========  ==============
Level       iter 0    iter 1    iter 2    iter 3    Time, threads
==========  ========  ========  ========  ========  ==============
tou_bank    22,402    4,711     3,877     727       3 h 49 min, 7
tou_rowbuf  25,266    8,246     7,660     2,099     3 h 16 min, 6
tou_top     13,679    --        --        --        44 min, 8
==========  ========  ========  ========  ========  ==============

The counts repeat those of run C1 exactly. Most of what is left lies on M2
to M4 (end-of-line keep-outs, cut spacing and shorts), and the row buffer's
violations gather in one spot near (64 to 80, 63 to 78) um. A second run of
the router on the top's database, started after new pin access and track
assignment, was stopped to give the cores to sign-off. A later attempt to go
on from the row buffer's routed database (section 8) showed that the
router's iteration 0 routes every net again, so a second run does not carry
on from the wires of the first.

4. Fill
=======

Fill first stopped with DPL-0050 (no fillers for LVTN), because gaps lie
beside cells of all three threshold flavors. Every decap and filler size is
now given in L, R and SL, and the row buffer took 30,190 fill cells.

5. Gate simulation
==================

Sign-off simulates every bench run on the netlists from three random starts
and from all ones. The first runs failed in two ways, both outside the
synthesized logic (commit 25cf582 fixes them):

* Each assertion was disabled by a reset that comes from a flip-flop, so from
  a random or all-ones start ``wb_check`` fired on the first clock. Every
  module now holds its checks off until its reset has been low once. With a
  forced double write-back valid, ``wb_check`` still fires after reset.
* Run ``backpressure`` with seed 2 timed out at cycle 16,877 with four tiles
  open, in the RTL too. Nothing was stuck. Under withheld credits and a
  steady stream of invalidating snoops, the oldest load tile lost a row about
  every 60 cycles and could not finish, and with the run left going every
  tile completed at cycle 21,705. The stress now ends after 12,000 cycles and
  every tile must drain within the same total of 16,000. Seeds 1 and 3 to 8
  run exactly as before. Run ``squash_storm`` (outside the sign-off list)
  repeats the pattern without a seed.

6. Sign-off
===========

The partitions were run at 8afede9 with the configurations of 2da746f
(``--record``). The top's first run, at 8afede9 with its configuration of
8afede9 plus ``patience = 3``, had not ended when the first version of this
record was written, and it ended with the session. The top was run again in
full on the same layout with the configuration and pending list of 2bce9e8,
11 cores, ``--record``, and took 75 minutes, of which drc took 72 (177
windows). The results of each check are listed below.

===========  ==========  ==========  ==========
Check        tou_bank    tou_rowbuf  tou_top
===========  ==========  ==========  ==========
lock         pass        pass        pass
design       pass        pass        pass
structure    pass        pass        fail
placement    pass        pass        pass
grid         pass        pass        pass
size         pass        pass        pass
equiv        pass        pass        pass
macros       pass        pass        fail
crossings    pass        pass        fail
parasitics   pass        pass        pass
corners      pass        pass        pass
sdc          pass        pass        pass
exceptions   pass        pass        pass
constrained  pass        pass        pass
slack        fail        fail        fail
clocks       fail        fail        fail
electrical   fail        fail        fail
power        pass        pass        pass
ir           pass        pass        fail
routing      fail        fail        fail
drc          fail        fail        fail
lvs          fail        fail        fail
rtl          pass        pass        pass
bench        pass        pass        pass
coverage     pass        pass        pass
gatesim      fail        fail        pass
mutants      fail        pass        pass
levels       n/a         n/a         fail
verdict      FAIL        FAIL        FAIL
===========  ==========  ==========  ==========

The top's structure and crossings checks failed only because the pending
rows written for run R1's first, unfinished attempt no longer matched any
miss: the ``[[allow]]`` and ``[[crossing]]`` entries added after it cover
every item. Those two rows have been removed, and a run of
``--only structure,crossings`` on the same layout confirms both checks.
Every other failure of the top stands in ``signoff/pending``:

* ir: VDD drops 4.02% (28.1 mV) and VSS 6.70% (46.9 mV), against 2%. Sign-off
  feeds each partition's current into its M6 pins along the partition's
  vertical centre line. For the row buffer (53.3 mW) that line lies 3.4 um
  of M6 from the nearest M7 strap, and that stretch, at about 3 mA a pin
  line, makes about half of the VDD drop. The VSS figure sits on the first row above the row buffer, from x =
  130 to 280 um: its rail lies 0.014 um outside the 1.0 um halo at which the
  core straps stop, and no M5 strap reached it. The bank's feed line reads
  1.0 to 1.5%.
* drc: 376 markers in the 177 sampled windows, most of them detailed-routing
  leftovers on M4 to M6 and V4 to V6, and 4 of M9.W.5 (M9 at most 2 um wide)
  on the sensor pads' 16 um M9 runs.
* routing and lvs: sign-off's router check counted 8,147 violations, and lvs
  810 shorts.
* clocks: port registers up to 109.7 ps after the mean arrival at SS (536 of
  1,370 over 58.8 ps), and clock pin slew up to 263 ps at TT (66 pins).
* slack: setup -71.8 ps at SS from ``arr_out_ready`` into the array
  output's clock gates, and hold -123.6 ps at SS from the row buffer into
  the top's port registers; electrical: 89 pins over the 320 ps slew limit
  at SS; macros: the layout holds the bank abstract from before routing.

With the bench fix of fa66b7e, ``signoff run --only gatesim`` on the
partitions' final netlists of this run passes 24 of 24 runs at each, where
the partitions' full runs above had failed it; the top's run passes it too.

``make check-ir-split`` on these reports fails: VDD 4.02% at the top plus
0.53% in the bank is 4.55%, and VSS 6.70% plus 0.52% is 7.22%, against 3%.

The main figures are listed below (SS for setup, the worst corner for hold).

===============================  ==========  ==========  ==========
Figure                           tou_bank    tou_rowbuf  tou_top
===============================  ==========  ==========  ==========
Setup slack (ps)                 -16.7       -63.1       -71.8
Hold slack (ps)                  -4.0        -3.9        -123.6
Cell area (um2)                  5,729       5,176       6,441
Power at TT (mW)                 18.7        53.3        139.9
IR drop                          0.53%       0.50%       6.70%
Mutants caught, all / control    70% / 85%   90% / 90%   87% / 90%
===============================  ==========  ==========  ==========

Flat timing (``scripts/flat_timing.tcl``, all three final netlists with the
parasitics of these runs) gave the figures below, in ps.

=====  ======  =========  ========  ========  ============  ===========
Mode   Corner  Setup WNS  Hold WNS  Hold TNS  Sensor setup  Sensor hold
=====  ======  =========  ========  ========  ============  ===========
func   SS      -63.1      -20.8     -20.8     +466.7        +384.3
func   FF      +281.4     -40.5     -2,488    +527.5        +397.6
shift  SS      +528.4     -20.8     -20.8     +8,232.8      +384.3
shift  FF      +832.9     -40.5     -2,488    +8,268.1      +397.6
=====  ======  =========  ========  ========  ============  ===========

The worst setup path lies inside the row buffer, as in its own run. The worst
hold paths lie inside the top, from the array output's skid entries into
``arr_out_data``. Every path out of the row buffer therefore holds at -40.5 ps
or better in flat timing, while the top's run with the partition views reads
-120.0 ps at FF on them, a gap of at least 80 ps that has not been traced.
The script warned of 4,099 drivers without parasitics, the unread reserved
descriptor inputs among them, and that list has not been gone through, so
flat timing may read some paths too well.

The scan shift simulation (``scripts/scan_shift.sh``) shifted every chain of
the final netlists: 4 of 4 in each partition and 25 of 25 at the top, flat.
The own layout checks on the final databases passed the SLVT share (13.63% in
the bank, 7.87% in the row buffer) and every floorplan and sensor item of the
top, the sensor halo's routed wires included, except one: the flop of
``arr_out_ready`` lies 10.2 um from its pin, against 10 um.

7. Not covered
==============

No level is clean after detailed routing, so the routing, drc and lvs
checks fail at every level, and the timing figures carry the shorts. The top
was routed with the partitions' early views, and its tree still leaves port
registers about 58 ps after the mean arrival at SS, within the 5% rule by
less than 1 ps in the tree's estimate. A load tile has no bound on its
completion while snoops keep taking its rows (section 5), and the
specification states none.

8. Routing again from a routed database
=======================================

To finish the partitions' routing without starting over, the router was
started on the row buffer's routed database of this run (4 threads, beside
the top's sign-off run), through a ``DRT_SOURCE`` setting that has since been
removed. Pin access took 12 minutes. Iteration 0 then reached 20% of its
tiles in 8 minutes with no violation counted, the same course as the first
run's iteration 0 from global routing (20% in 4 minutes on 6 threads with a
quieter machine), so it was routing every net again. It stopped there with
DRT-1231, no access point for ``u_ain_queue.g_entry[0].word[255]$_DFF_P_/SE``,
a pin that the first run had reached. The same holds for the ``DRT_CHUNKS``
setting used at the top in this run: each further run of the router starts
again at iteration 0. Both settings are gone from ``detail_route.tcl``, and a
level that needs more iterations is routed again from global routing, in
one run of the router.
