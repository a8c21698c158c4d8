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

![Top level after placement (commit 190943a): banks west and east, row buffer south, sensor in the centre, power mesh over all](runs/top_place_190943a.png)

The design is not signed off. The RTL logic is frozen at commit 83c882b
(doc/plan.rst section 11.1), and since then only assertions have changed
(25cf582). Every level has been through detailed routing, fill and GDS, and `signoff run`
has run in full on each (run R1, runs/route-signoff.rst). No level passes:
detailed routing was stopped after a few iterations to bound its run time, so
routing, DRC and LVS fail at every level, and the top was routed against early
partition views. The misses are listed in `signoff/pending`.

## Targets and results

Each figure names the run record in `runs/` that produced it and the commit it
was measured on.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile rate, workload run | at most 64 cycles per tile | 62.11 | mutants M1, 99d5abf |
| Snoop answer without contention | at most 10 cycles | 9 | mutants M1, 99d5abf |
| Bench runs passing | 12 of 12 | 12 of 12 (16 of 16 items) | mutants M1, 99d5abf |
| Coverage, lines / branches | 90% / 90% | 99.06% / 98.29% | mutants M1, 99d5abf |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 18 of 20 | mutants M1, 99d5abf |
| Cells, whole unit | about 113,000 | 185,577 (missed, see doc/plan.rst section 1.2) | synthesis S1, f609d7a |
| SLVT share of cells | at most 35% | 9.8% (row buffer) and 13.8% (bank) when placed | `check_slvt.tcl` on the placed partitions of bc4c9a7 |
| Starting utilization, bank / row buffer | 53% / 52% | 53.06% / 51.93% | `check_floorplan.tcl` on the globally placed partitions of bc4c9a7 |
| Top outline | 2:1, channels at most 12 um | 417.02 x 208.51 um, channels 11.68 and 6.09 um | placement P3, 190943a |
| No control output unknown after reset | none | 16 of 16 known | `make check-xprop`, 83c882b |
| Setup and hold after global routing, SS and FF | 0 ps or better | bank +11.1 / -0.5 ps, row buffer -32.6 / +1.4 ps (estimates) | clock tree C1, 59ee30b |
| Routing, DRC, LVS, IR drop, power, flat timing, scan shift | as the limits state | not run yet | none |

## Open items

The misses and the checks that have not run yet are listed below. Those that
the `signoff` command judges also stand in `signoff/pending`, and the own
scripts under keys without a colon.

* Detailed routing converges slowly (run C1): the bank fell from 22,402
  violations to 288 over five iterations of 15 to 60 minutes, and the row
  buffer from 25,266 to 7,660 over three. Fill, GDS, the partitions' final
  views and the full `signoff run` of every level have not completed. Nor have the scan shift
  simulation and flat timing on final netlists (both scripts exist and were
  tried on placed netlists).
* The top's clock tree leaves its port flops late at the die edge (hold at FF
  about -238 ps after global routing on early views, run T1), which also
  breaks the sign-off rule for port registers. It has not been built on the
  partitions' final views.
* The stock tree spreads gated and free branches over about 130 ps at SS,
  which costs the partitions 3,700 to 5,500 hold cells (run C1).
* The unit maps to 185,577 cells against the planned 113,000. Each level is
  within the size bar of its locked limits, and doc/plan.rst section 1.2
  gives the cause.
* No bench run reaches a generation crossing (review case S5). Three mutants
  and two control mutants survive (runs/mutants.rst), and the Murphi pipeline
  model has not been updated for the bank's issue register.
* The layout stages are rebuilt when their inputs are newer, not when their
  contents change. Synthesis and the partition abstracts are kept by content.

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
every level. It also runs the four-state simulation (`check-xprop`) and holds
every own check to its bad case (`own-check-cases`). It ends with a line
`N passed, N failed`. On commit 7690201 a clean clone with an empty HOME gave
14 passed, 0 failed in 918 s at 4 threads, beside two detailed-routing runs.

The layout stages run per level: `make place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`,
`route-LEVEL`, `final-LEVEL` and `gds-LEVEL`, and `views-LEVEL` writes the
abstract and one Liberty view per corner, each in a session of its own. The
top reads the partitions' views, so they are built first.

`make signoff` rebuilds every level to GDS and runs `signoff run` on each
(partitions first), the own checks (`own-checks`), the scan shift simulation
(`scan-shift`) and flat timing (`flat-timing`). It takes hours and runs
outside CI. `make handoff` writes each level's GDS, LEF, Liberty, netlists,
SPEF and SDC to `build/handoff/LEVEL`. Other targets: `make synth`,
`make cells`, `make model`. `THREADS` sets the thread count of every tool
(default 8).

The `signoff` command is the project's sign-off and is not part of the
repository. Where it cannot judge an item, the item stays open in
`signoff/pending` with a reason that starts with 'tool:'.
