# Chiredzi-TOU

Chiredzi-TOU is the tile ordering unit of a matrix coprocessor. One unit sits
beside the shared L2 of each CPU cluster. It splits 96-bit tile descriptors into
32 rows of one 64-byte line each, obtains every line from the L2 with the
coherence permission that the tile needs, stages the rows in a 16 KB row buffer
and delivers them in row order to the matrix array (tile load) or writes them
back to the L2 (tile store). Snoops from the L2 are looked up in a tracking
table, and a snoop that takes a line from an incomplete load tile squashes and
replays that row.

The unit is built in ASAP7 for 850 MHz (1.176 ns) at the SS corner. It is a top
level (`tou_top`) with four lookup-bank partitions (`tou_bank`, two 128x64
two-port macros each), one row-buffer partition (`tou_rowbuf`, eight 256x64
macros) and a black-box droop and thermal sensor (`tou_sensor`).

![Top level after detailed routing (run F6, commit 3149eed, before its ECO stage): banks west and east, row buffer south, sensor in the centre, M8 and M9 power mesh over all](runs/top_route_F6.png)

The design is not signed off. Simulations of the whole top found five
faults after run F6, each now covered by a run of the testbench that fails
on the RTL before it (runs/rtl-mends.rst):

* A squash could reach the row buffer after its snoop's answer was at the
  pins. An answer of a squashing snoop now waits until its squash has
  passed the event merge.
* One snoop channel into one bank took 6 snoops in 7 cycles. Each bank and
  channel now has eight answer places.
* Alternating load and store tiles ran at 64.4 cycles per tile. The top now
  keeps 15 open CompAck requests and holds `arr_in_ready` low while the
  write-backs are at their limit.
* Load tiles on scattered lines ran at 72 to 73 cycles per tile. A bank now
  sends late rows of older tiles first, keeps a spare credit for the
  oldest tile while a row is parked, and lets an older parked row have a
  freed way. The run `scattered_rate` still reads 65.54 and stays in as a
  listed miss.
* The ring crossing could lose an acknowledged result under a core reset
  and take part of a write under a ring reset. Both sides now hold their
  buses until the other side can no longer sample them.

The RTL was frozen at 83c882b (doc/plan.rst section 11.1). The changes
since then are these mends, assertions (25cf582) and the bank's bypass for
rows of one line parked one to three cycles ahead (1e8a90a, design review
case A4).

Run F8 (runs/mended-layout.rst) laid out this RTL (9d79711). Each ECO round
now runs in an OpenROAD session of its own, since a second round in the
first round's session crashed.

* The bank routed clean in 1 h 22 min on 9 threads and kept one ECO round.
  `signoff run` passed 26 checks (setup +21.0 ps, hold +9.8 ps) and failed
  its die area goal: 9,989.1 um2 against 9,700. The required starting
  utilization of 53% gives that die for the mended bank, which has 4% more
  cells than the frozen one, so the goal is listed in `signoff/pending`.
* The row buffer, whose RTL did not change, passed 26 checks (setup
  +0.5 ps, hold +9.9 ps) and failed `electrical`: eight loads of one net
  at up to 325.4 ps of slew at SS against 320. Its ECO stage now buffers
  such loads from its second round on (5aeaf92). The stage was started
  again with it and was in its first round when this was written.
* The top reached global routing with no overflow at +36.1 ps setup and
  +3.1 ps hold (estimates), once it routed globally by resistance with
  critical nets first (4dee7fd). Its detailed routing was killed for memory
  beside the row buffer's ECO stage and a CI run. It has no routed or
  final layout and no sign-off run on this RTL.

Flat timing, scan shift, hand-off and the release have not run on the
mended RTL. No `make signoff` run has yet ended with every level signed
off; on the times of runs F6 and F8 such a run takes 6.5 to 7.5 hours.

## Targets and results

Each figure names the run record in `runs/` that produced it and the commit it
was measured on.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile rate, workload run | at most 64 cycles per tile | 62.23 | `make check-probes` build, run F7, 64d7046 |
| Tile rate, other runs | at most 64 cycles per tile | mixed_rate passes (whole run 63.43); scattered_rate 65.54 (missed, listed) | `make check-probes` build, run F7, 64d7046 |
| Snoops a cycle, one bank | 1 a channel, 2 in all | snoop_rate passes | `make check-probes` build, run F7, 64d7046 |
| Snoop answer without contention | at most 10 cycles | 9 | `make check-probes` build, run F7, 64d7046 |
| Bench runs passing | every run | 16 of 16 sign-off bench items and the extra runs squash_storm, squash_race, snoop_rate, mixed_rate, ring_cross_reset, park_wake, request_order, reserve_bypass, first_inject and overflow_full; scattered_rate fails (listed) | `signoff run --only bench,coverage,mutants`, run F8, 5ab2687, and `make check-probes`, run F7 |
| Coverage, lines / branches | 90% / 90% | 99.1% / 98.5% | `signoff run --only coverage`, run F8, 5ab2687 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 86.7% / 85.0% by the design's own bench; with the extra runs 27 of 30 and 20 of 20 (survivors 2, 6 and 27, runs/mended-layout.rst section 5) | `signoff run --only mutants`, run F8, 5ab2687 |
| Cells, whole unit | about 113,000 | 185,577 (missed, see doc/plan.rst section 1.2) | synthesis S1, f609d7a |
| SLVT share of cells | at most 35% | 13.63% (bank) and 7.87% (row buffer) when routed | `check_slvt.tcl` on the final databases of run R1, 8afede9 |
| Starting utilization, bank / row buffer | 53% / 52% | 53.06% / 51.93% | `check_floorplan.tcl` on the globally placed partitions of bc4c9a7 |
| Top outline | 2:1, channels at most 12 um | 417.02 x 208.51 um, widest channel 11.63 um | `check_floorplan.tcl` on the final top of run F5, c8fbbc4 |
| No control output unknown after reset | none | 16 of 16 known | `make check-xprop`, 83c882b |
| Setup slack at SS, routed | 0 ps or better | bank +21.0 ps, row buffer +0.5 ps (F8); top +27.8 ps (F5, before the mends) | sign-off F8: bank and row buffer on 5ab2687; top F5, c8fbbc4 |
| Hold slack, routed, worst corner | 0 ps or better | bank +9.8 ps, row buffer +9.9 ps (F8); top +6.2 ps (F5) | sign-off F8 (as above); top F5, c8fbbc4 |
| Flat timing, func and shift, SS and FF | 0 ps or better | setup -63.1 ps (SS), hold -40.5 ps (FF) | flat timing of run R1, 8afede9 |
| Detailed routing | no violation | bank none after 1 h 22 min on 9 threads (F8), row buffer none after 1 h 51 min on 6 threads (F7), and none after each ECO round; top 1 violation left after 1 h 45 min on 12 threads (F6, before the mends) | runs F6 to F8 |
| IR drop | 1% in a partition, 2% at the top, 3% a rail in all | bank 0.53%, row buffer 0.53% (VDD) and 0.51% (VSS); top 1.04% (VDD) and 1.62% (VSS) on its routed layout before the ECO stage; the rails with the partitions 1.57% (VDD) and 2.13% (VSS) | sign-off F6; the top by `signoff run --only power,ir` on a copy of its configuration pointed at `5_route` (runs/one-run.rst section 3) |
| Clock pin slew at TT | at most 60 ps | bank 35.1 ps, row buffer 43.9 ps; top 55.8 ps (F5) | sign-off F6; top F5, c8fbbc4 |
| Power at TT | none set | bank 18.9 mW, row buffer 53.2 mW; unit 138.2 mW (routed top before its ECO stage) | sign-off F6 |
| Scan shift of every chain, final netlists | all chains | 33 of 33 (4, 4 and 25 at the top, flat) | `scripts/scan_shift.sh`, run R1, 8afede9 |
| Sign-off verdict | SIGNOFF PASS | bank FAIL on its die area goal (26 checks passed, goal listed as pending), row buffer FAIL on slew at one net (26 passed); top: no verdict since F5 (FAIL on rtl, IR drop, electrical and levels) | sign-off F8 on 5ab2687 |

## Open items

The misses and the checks that have not run yet are listed below. Those that
the `signoff` command judges also stand in `signoff/pending`, and the own
scripts under keys without a colon.

* Run D1 routed both partitions clean (bank 3 h 03 min, row buffer
  1 h 54 min, 4 threads each; runs/drt-runtime.rst). The ECO stage, now in
  the make chain, repaired them on their routed databases (run E2,
  runs/eco-route.rst): clock nets with an SRAM clock pin of 25 fF on a flop
  leaf were split, slews, setup and hold repaired on extracted wires, and
  the touched nets routed again, 57 to 66 min a round on 6 threads and up
  to 16.4 GB. After two rounds the bank passes every check of `signoff run`
  (run E3: setup +28.4 ps, hold +6.1 ps, clock pin slew 35.4 ps). Its two
  stale pending rows failed that run and were removed, and the full run
  without them gave SIGNOFF PASS (run E3b, 08c036c). The row buffer's
  round 1 leaves setup -20.9 ps into the RAMs' write data, hold -13.6 ps
  from the `rd_data` inputs at FF, 5 slew pins and one write-data flop
  85.8 ps ahead of the mean clock arrival; its round 2 made setup worse
  (-83.8 ps), because the slew repair re-buffered a high-fanout read-index
  tree whose route then differed from the placement estimate, and was set
  aside. Two more rounds on round 1 with the reworked stage (run E4:
  port registers moved to a leaf, low clock trunks rerouted, no slew
  margin) mended the port skew but routed to setup -20.0 ps and hold
  -18.9 ps, then -99.8 ps, and were set aside; the stage now keeps a round
  only if it betters the routed figures (runs/eco-route.rst sections 13
  and 14). A whole `make signoff` within one session has not been run.
  In run F1 the make chain took the row buffer from synthesis to a clean
  routed database in 4 h 50 min (detailed routing 3 h 34 min on 7
  threads, beside the bank), and the bank's detailed routing had not
  ended after 5 h; neither reached sign-off in that session. Run F2 went
  on with F1's ECO stages until the machine was shut down: the row
  buffer's round 1 read setup -5.6 ps, hold +3.7 ps and 1 slew pin on
  extracted wires. Run F3 built both partitions again on a replaced
  machine with the ECO stage's hold delay fix (a2de8e7); the row buffer
  routed clean in 3 h 08 min on 6 threads (-0.2 ps and -1.3 ps on
  extracted wires before its ECO stage), and the bank had 10 violations
  left after iteration 6, 5 h after its router began
  (runs/full-rebuild.rst). Two tries against the
  routing time, CUGR's guides and cell padding, left iteration 0 no better
  (runs G1 and G2, runs/drt-runtime.rst): one full pass of the router
  costs about 4.5 to 5 CPU hours on each partition, and iterations 0 to 2
  are three such passes. Run F4 gave the bank 9 threads beside the row
  buffer's 6: the same violations in every iteration, and its routing
  ended clean in 3 h 29 min. In an ECO round the router's first three
  iterations still visit every tile of the block, so a round costs 1 to
  2 hours however few nets it touches (28 min for iteration 0 with 237
  nets touched). F4's ECO stages then ran to their end: the bank's one
  round (1 h 53 min) and SIGNOFF PASS; the row buffer's round 2, whose
  sign-off missed one output path by 23.5 ps because the stage had read
  its constraints before the parasitics and so took a port delay
  reference register 28 ps late (mended in 5d45a88), and a third round
  with the mended stage, after which its sign-off passes
  (runs/full-rebuild.rst sections 18 to 21). Partition routing plus ECO
  rounds took 5 to 7 hours on that machine. On the machine of run F5 a
  router pass costs a third of the CPU time, with the same violations:
  both partitions routed clean in about 90 minutes, their ECO stages took
  58 min and 1 h 28 min, and the top's views were written 3 h 46 min
  after synthesis began (runs/full-rebuild.rst sections 23 to 25). The
  6-hour `make signoff` with every level signed off is still open.
* The top was first built on the partitions' early views, whose internal
  clock latency at SS was 73 ps (bank) and 91 ps (row buffer) above the
  final ones, so hold failed by up to 124 ps (run R1), and after one
  routing iteration on the final views it missed hold by 8.5 ps and setup
  by 47.2 ps (run R2). On the D1 partitions' final views, two causes of
  its late port registers were found and mended (runs T4 and T5,
  runs/top-clock-route.rst). The global router shut M7 over the
  partitions, so the south strip's clock went round the row buffer with
  320 ps of slew; naming M8 as its top layer at no capacity opens M7. And
  clock nets between the tree's buffers that carry a register were routed
  on the signal layers; such registers now get buffers of their own. At
  global routing the top went from -51.0 ps setup, -24.2 ps hold and 99
  port registers over 58.8 ps from the mean to +5.2 ps, -3.4 ps and none
  (estimates). Its detailed routing (run R4) was killed for lack of
  memory at 23.7 GB beside the partitions' ECO runs; run again nearly
  alone (peak 24.7 GB), it went from 15,306 violations after iteration 0 to
  2 from iteration 9 on (an M6 short on the row buffer's west edge and an
  M3 spacing at the sensor keep-out), and ended with those 2 after all 64
  iterations (1 h 36 min; picture runs/top_route_R4.png). The keep-out's
  routing blockages now end on the track grid and the placement stage
  pulls port flops with the floorplan check's own search (078f40e): at
  global routing (run U1) every floorplan item passes, the farthest port
  flop lies 3.3 um from its pin (`arr_out_ready` was 17.3 um against
  10 um), setup is +21.8 ps and hold -4.3 ps (estimates). Its detailed
  routing (run R5) ended with 1 violation; the report of which was lost
  with the build folder when the machine was replaced, and the check has
  not run on a final top layout.
* The top's drop was 2.48% and 2.59% (R2), then 2.17% and 2.32% (F5) against
  2%, both at the row buffer. The top's M8 and M9 mesh is now drawn at half
  the pitch, and a third M7 strap of each net stands on the row buffer's
  centre line. On the routed top of run F6, before its ECO stage, sign-off's
  ir check reads 1.04% (VDD) and 1.62% (VSS). It has not yet run on a final
  top layout with the new grid, and drc has not run on the denser mesh.
* The top's floorplan failed with the narrower bank of the bypass fix, with
  side channels of 12.04 um; the die height is now rounded to the nearest
  0.576 um, which gives 11.47 um (run R3). A scratch build of the top on
  abstracts and views written from the partitions' global-routed databases
  reached -2.6 ps of setup and +3.9 ps of hold after global routing. Those
  figures rest on early views and are estimates only.
* The row buffer's tree still takes about 2,200 hold cells. The gated and
  free branches now reach their flops within 2 ps of each other on
  average, and the cells go to the ``ain_data`` and ``rd_data`` inputs,
  whose minimum input delay is 0 at the mean clock arrival, and to shift
  paths, which now keep a 3 ps margin of their own (run D1).
* Gate simulation failed at both partitions in run R1, from the all-ones
  start only, because the bench judged the ring output before its reset had
  reached it. With the bench fix (fa66b7e), `signoff run --only gatesim` on
  the same final netlists passes 24 of 24 runs at each partition, and the
  top's full run passes it too (run R1).
* The bank's own mutant run caught 21 of 30 in run R1 (limit 85%). The
  strengthened bench catches 27 of 30 and 20 of 20 control mutants on the
  same draw and the fixed RTL, and 27 of 30 on the draw of seed 2 (runs M2
  to M4, runs/mutants.rst). Seed 2's three survivors each take one entry of
  the overflow store out of use, and no bench case fills the store beyond
  what the row order and the four parking places allow. The top's draw
  catches 26 of 30, exactly its bar.
* The bank hung when two rows of one line reached it three cycles apart
  (design review case A4). The fix (1e8a90a) bypasses rows parked one to
  three cycles ahead, and the listed run ordering reaches all three
  distances (run M3). A wrong order there shows only as a hang at the run's
  wait limit, because the L2 model cannot tell which tile sent a request.
* The bypass fix took the bank's synthesis slack at SS from 341 ps to
  254 ps (worst path from the ECC syndrome register, not through the new
  logic).
* Run scattered_rate misses one tile every 64 cycles (65.54, run F7). Of
  the loss, most is a row whose set holds two live rows of an older tile
  or of its own, which waits until its tile is the oldest and takes the
  overflow store. The design specification, section 5.1, lists this and
  the other patterns measured to miss the rate.
* An answer held for its squash blocks its channel's response slot for
  the other banks' answers while the squash waits in the event merge.
  Squashing snoops into one bank run at about 0.49 a cycle, since each
  squash also sends a replay through the bank.
* The core side of the ring crossing keeps its acknowledge through a core
  reset and clears it only through the ring's request, so after power-up
  it is known only once `ring_rst_n` has been asserted, as the bench and
  the four-state check do.
* While invalidating snoops keep taking a load tile's rows, its completion
  has no bound, and the specification leaves such a stream to the L2 to
  end (review case A2, doc/plan.rst section 5.4). After the last one, the
  tile completes within the bound derived there from the 15 open CompAck
  requests and the L2's latency (152 cycles at an L2 latency of 12). Run
  squash_storm checks a tighter figure, 96 cycles plus its L2 latency of 20,
  which the design meets in that run (42 cycles measured) but does not
  promise.
* Flat timing warned of 4,099 drivers without parasitics, and that list has
  not been gone through. It reads 80 ps better hold than the run with views
  on paths out of the row buffer, which has not been traced.
* The unit maps to 185,577 cells against the planned 113,000. Each level is
  within the size bar of its locked limits, and doc/plan.rst section 1.2
  gives the cause.
* Run generations reaches slot crossings only in a build whose generation
  count is 3 bits wide (`make check-generations`), because the sign-off's
  mutants check reads the RTL without that define (review case S5). At the
  top, three mutants and two control mutants survive (runs/mutants.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `tou_pkg.sv`, `lib/` wrappers, `bank/`, `rowbuf/`, `top/` |
| `tb/` | self-checking top-level testbench, reference model, macro and sensor models |
| `model/` | Murphi models of the protocol and of the bank pipeline (`make model`) |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings (`flow/orfs`) and the project's own stages (`flow/scripts`) |
| `views/` | sensor abstract, Liberty and timing views |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks: floorplan and scan, SLVT share, IR split, scan shift, flat timing |
| `tests/cases/` | bad inputs on which each own check must fail |
| `doc/` | specification (`plan.rst`), interface, review table, protocol models |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, and the installed `signoff` command, which is the
project's sign-off. `make model` also needs the Debian package `rumur`.

## Use

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs `signoff run --only lock,design,bench` at every level (with
`coverage` and `mutants` at the top, whose bench covers every partition),
synthesizes all three levels, takes `tou_bank` through global placement,
holds it to the floorplan and scan targets, and runs `signoff run --early` on
every level. It also runs the four-state simulation (`check-xprop`), the
generation crossings (`check-generations`), the probe bench
(`check-probes`) and holds every own check to its bad case
(`own-check-cases`). The probe bench runs squash_race and ring_cross_reset
with checks inside the design, and the runs that miss a target of the
specification (scattered_rate): such a run reports MISS while
`signoff/pending` lists it by name, and fails the check once it passes
with its row still there. It ends with a line
`N passed, N failed`. On commit 7690201 a clean clone with an empty HOME gave
14 passed, 0 failed in 918 s at 4 threads, beside two detailed-routing runs,
on commit 2da746f 14 passed, 0 failed in 833 s at 4 threads, beside the
top's sign-off run, and on commit 41c5c73 14 passed, 0 failed in 1,009 s at
3 threads, beside three detailed-routing runs, on commit 4f8c200 15
passed, 0 failed in 1,063 s at 3 threads, beside two ECO runs, and on
commit d7c71eb 15 passed, 0 failed in 1,003 s at 3 threads, beside the
top's detailed routing, and on commit 50c1cae 15 passed, 0 failed in
1,249 s at 3 threads, beside both partitions' layout stages (run F1),
and on commit 5f30f4b 15 passed, 0 failed in about 1,220 s (from the
clone's and the log's times) at 3 threads, beside both partitions'
detailed routing (run F3). In run F6 CI gave 15 passed, 0 failed on
commit 3149eed (about 19 min at 3 threads, beside both partitions'
detailed routing) and on commit 547aeda (about 25 min at 2 threads,
beside the top's ECO stage); both times are from the clone's and the
log's times. In run F7 CI gave 16 passed, 0 failed on commit 297b03c
(about 17 min at 3 threads, beside the row buffer's ECO stage and the
top's sign-off bench checks), and in run F8 on commit dbc5332 (about
17 min at 3 threads, beside the row buffer's ECO stage).

The layout stages run per level: `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`,
`route-LEVEL`, `eco-LEVEL`, `final-LEVEL` and `gds-LEVEL`, and `views-LEVEL`
writes the abstract and one Liberty view per corner, each in a session of
its own, from the final database; `views_route-LEVEL` writes the same views
of a partition from its routed database into `build/LEVEL/views_route`.
The top's stages up to detailed routing read the routed partitions' views,
so that the top is built beside the partitions' ECO stages, and its ECO
stage and everything after it read the final views. The routed views carry
the partitions' extracted clock trees, which the ECO stage does not
rebuild; unlike the early views of run R1, taken before routing, they do
not leave the top's tree balanced to another latency. The
ECO stage (`flow/scripts/eco.tcl`) repairs clock pin slew, slew, setup and
hold on the routed database with extracted wires, routes the touched nets
again and repeats while anything is left, up to `ECO_ROUNDS` rounds (2),
each round in an OpenROAD session of its own; the final stage reads its
result.

A stage is redone when the database before it is newer or when its key
changes. The key (`build/LEVEL/STAGE.key`) holds the checksums of the
scripts and committed inputs that the stage reads, its corners, the
experiment overrides that its scripts read, the OpenROAD version and, for
detailed routing and the ECO stage, the level's thread count. Make rewrites a key as it starts, and only when
its content changes, so a build folder restored beside a fresh checkout is
reused and a changed script redoes its stage and every later one. A view
that comes out of a new partition database unchanged keeps its date, so the
top is redone only when the views change.

`make signoff` rebuilds every level to GDS and runs `signoff run` on each,
the own checks (`own-checks`), the scan shift simulation (`scan-shift`) and
flat timing (`flat-timing`). The levels are built and judged in one make
run with four jobs: the two partitions side by side, the top from their
routed views beside their ECO stages, each partition's `signoff run` as
soon as its final layout is written, and the top's after both, since its
`levels` check reads their verdicts. Each verdict's exit status goes to
`build/signoff/LEVEL.status`, so that one failed level stops no other
part. It takes hours and runs
outside CI. `make handoff` takes each level's GDS, LEF, Liberty, netlists,
SPEF and SDC from its final database into `build/handoff/LEVEL`, the sensor
views into `build/handoff/tou_sensor`, and the partitions' port budgets
derived from the top's timing, and lists every file with its checksum in
`build/handoff/MANIFEST.sha256`. It rebuilds nothing and fails on a missing
or outdated view. `make handoff-check` compares the views with that manifest,
for example after a flat run that reads them. Other targets: `make synth`,
`make cells`, `make model`. The layout stages of each level run on a
pinned thread count, `THREADS_tou_bank` (9), `THREADS_tou_rowbuf` (6) and
`THREADS_tou_top` (12), which is also the `-j` of that level's `signoff
run`; the detailed router's result depends on it, so the keys of detailed
routing and the ECO stage hold it. `THREADS` sets the thread count of the
other tools (default 8).

Detailed routing runs iterations 0 to `DRT_END_ITER` (64 unless set; the
router stops earlier once nothing is left). Run R1 used `DRT_END_ITER=3` in
the partitions and 0 at the top. `GRT_REPAIR=0` leaves out the timing repair
after global routing. `GRT_ARGS`, `GRT_ADJUSTMENT` (one value, or layer and
value pairs), `GRT_REPAIR_ROUNDS`, `SETUP_MARGIN`, `SLEW_MARGIN`,
`CAP_MARGIN`, `SHIFT_HOLD_MARGIN` and `CLOCK_SLEW_LIMIT` override the
level's settings for an experiment, and `ECO_SOURCE` starts the ECO stage
from another routed database (by hand, for a further round).

The `signoff` command is the project's sign-off and is not part of the
repository. Where it cannot judge an item, the item stays open in
`signoff/pending` with a reason that starts with 'tool:'.
