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

## Status

The design is not signed off.

The RTL of this commit is the design, unchanged since e2bdf23. Its tile-rate
and snoop-rate runs, listed under targets below, give the rates of the
specification except for the thirteen tile-rate misses that doc/plan.rst
section 5.1 lists.

Run F11 laid this RTL out from an empty build folder
(runs/layout-f11.rst). The bank passed `signoff run` (SIGNOFF PASS, 27
checks; setup +23.4 ps, hold +7.0 ps). The top reached detailed routing.

Run F12 laid the row buffer out again from synthesis with delay buffers in
front of its early port register branches (runs/layout-f12.rst). Its port
registers now lie within 33.8 ps of their mean clock arrival at SS
(58.8 ps allowed), where the layout of db2a5d3 left 128 of them over, and
`signoff run --record` wrote its figures to `runs/signoff.csv`. The row
buffer is not signed off: setup misses by 51.4 ps at SS (61 endpoints) and
66 pins at SS exceed the slew limit. Both misses stand in
`signoff/pending`. Flat timing, scan shift, hand-off and the release have
not run on this RTL.

Run F13 (runs/layout-f13.rst) traced those misses to long wires: the
global router's guides, which the detailed router follows, take about 700
of the row buffer's nets more than 5 um beyond their pins and up to 90 um,
and the worst path's net holds 48.3 fF of wire between pins 29 um apart.
F12's layout took its global routing from a scratch run; the stage itself,
from a clean checkout of 4ad7301, ends with overflow 16 and setup at
-813.0 ps on its estimate. Guides confined near the pins (`GUIDE_REACH`)
slowed the detailed router, which had not converged when stopped, so no
level uses them. The row buffer of this commit was being laid out
again from a clean checkout by `make` when this was written; its detailed
routing had 11 violations left after eight iterations, and it has no ECO
result or verdict yet.

The top of c8fbbc4 (run F5) has the last verdict, FAIL, and the top of
3149eed (run F6) the last detailed routing, with 1 violation left. Neither
holds the squash order behind the event merge.

## Targets and results

Each figure names the run record in `runs/` that produced it and the commit it
was measured on.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile rate, workload run | at most 64 cycles per tile | 63.37 | Verilator build of the testbench, run F11, 1bb4163 (RTL of e2bdf23) |
| Tile rate, other runs | at most 64 cycles per tile, L2 latency 2 to 23, any mix and addresses | 64.00 or less in the 14 rate runs of doc/plan.rst section 5.1 (loads and stores alone at every latency, scattered and one-set tiles, three loads and a store, one load and two stores); missed and listed: one store then seven loads 66.12 to 66.70, random mixes 65.10 to 66.05, two loads then six stores 65.06 and 65.39, tiles each in one set of one bank 88.00 to 141.00, all tiles in one set 91.00 and 111.00, and four mixes 64.04 to 64.25 | Verilator build of the testbench, run F11, 1bb4163 (RTL of e2bdf23) |
| Snoops a cycle, one bank | 1 a channel, 2 in all | snoop_rate passes | Verilator build of the testbench, run F11, 1bb4163 |
| Snoop answer without contention | at most 10 cycles | 9, and 10 while load tiles keep `l2_rdat` busy (snoop_data_behind_loads) | Verilator build of the testbench, run F11, 1bb4163 |
| Bench runs passing | every run | the 12 runs of the design's bench and the 29 extra bench entries (24 runs, three of them at several latencies) pass; the 13 rate runs listed in `signoff/pending` fail | Verilator build of the testbench, run F11, 1bb4163 |
| Coverage, lines / branches | 90% / 90% | 99.0% / 98.4% by the design's own bench (99.3% / 98.7% with the extra benches) | `signoff run --only lock,design,bench,coverage,mutants` in CI, run F11, de7eeda |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 86.7% / 85.0% by the design's own bench (90% / 100% with the extra benches); survivors 2, 6 and 26 (runs/tile-rate.rst section 5) | `signoff run --only mutants` in CI, run F11, de7eeda |
| Cells, whole unit | about 113,000 | 185,577 (missed, see doc/plan.rst section 1.2) | synthesis S1, f609d7a |
| SLVT share of cells | at most 35% | 13.63% (bank) and 7.87% (row buffer) when routed | `check_slvt.tcl` on the final databases of run R1, 8afede9 |
| Starting utilization, bank / row buffer | 53% / 52% | 53.06% / 51.93% | `check_floorplan.tcl` on the globally placed partitions of bc4c9a7 |
| Top outline | 2:1, channels at most 12 um | 417.02 x 208.51 um, widest channel 11.63 um | `check_floorplan.tcl` on the final top of run F5, c8fbbc4 |
| No control output unknown after reset | none | 16 of 16 known | `make check-xprop`, 83c882b |
| Setup slack at SS, routed | 0 ps or better | bank +23.4 ps (F11); row buffer -51.4 ps (F12, missed, 61 endpoints); top +27.8 ps (F5, before the mends) | sign-off F11 and F12 on the RTL of e2bdf23; top F5, c8fbbc4 |
| Hold slack, routed, worst corner | 0 ps or better | bank +7.0 ps (F11); row buffer +8.5 ps (F12); top +6.2 ps (F5) | as above |
| Port register clock skew, every corner | 5% of the period (58.8 ps) from the mean | bank passes (F11); row buffer 33.8 ps at SS, 28.5 ps at TT, 25.3 ps at FF (F12) | sign-off F11 and F12 |
| Flat timing, func and shift, SS and FF | 0 ps or better | setup -63.1 ps (SS), hold -40.5 ps (FF) | flat timing of run R1, 8afede9 |
| Detailed routing | no violation | bank none after 1 h 41 min on 9 threads (F11) and none after its ECO round; row buffer none after 57 min on 10 threads (F12) and none after each of its two ECO rounds; top 1 violation left after 1 h 45 min on 12 threads (F6, before the mends) | runs F6, F11 and F12 |
| IR drop | 1% in a partition, 2% at the top, 3% a rail in all | bank 0.54% (F11), row buffer 0.52% (VDD) and 0.50% (VSS) (F12); top 1.04% (VDD) and 1.62% (VSS) on its routed layout before the ECO stage; the rails with the partitions 1.57% (VDD) and 2.13% (VSS) | sign-off F11 (bank) and F12 (row buffer); the top by `signoff run --only power,ir` on a copy of its configuration pointed at `5_route` (runs/one-run.rst section 3) |
| Clock pin slew at TT | at most 60 ps | bank 38.4 ps (F11), row buffer 55.0 ps (F12); top 55.8 ps (F5) | sign-off F11 and F12; top F5, c8fbbc4 |
| Power at TT | none set | bank 19.0 mW (F11), row buffer 52.9 mW (F12); unit 138.2 mW (routed top before its ECO stage, F6) | sign-off F11 and F12; top F6 |
| Scan shift of every chain, final netlists | all chains | 33 of 33 (4, 4 and 25 at the top, flat) | `scripts/scan_shift.sh`, run R1, 8afede9 |
| Sign-off verdict | SIGNOFF PASS | bank SIGNOFF PASS (27 checks, F11 on the RTL of e2bdf23); row buffer FAIL on setup at SS, with slew open (F12 on the same RTL, 26 passed); top: no verdict since F5 (FAIL on rtl, IR drop, electrical and levels) | sign-off F11, 1bb4163; F12, layout of 78c05b4 |

## Open items

The misses and the checks that have not run are listed below. Those that
the `signoff` command judges also stand in `signoff/pending`, and the own
scripts under keys without a colon.

* The row buffer and the top of this RTL have not been signed off, and no
  `make signoff` run has ended with every level signed off. The row
  buffer of run F12 misses setup at SS by 51.4 ps and has 66 pins over the
  slew limit at SS (worst 815.8 ps), both on wires that the router's
  guides lead far beyond their pins (runs/layout-f12.rst sections 5 and 6,
  runs/layout-f13.rst section 1). No layout of the current flow has
  reached sign-off; F12's layout does not follow from its commit by
  `make`, since its global routing came from a scratch run.
* Flat timing last ran in run R1 (8afede9): setup -63.1 ps at SS inside the
  row buffer and hold -40.5 ps at FF inside the top, with 4,099 drivers not
  annotated. The timing views of a level are written in a session per
  corner, since with several corners loaded the fast view took the slow
  clock-to-output.
* Thirteen tile-rate runs miss one tile every 64 cycles and stay in as
  listed misses (doc/plan.rst section 5.1). Every tile takes all 64 cycles
  of `l2_rdat` and of each row buffer half at the rate, so no lost cycle is
  made up. One store tile followed by seven load tiles runs at 66.1 to 66.7
  cycles per tile, and random mixes at 65.1 to 66.1, because the store
  tile's 32 Comps pass `l2_rdat` in one burst after all its beats are in;
  only another request order would remove the burst. Store-heavy mixes at
  L2 latencies of 18 to 23 lose cycles at the limit of 32 open write-backs
  (two loads and six stores 65.4). Tiles that put all their rows in one set
  of one bank run at 88 to 141, a limit of the tracking capacity that more
  overflow entries would lift at 350 to 650 um2 of cells against about
  100 um2 of die margin. Three mixes read 64.04 to 64.25 with no idle cycle
  in their windows, from the work in flight at the window's ends.
* The bound of doc/plan.rst section 5.4 is measured (storm_behind_stores)
  only with store tiles behind the oldest load tile. With load and store
  tiles behind it the bound (726 cycles at L = 14) is derived and not
  measured, and with write-backs of older store tiles waiting when the
  last snoop is answered it has no bound (design review case B3).
* A second double-bit loss of the oldest tile's overflow entries in one
  bank, while younger tiles hold entries 0 to 30, hangs the unit (design
  review case B6). No run injects it.
* The pipeline model does not catch a fault that removes the overflow
  reserve (its fault 6), because at the model's size the oldest tile never
  needs an entry after a younger one has taken one. The reserve rests on
  the argument of doc/plan.rst section 3.1 and on run overflow_full.
* The top returns a bank's request credit in the cycle in which it sends
  the request on, through logic from its request arbiter to the bank's
  credit register, and the top's request queue is 3 deep per bank. The
  CompData route lookup searches 32 entries in one cycle. The timing of
  these paths has not been judged beyond synthesis.
* The unit maps to about 185,000 cells against the planned 113,000. Each
  level is within the size bar of its locked limits, and doc/plan.rst
  section 1.2 gives the cause.
* An answer held for its squash blocks its channel's response slot for the
  other banks' answers while the squash waits in the event merge.
  Squashing snoops into one bank run at about 0.49 a cycle, since each
  squash also sends a replay through the bank.
* The core side of the ring crossing keeps its acknowledge through a core
  reset and clears it only through the ring's request, so after power-up
  it is known only once `ring_rst_n` has been asserted, as the bench and
  the four-state check do.
* While invalidating snoops keep taking a load tile's rows, its completion
  has no bound, and the specification leaves such a stream to the L2 to
  end (doc/plan.rst section 5.4, which gives the bound after the last such
  snoop).
* Run generations reaches slot crossings only in a build whose generation
  count is 3 bits wide (`make check-generations`), because the sign-off's
  mutants check reads the RTL without that define.
* Three mutants of the top's draw survive the design's own bench: 2
  (a generation bit of bank 2, which shows only after 2,048 tiles), 6 (one
  overflow entry of bank 1 taken out of use) and 26 (where channel 1's
  answer arbiter looks first, an order the specifications leave free).
  Why overflow_full misses mutant 6 has not been traced (runs/tile-rate.rst
  section 5, runs/tile-rate-f10.rst section 6).
* The row buffer's long wires: about 700 of its nets, many of them
  crossing its SRAM row near x = 60 to 80 um, get global routes that reach
  more than 5 um beyond their pins, up to 90 um, and the detailed router
  follows them. In run F12 the worst setup path and the worst slew pins lie on
  such nets (48.3 fF for 29 um between pins). Guides confined within 10 um
  of the pins crowded that crossing: the detailed router left 2,041
  violations after seven iterations, against 3,713 after two with the
  global router's guides (runs/layout-f13.rst section 4). The crossing
  comes from the placement, which puts the tracker's registers and the
  drain logic they feed on either side of the SRAM row; neither the
  placement nor the floorplan has been changed for it.
* The row buffer's global routing is not smooth in small changes: a clock
  tree with three more delay buffers ended global routing with overflow and
  setup at -799.9 ps, against none and -68.1 ps (runs/layout-f12.rst
  section 3), and the tree of F12's layout, routed by the stage on its 10
  threads from a clean checkout, ended with overflow 16 and -813.0 ps,
  where the scratch run on 2 threads that F12's layout took gave none and
  -68.1 ps (runs/layout-f13.rst section 2). Its global routing stage leaves the repair to the ECO stage,
  since the routing after a repair had not been seen to end (runs F10 and
  F11). The ECO stage's global routing drops the non-default rules of the
  nets whose routes it does not keep, since the router restarted its
  overflow iterations after each rule it dropped itself.
* The top's detailed routing needs 28 to 29 GB and runs beside the
  partitions' ECO stages only where memory and swap reach 72 GB (run F11
  had 48 GB and 40 GB of swap). With less it waits for them, which adds
  about 1 h 45 min to the chain.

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
The layout takes 48 GB of memory; with 32 GB of swap or more beside it
(for example a swap file made with `mkswap` and `swapon`) the top routes
beside the partitions' ECO stages.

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
with checks inside the design, and the six runs that miss a target of the
specification (doc/plan.rst section 5.1). Such a run reports MISS while
`signoff/pending` lists it by name, and fails the check once it passes
with its row still there. It ends with a line
`N passed, N failed`. In run F13 a clean clone of commit 25cd76d with an
empty HOME gave 16 passed, 0 failed in 17.5 minutes at 3 threads, beside
the row buffer's detailed routing.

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
pinned thread count, `THREADS_tou_bank` (9), `THREADS_tou_rowbuf` (10) and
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
level's settings for an experiment, `ECO_GRT_KEEP_NDR=0` (the row buffer's
ECO stage) routes globally without the non-default rules of the nets whose
routes a round does not keep, and `ECO_SOURCE` starts the ECO stage
from another routed database (by hand, for a further round).
`GUIDE_REACH` (um, unset by default and by every level) gives each net whose
global route reaches more than that beyond its pins' box guides over that
box, widened by the same distance, before detailed routing and before each
ECO round's detailed routing (`flow/scripts/guides.tcl`); no layout with it
has been routed clean (runs/layout-f13.rst).

The `signoff` command is the project's sign-off and is not part of the
repository. Where it cannot judge an item, the item stays open in
`signoff/pending` with a reason that starts with 'tool:'.
