.. ============================================================================
.. runs.rst : Table of flow runs
.. ============================================================================

============
Flow runs
============

Every run that decided something is listed below with its record. Slack is
setup slack at the SS corner with the func SDC, and hold the worst at SS and
FF. From C1 on the clocks are propagated. The routed figures stay empty until
a level has been routed. Area is the standard-cell area that OpenROAD
reports after detailed placement, or sign-off's cell area for R1 and later
sign-off runs. DRV is the detailed router's count of violations left (R4
and G2: after iteration 0; F13's two routings with confined guides: when
stopped, after 5 and 7 iterations). G2 ran the scripts of a2de8e7 on a scratch
copy with cell padding added. ECO rows are the stage's own extracted figures; the
runs of E2 and T4 to R4 ran the stage scripts by hand, with the scripts of
the commit named or, for ECO round 1, of the versions that
runs/eco-route.rst describes.

======  =======  ==========  ==========  ========  ========  ======  ========  ======  ==========
Run     Commit   Level       Stage       WNS (ps)  TNS (ps)  Hold    Overflow  DRV     Area (um2)
======  =======  ==========  ==========  ========  ========  ======  ========  ======  ==========
P1      bbde6fc  tou_bank    placement   -117.3    -2,775    --      0         --      7,560
P1      bbde6fc  tou_rowbuf  placement   +30.7     0         --      578       --      10,239
P1      bbde6fc  tou_top     placement   -234.3    -1,390    --      350       --      --
P1      a74a1d4  tou_bank    placement   -90.0     -1,470    --      0         --      5,495
P1      b9e74b1  tou_rowbuf  placement   +4.4      0         --      152       --      10,268
P1      f609d7a  tou_bank    placement   -278.2    -17,642   --      0         --      5,860
P1      f609d7a  tou_rowbuf  placement   +80.6     0         --      562       --      10,196
P1      934e568  tou_top     placement   -259.9    -33,445   --      292       --      59,395
P2      a0aa850  tou_bank    placement   +17.1     0         --      0         --      5,933
P3      190943a  tou_top     placement   +22.0     0         --      438       --      59,449
C1      59ee30b  tou_bank    clock tree  -14.1     -114      +8.9    --        --      --
C1      59ee30b  tou_bank    global rt.  +11.1     0         -0.5    0         --      --
C1      59ee30b  tou_rowbuf  clock tree  -21.9     -22       +8.0    --        --      --
C1      59ee30b  tou_rowbuf  global rt.  -32.6     -185      +1.4    0         --      --
T1      59ee30b  tou_top     placement   +32.3     0         --      --        --      --
T1      59ee30b  tou_top     clock tree  -248.3    -1,964    -9.7    --        --      --
T2      61a6a7f  tou_top     clock tree  -142.8    -1,259    +8.6    --        --      --
T2      61a6a7f  tou_top     global rt.  -70.0     -1,781    -47.8   0         --      --
R1      8afede9  tou_bank    sign-off    -16.7     -93       -4.0    --        727     5,729
R1      8afede9  tou_rowbuf  sign-off    -63.1     -647      -3.9    --        2,099   5,176
R1      8afede9  tou_top     sign-off    -71.8     -1,811    -123.6  --        13,679  --
R2      1421794  tou_top     clock tree  -1.4      -1        +7.2    --        --      --
R2      1421794  tou_top     global rt.  -72.9     -372      -11.6   0         --      --
R2      1421794  tou_bank    global rt.  +22.4     0         +7.5    0         --      --
R3      d81accf  tou_bank    global rt.  +22.5     0         +4.7    0         --      --
R3      d81accf  tou_rowbuf  global rt.  +26.3     0         +7.2    0         --      --
R3      d81accf  tou_bank    sign-off    -20.5     -43       +1.1    --        0       5,745
D1      7985a79  tou_bank    global rt.  +27.4     0         +5.3    0         --      --
D1      7985a79  tou_bank    sign-off    +9.4      0         +4.1    --        0       5,763
D1      7c70ad6  tou_rowbuf  global rt.  -2.1      --        +3.0    0         --      --
D1      7c70ad6  tou_rowbuf  sign-off    -48.8     -368      -9.9    --        0       5,225
D1      d291228  tou_top     global rt.  -51.0     -3,419    -24.2   0         --      --
E2      3f0f83c  tou_bank    ECO 1       +9.1      0         -6.7    --        0       --
E2      3f0f83c  tou_bank    ECO 2       +28.4     0         +6.1    --        0       --
E3      3f0f83c  tou_bank    sign-off    +28.4     0         +6.1    --        0       5,774
E3b     08c036c  tou_bank    sign-off    +28.4     0         +6.1    --        0       5,774
E2      3f0f83c  tou_rowbuf  ECO 1       -20.9     --        -13.4   --        0       --
E2      3f0f83c  tou_rowbuf  sign-off    -20.9     -85       -13.6   --        0       5,275
E2      3f0f83c  tou_rowbuf  ECO 2       -83.8     --        -12.4   --        0       --
T4      3f0f83c  tou_top     global rt.  +16.6     --        +0.5    0         --      --
T5      3f0f83c  tou_top     global rt.  +5.2      --        -3.4    0         --      --
R4      3f0f83c  tou_top     det. route  --        --        --      --        2       --
U1      078f40e  tou_top     global rt.  +21.8     --        -4.3    0         --      --
E4      834e787  tou_rowbuf  ECO 1       -20.0     --        -18.9   --        0       --
E4      834e787  tou_rowbuf  ECO 2       -99.8     --        -6.0    --        0       --
R5      078f40e  tou_top     det. route  --        --        --      --        1       --
F1      834e787  tou_bank    global rt.  +15.1     0         -11.9   0         --      --
F1      834e787  tou_rowbuf  global rt.  +3.6      0         +3.0    0         --      --
F1      834e787  tou_bank    det. route  +6.8      --        -12.6   --        0       --
F1      834e787  tou_rowbuf  det. route  -2.5      --        -2.5    --        0       --
F2      834e787  tou_rowbuf  ECO 1       -5.6      -8.5      +3.7    --        0       --
G2      scratch  tou_bank    global rt.  +16.0     0         -3.0    0         13,014  --
F3      a2de8e7  tou_bank    global rt.  +16.5     0         +1.2    0         --      --
F3      a2de8e7  tou_rowbuf  global rt.  +2.2      0         +3.0    0         --      --
F3      a2de8e7  tou_rowbuf  det. route  -0.2      --        -1.3    --        0       --
F4      a8a39f3  tou_bank    det. route  +18.5     0         +0.3    --        0       --
F4      a8a39f3  tou_rowbuf  ECO 1       -19.5     -71.8     -19.4   --        0       --
F4      ec16f0b  tou_rowbuf  ECO 1       +1.6      0         -9.1    --        0       --
F4      ec16f0b  tou_bank    ECO 1       +27.4     --        +9.7    --        0       --
F4      ec16f0b  tou_bank    sign-off    +27.4     0         +9.7    --        0       5,749
F4      ec16f0b  tou_rowbuf  ECO 2       +2.2      --        +5.6    --        0       --
F4      ec16f0b  tou_rowbuf  sign-off    -23.5     -24       +1.0    --        0       5,247
F4      5d45a88  tou_rowbuf  ECO 3       +0.7      --        +5.8    --        0       --
F4      5d45a88  tou_rowbuf  sign-off    +0.8      0         +5.8    --        0       5,252
F4      ec16f0b  tou_top     global rt.  +11.9     --        -1.6    0         --      --
F4      ec16f0b  tou_top     det. route  --        --        --      --        15,657  --
F5      c8fbbc4  tou_bank    global rt.  +15.1     0         -11.9   0         --      --
F5      c8fbbc4  tou_rowbuf  global rt.  +3.6      0         +3.0    0         --      --
F5      c8fbbc4  tou_bank    det. route  +6.8      --        -12.6   --        0       --
F5      c8fbbc4  tou_rowbuf  det. route  -2.5      --        -2.5    --        0       --
F5      c8fbbc4  tou_bank    ECO 1       +22.4     --        +9.1    --        0       --
F5      c8fbbc4  tou_rowbuf  ECO 1       -3.2      --        +3.9    --        0       --
F5      c8fbbc4  tou_rowbuf  ECO 2       -13.3     --        +9.5    --        0       --
F5      c8fbbc4  tou_bank    sign-off    +22.4     0         +9.1    --        0       5,751
F5      c8fbbc4  tou_rowbuf  sign-off    -3.2      -3        +3.9    --        0       5,250
F6      3149eed  tou_top     global rt.  +22.2     0         +1.2    0         --      --
F6      b871340  tou_bank    det. route  +6.8      --        -12.6   --        0       --
F6      b871340  tou_rowbuf  det. route  -0.2      --        -1.3    --        0       --
F6      3149eed  tou_rowbuf  ECO 1       +1.7      --        -17.1   --        0       --
F6      3149eed  tou_rowbuf  ECO 2       +9.2      --        +8.6    --        0       --
F6      3149eed  tou_rowbuf  sign-off    +8.4      0         +6.6    --        0       5,250
F6      389931c  tou_bank    ECO 1       +22.3     --        +9.1    --        0       --
F6      389931c  tou_bank    ECO 2       +31.7     --        +10.0   --        0       --
F6      389931c  tou_bank    sign-off    +31.7     0         +9.9    --        0       5,752
F6      3149eed  tou_top     det. route  +33.5     --        -3.9    --        1       --
F7      0dfaa09  tou_bank    det. route  +16.5     --        -1.5    --        0       --
F7      0dfaa09  tou_bank    ECO 1       +28.7     --        +9.7    --        0       --
F7      29007cc  tou_rowbuf  det. route  --        --        --      --        0       --
F7      29007cc  tou_rowbuf  ECO 1       -3.8      --        +4.2    --        0       --
F7      9708995  tou_top     global rt.  +38.5     0         -0.5    0         --      --
F7      fa16a5e  tou_top     global rt.  +7.6      0         -8.3    0         --      --
F7      9d79711  tou_bank    global rt.  +18.6     0         -0.2    0         --      --
F8      202ee09  tou_bank    det. route  +15.0     --        -5.3    --        0       --
F8      4b5001d  tou_bank    ECO 1       +21.0     --        +9.8    --        0       --
F8      5ab2687  tou_bank    sign-off    +21.0     0         +9.8    --        0       5,940
F8      4b5001d  tou_rowbuf  ECO 1       -3.8      --        +4.2    --        0       --
F8      5ab2687  tou_rowbuf  ECO 2       -0.1      --        +9.9    --        0       --
F8      5ab2687  tou_rowbuf  sign-off    +0.5      0         +9.9    --        0       5,254
F8      5ab2687  tou_top     global rt.  -480.4    -2,675    -38.3   0         --      --
F8      4dee7fd  tou_top     global rt.  +36.1     0         +3.1    0         --      --
F10     028dbcd  tou_bank    ECO 1       +21.0     --        +9.8    --        0       --
F10     028dbcd  tou_bank    sign-off    +21.0     0         +9.8    --        0       5,940
F10     028dbcd  tou_rowbuf  global rt.  +2.7      0         +3.0    0         --      --
F10     5a918f0  tou_rowbuf  global rt.  +0.1      0         +3.5    0         --      --
F10     e2bdf23  tou_bank    global rt.  +2.6      0         +1.4    0         --      --
F11     bac1692  tou_bank    det. route  +1.1      --        +0.9    --        0       --
F11     bac1692  tou_bank    ECO 1       +23.4     --        +7.0    --        0       --
F11     1bb4163  tou_bank    sign-off    +23.4     0         +7.0    --        0       5,874
F11     db9ae35  tou_rowbuf  global rt.  -18.9     -117      +1.0    0         --      --
F11     db9ae35  tou_rowbuf  det. route  -85.4     --        -4.2    --        0       --
F11     db9ae35  tou_top     global rt.  +30.1     0         +3.0    0         --      --
F12     a4b3e15  tou_rowbuf  global rt.  -799.9    -135,423  -208.9  1         --      --
F12     7d6f700  tou_rowbuf  global rt.  -68.1     -631      -1.5    0         --      --
F12     7d6f700  tou_rowbuf  det. route  -110.1    --        -1.9    --        0       --
F12     78c05b4  tou_rowbuf  ECO 1       -569.2    --        -31.5   --        0       --
F12     78c05b4  tou_rowbuf  ECO 2       -51.4     --        +8.5    --        0       --
F12     78c05b4  tou_rowbuf  sign-off    -51.4     -1,986    +8.5    --        0       4,784
F13     4ad7301  tou_rowbuf  global rt.  -813.0    -218,459  -145.6  16        --      --
F13     221b457  tou_rowbuf  det. route  --        --        --      --        7,062   --
F13     25cd76d  tou_rowbuf  det. route  --        --        --      --        2,041   --
======  =======  ==========  ==========  ========  ========  ======  ========  ======  ==========

The records are:

* ``synth-trial.rst`` (S1): first synthesis, cell counts and ``TRACK_WAYS``
* ``bench-bringup.rst`` (B1): the bench against the RTL until all runs pass
* ``place-trial.rst`` (P1): trial floorplans and placement of every level
* ``bank-timing.rst`` (P2): the bank's arbitration registered ahead of stage 1
* ``top-timing.rst`` (P3): the top's request arbiter with a pairwise age compare
* ``mutants.rst`` (M1, M2, M3): mutant runs of the whole design, coverage at
  RTL freeze, and the bench strengthened for the bank's survivors
* ``clock-tree.rst`` (C1): partition clock trees, hold repair and global
  routing
* ``top-clock-trial.rst`` (T1): the top's clock tree on early partition
  views
* ``route-signoff.rst`` (T2, R1): the top's clock and global routing again,
  detailed routing, GDS and the first full sign-off runs of every level
* ``top-rebuild.rst`` (T3, R2): the top's grid and clock tree reworked on the
  final partition views, and the bank's global routing with repair margins
* ``partition-reroute.rst`` (R3): both partitions rebuilt from synthesis
  and routed in one run, the routed bank extracted and finished
* ``eco-route.rst`` (E1): the 5_eco stage on the routed bank of run R3,
  ending clean with setup +1.0 ps and hold +3.6 ps
* ``drt-runtime.rst`` (D1): placement density, layer capacity, the row
  buffer's pin plan and the split hold repair, judged at global routing
  and iteration 0, and both partitions routed to the end
* ``eco-route.rst`` (E2, E3, E3b): the ECO stage on the routed D1
  partitions, with clock pin slew repair and a second round; the bank's
  sign-off, SIGNOFF PASS in E3b
* ``top-clock-route.rst`` (T4, T5, R4, U1, R5): the top's global routing
  opened over the partitions, its tree's registers between buffers moved,
  its detailed routing (2 violations left in R4), the sensor keep-out's
  blockages and the port flops' pull (U1), and detailed routing again
  (1 violation left in R5, its report lost)
* ``eco-route.rst`` (E4): a further ECO round on the row buffer, set
  aside, and the stage's round selection
* ``full-rebuild.rst`` (F1): both partitions rebuilt by the make chain
  from an empty build folder on the replaced machine, routed clean, their
  ECO stages cut off by the end of the session
* ``full-rebuild.rst`` (F2, F3): the ECO stage on F1's routed partitions
  until the machine was shut down, and both partitions rebuilt again with
  the fixed ECO stage (the row buffer routed clean in 3 h 08 min)
* ``drt-runtime.rst`` (G1, G2): CUGR guides and cell padding tried
  against iteration 0 of the bank's detailed routing, neither taken
* ``full-rebuild.rst`` (F4): F3's build folder resumed with thread counts
  by level, the bank routed clean on 9 threads in 3 h 29 min, and the row
  buffer's ECO round 1 with its hold cells at the RAM corner; both ECO
  stages to their end, the bank's SIGNOFF PASS, the port delays'
  reference register read before the parasitics, and the row buffer's
  round 3 (sections 18 to 21)
* ``full-rebuild.rst`` (F5): every level from an empty build folder on
  the replaced machine by make alone, both routers clean in about 90
  minutes, the bank's SIGNOFF PASS and the row buffer's two misses, and
  the top (sections 23 to 26)
* ``one-run.rst`` (K1, F6): the flow as one make run, with the top built
  from the routed partitions' views; a scratch top for the grid's drop and
  the ``rtl`` miss, and every level rebuilt from an empty build folder
* ``rtl-mends.rst`` (F7): bench runs for the squash order, the snoop and
  tile rates and the ring crossing, the mends, the scattered-line miss, and
  the partitions and the top up to global routing on the mended RTL
* ``mended-layout.rst`` (F8): ECO rounds in sessions of their own, the
  partitions signed off on the mended RTL with one miss each (the bank's
  die area, the row buffer's slew on one net), the top's global routing by
  resistance, and bench runs for five mutant survivors
* ``tile-rate.rst`` (F9): the top's CompAck limit for mixed tiles, the row
  buffer's write-back reserve for store tiles, the rate runs on both, and
  the bank routed again on the replaced machine before the RTL changed
* ``tile-rate-f10.rst`` (F10): the rate matrix over mixes, addresses and
  latencies, overflow entries for younger tiles, the row buffer's order by
  tile age, three request credits per bank, snoop data behind L2 data, the
  review of these changes, and the bank of 028dbcd signed off but for its
  record
* ``layout-f11.rst`` (F11): every level from an empty build folder on the
  RTL of e2bdf23, the top routed beside the partitions' ECO stages, the row
  buffer's global routing without repair, the bank's SIGNOFF PASS, the row
  buffer's slow routing after repair, and the tile-rate misses traced
* ``layout-f12.rst`` (F12): the row buffer's port register skew, delay
  buffers in front of its early clock branches, its global routing over
  trees that differ by three buffers, the ECO stage's global routing
  without non-default rules, and its sign-off with ``--record``
* ``layout-f13.rst`` (F13): the row buffer's long wires traced to guides
  that reach far beyond their nets' pins, its global routing from a clean
  checkout, and detailed routing with guides confined near the pins

The Murphi model runs are recorded in the protocol models document
(``doc/models.rst``), section 3.
