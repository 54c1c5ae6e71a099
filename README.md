# Pesaro-WCB

Pesaro-WCB is the inline-ECC write-combining front end of an SoC's DDR3L
controller. It takes AXI4 traffic from the fabric (128-bit data, 6-bit ID),
merges writes into 64-byte lines in a 40-entry write buffer, keeps SEC-DED
check bytes for every 64-bit word in a reserved eighth of DRAM through a
32-line ECC cache, turns partly written lines into read-modify-writes, and
hands whole-line commands to the DRAM scheduler. Reads are served from the
write buffer where every requested beat is buffered, and otherwise from DRAM
with single-bit correction, in ID order through a 64-line read buffer.
Configuration and error logs sit behind AXI4-Lite. The block is one hard
macro (level and top module `pesaro_wcb`) in sky130hd at 75 MHz, with ten
sky130 SRAM macros.

![Routed layout](doc/images/pesaro_wcb_routed.png)

The picture shows the routed block of run r13 (3,222.76 x 2,023.68 um die):
the write buffer's data and byte-enable macros in the north row; the read
buffer and the ECC store in the south row; the logic and its wiring in the
channel; the empty northeast keep-out. Each macro is labelled with its
wrapper's instance. It is drawn by `scripts/layout_image.tcl` from the routed
DEF, without the supply wires and reserved-track blockages.

**Status: release 1.0 is signed off; release 1.1 is not: layout J passes
every check, but not yet in one sign-off run, and is not released.** Release 1.0 (commit `2507bf3`) ended in SIGNOFF PASS
from a clean checkout with `make signoff` as it then was (run r13). `make
signoff-1.0` builds and signs it off from files that release 1.1 does not
change. Release 1.1 is a functional ECO of the release's routed layout that
makes the close tracking fair (runs r14 to r19). Run r18's layout H passed
the sign-off but not the project's clock report (skew of `clk` at ss 0.604
ns in func, 0.730 ns in shift, against 0.6 ns) nor its rule audit. Run r19
found the cause in coupling to the ECO's new wires beside the clock, and
every detailed route of the ECO now puts the release's clock wires back,
holds them, and keeps new wires off the tracks beside the trunk of `clk`;
its last round moves the wires beside the branch above the latest
registers, routes again a trunk net that a route moved onto met2, and
delays the configuration registers' clock in shift mode by one buffer. On
layout J (the flow of commit `9d02e49`, built in the working build folder)
`signoff run signoff/pesaro_wcb_eco1.toml --release` passed 30 checks and failed only frozen: its table did not list `u_cfg_clock.u_cell`, whose clock input the new buffer now drives; the table is renewed (`scripts/eco_changes.py` lists such cells, commit `0f3806b`) and `--only frozen` passes (7 of 7). The project's
checks pass on it: clock report 0.505 ns of skew at ss in func and in shift (3.18 ns insertion), rule audit clean, scan shift
and four-state check, floorplan and scan targets. `make handoff-eco1` wrote
every view of layout J and read them back. **Release 1.1 is not released**,
because its release run, `make signoff` from a clean checkout of one
commit, has not run on layout J: a clean checkout of commit `476ed52` was
started and stopped in its patch stage to leave time for the sign-off
above. The figures below are from run r13 unless a row names a later run.

## Releases

Each release is named by its commit; the repository carries no tags.

| Release | Commit | RTL | Run | What changed |
|---|---|---|---|---|
| 1.0 | `2507bf3` | `dc3bdf0` | r13 | first signed-off layout of the full design |
| 1.1 | not released | 1.0 with `eco/eco1.patch` | r14 to r19 (layout J of r19: every check passes in the working build, not yet in one run; no clean-checkout release run) | functional ECO on the routed layout of 1.0: the close tracking is passed on fairly, so a close held back by reads is no longer kept waiting by an entry whose low-water eligibility comes and goes |

The views of a release are built by `make handoff` into
`build/pesaro_wcb/handoff/` (1.0) or `make handoff-eco1` into
`build/pesaro_wcb_eco1/handoff/` (1.1): the GDS that the sign-off judged, the
abstract LEF, Liberty models at ss_100C_1v60 and ff_n40C_1v95, the final
netlist with and without supply pins, SPEF at both corners, self-contained
SDC for `func` and `shift`, the rule audit and the clock report, each read
back once (integration notes, Hand-off views). The integration notes give
the pin table, clock insertion, resets, scan chains, supplies and the met5
pitch that the IR sign-off assumes, the reserved tracks, the keep-out and
every timing exception.

## RTL and outline

The RTL was frozen at commit `83abf41` with the outline below. A closure
review of the signed-off block (rows CR-1 to CR-10 of the review table) then
changed it for four findings, each in a commit of its own: the SRAM chip
selects are held off in scan shift (`b8efcc7`), a close kept waiting by reads
holds new reads of its ECC line and an ECC write-back load holds new read
commands (`b8efcc7`), that hold ends when a write refuses the close
(`17a8ee0`), and a read burst starts only when the read buffer can hold the
rest of its lines (`dc3bdf0`). The outline did not change, and the sign-off
judges the die area as a goal.

| Item | Value |
|---|---|
| Die | 3,222.76 x 2,023.68 um (6.522 mm2), aspect ratio 1.593 |
| Core | 3,202.52 x 2,001.92 um (6.411 mm2), 6,962 sites by 736 rows |
| Starting utilization | 44.0% planned, 43.6% measured after global placement |
| Keep-out | 150 x 150 um at the northeast corner |

The requirements estimate about 37,000 cells. Synthesis gives 66,749 cells
(including ten macros) at `WB_LINES` 40, and most of the difference sits in
four units, of which only the tag CAM grows with `WB_LINES`: the read-order
records, the ECC cache with its two 512-bit line registers, the 64 read
contexts and the tag CAM (specification, Sizes and margins, Cells by unit).

## Targets and results

All figures are from run r13 (`make signoff` from a clean checkout of `2507bf3`) unless the row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Write throughput, full lines | at least 888 data beats per 1,000 cycles | 888 | bench run test=workload, goal |
| Full-hit read latency | at most 6 cycles from AR | 6 | bench run test=read_hit, goal |
| Die area frozen at RTL freeze | 6,521,000 to 6,522,700 um2 | 6,521,835 um2 | goal |
| Close and flush under steady region reads | within 512 and 1,192 cycles (interface, Closes under read traffic) | 118 and 248 | bench run test=evict_reads |
| Bench runs | all pass, twelve at most | 12 of 12 pass on the RTL and on both netlists | sign-off bench and gatesim checks |
| Coverage | 90% of lines and of branches | 99.8% and 99.2% | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | sign-off mutants check |
| Cells | ceiling of the size check from the limits | 66,749 (13,949 registers) | sign-off size check |
| Starting utilization | 44% | 43.6% of a 3,202.52 x 2,001.92 um core | floorplan target check |
| Setup, slow corner | 0 or better | +0.389 ns (func, ss_100C_1v60) | sign-off timing |
| Hold, every mode and corner | 0 or better | +0.075 ns (shift, ff_n40C_1v95) | sign-off timing |
| Clock insertion, skew | at most 3.5 ns, at most 0.6 ns | 3.14 ns, 0.47 ns (func) and 0.58 ns (shift) at ss; 1.22 ns, 0.31 ns at ff | clock report |
| Clock pin slew, typical corner | at most 150 ps | 132 ps | sign-off clocks check |
| Router markers, DRC, antennas | 0 | 0, clean, 0 | sign-off routing, drc and antenna checks |
| Static IR drop | 3% per rail at 8 mW per macro, fed every 200 um a net | 0.49% (8.8 mV) | sign-off ir check |
| LVS | clean | clean | sign-off lvs check |
| Power at the workload's activity | reported | 194.1 mW (110.2 mW in the macros) | sign-off power check |
| Routed-database rule audit | every rule clean | 0 in every rule | rule audit |
| Scan shift and four-state check after reset | pass, no memory row collision | pass on the final netlist, 8 chains, no collision | project checks |
| Equivalence, netlists to RTL | proven | pass with scan_en and test_mode at 0; the RTL check rests 103 of 42,789 compare points on 20,000 random cycles | sign-off equiv and rtl checks |
| Record | within 2% of `runs/signoff.csv` | 19 of 19 items | sign-off record check |

Release 1.1 in run r19, layout J: `make eco1-gds` at 8 threads with the
flow of commit `9d02e49` on the 1.0 layout of the working build (rebuilt
from a clean clone in run r18), `signoff run signoff/pesaro_wcb_eco1.toml
--record --only design,size,placement,routing,power,slack,exceptions`
(which renewed the ECO's rows of `runs/signoff.csv`, commit `476ed52`),
then `signoff run signoff/pesaro_wcb_eco1.toml -j 8 -v --release` (out
`build/signoff/pesaro_wcb-eco1-r19`) and the project's checks on layout J,
with the clock report on that run's SPEF. Not a clean-checkout `make
signoff`: one of `476ed52` was stopped in its patch stage. Rows marked r18
give layout H for comparison.

| Target | Required | Measured | Source |
|---|---|---|---|
| close_flicker case | fails on 1.0, passes on 1.1 | fails at offsets 1 and 3 on 1.0; closed within 160 to 213 of 1,000 cycles on 1.1 (run r14; the same since) | `make eco1-flicker`, in CI |
| Bench, coverage, mutants on the patched RTL | as for 1.0 | 16 of 16 items; coverage 99.8% and 99.3%, mutants 28 of 30 and 20 of 20 in control logic; mutants 2, 98, 100 and 104 of run r13 caught | sign-off bench, coverage and mutants checks, also in CI |
| Nets taken from the layout | each proved | 162 proved in one round, 560 gates copied | the ECO's cone proof |
| Equivalence to the patched netlist and RTL | proven | pass (6 of 6 and 7 of 7 items); the RTL check rests some compare points on random cycles, as for 1.0 | sign-off equiv and rtl checks |
| Bench on the final netlist | all runs pass | 24 of 24 items | sign-off gatesim check |
| Frozen ports, pins, outline, clock tree, placement | unchanged but for the listed cells | fail in the run on the unlisted `u_cfg_clock.u_cell` (its clock input now from `eco1_clk_insert_1`); (7 of 7) with the table renewed after it | sign-off frozen check |
| ECO size | goals from the patch's size | 1,480 added, 118 removed, 564 resized, 66 moved, 9,427 nets routed again, within 3,600, 250, 4,500, 400 and 20,000 (r18: 1,499, 118, 557, 72, 8,815) | sign-off goals check |
| Setup, slow corner | 0 or better | +0.282 ns (func, ss; r18: +0.261 ns) | sign-off slack check |
| Hold, every mode and corner | 0 or better | +0.098 ns (func, ff); +0.143 ns in shift at ff (1.0: +0.075 ns) | sign-off slack check |
| Clock pin slew, port skew | at most 150 ps; within the limits | 143.4 ps (r18: 148.2 ps); port skew pass | sign-off clocks check |
| Clock insertion, skew | at most 3.5 ns, at most 0.6 ns | 3.18 ns; 0.505 ns at ss in func and in shift; 0.26 ns at ff (r18: 0.604 and 0.730 ns at ss, over the limit) | clock report (project check) |
| Slew, capacitance, fanout | within the limits | pass: no pin over | sign-off electrical check |
| Router markers, DRC, LVS, antennas | 0, clean | 0, clean, clean, pass | sign-off routing, drc, lvs and antenna checks |
| Routed-database rule audit | every rule clean | 0 in every rule (clock_layer, padding, reserved met4, met5); r18: clock_layer 10 | rule audit (project check) |
| Scan shift, four-state check | pass, no memory row collision | pass; 8 chains of 1,743 to 1,797 flops | project checks |
| Power, IR drop | reported, at most 3% | 194.68 mW, 0.488% (8.8 mV) | sign-off power and ir checks |
| Record | within 2% of `runs/signoff.csv` | 25 of 25 items, against the rows renewed from this layout | sign-off record check |

![Layout J of release 1.1](doc/images/pesaro_wcb_eco1_r19_routed.png)

Layout J of run r19, drawn by `scripts/layout_image.tcl` from its final
DEF. Earlier ECO layouts are in `doc/images/` (r15 layout A, r16 layout F3,
r17 layout G4/3, r18 layout H).

SRAM-dependent timing rests on the macros' typical-only Liberty with a 10%
derate and is an estimate. `runs/signoff.csv` holds the recorded figures,
renewed by `make record` from the layout of commit `dc3bdf0` in run r12; `make signoff`
does not write it, so its record check compares each run with them.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  with the closure review's rows CR-1 to CR-10, each fixed and covered.
- Protocol models (`make model`, outside CI), now with the close model and
  its counterexample runs (`doc/model_checking.rst`).
- Full-size RTL with all ten macros, 40 write-buffer entries, 16 hazard
  entries, 32 ECC lines and a 64-line read buffer; SRAMs quiet in scan
  shift; closes and flushes bounded under steady reads; no read-path
  deadlock with a full read buffer.
- The testbench, written from the specification, twelve runs with the new
  cases for the closure review, all passing, coverage and mutants over their
  bars; mutants 7 and 28 of run r11 are caught.
- Constraints, synthesis, scan, floorplan, power grid, placement, clock
  trunk, routing, the ECO stage (now repairing slew against a tighter limit)
  and the GDS merge; the flow's hold figure at ff within 3 ps of the
  sign-off's (run r12).
- The whole sign-off from a clean checkout, SIGNOFF PASS, and the release
  run (run r13); `make record` apart from `make signoff`.
- The hand-off views and their read-back (`make handoff`).
- CI: sign-off of lock, design, bench, coverage and mutants; the flow
  through global placement with its checks; equivalence of the placed
  netlist; the early sign-off; the floorplan and scan target check.

- Release 1.1 as far as it goes: the fair tracking, checked in the close
  model (close_flicker passes, close_unfair keeps the counterexample) and
  read by an independent reviewer (review rows FR-1 to FR-8, and FR-9 from
  the ECO's timing work); the patch
  `eco/eco1.patch` with the close_flicker bench case, shown failing on the
  release RTL and passing on the patched RTL (`make eco1-flicker`, in CI);
  bench cases that catch mutants 2, 98, 100 and 104 of run r13; the ECO
  stages (`make eco1`), its configuration `signoff/pesaro_wcb_eco1.toml`
  with its frozen table and goals, and `make signoff` for release 1.1;
  since run r15 every net that the ECO takes from the layout is proved by
  the equivalence checker, and its layout passes the equiv and rtl checks;
  since run r18 no pin of the ECO's layout is over the slew limit; since
  run r19 the ECO's detailed routes keep the release's clock wires, the
  skew of `clk` is back under 0.6 ns and the rule audit is clean, layout
  J passes 30 of the sign-off's 31 checks with `--release` in the working
  build, frozen too once its table was renewed, and the project's checks,
  and `make handoff-eco1` writes
  and reads back every view of it.

Open:

- Release 1.1 is not released: its release run, `make signoff` from a
  clean checkout of one commit ending in SIGNOFF PASS with the project's
  checks, has not run on layout J (run r19). A clean checkout of `476ed52`
  rebuilt release 1.0 but was stopped in the ECO's patch stage, whose
  detailed route the router's cache did not serve there, so that the
  working build's sign-off could finish in this session. Run r18 showed the
  ECO's stages rebuilding a layout byte for byte from a clean checkout.
  `signoff/pending` is empty.
- The skew margin of release 1.1 rests on the ECO's last round: the strips
  beside the branch above the latest registers move other wires (26 nets
  named by pattern in `flow/eco1_settings.mk`), and the clock buffer on
  the test input of `u_cfg_clock` is a change to the clock tree listed
  under the frozen table's exceptions. The tag CAM's gated registers are
  the latest (3.13 ns at ss in the router's extraction); strips beside
  their clock gates left the router with violations (run r19, trial r6d).
- The ECO's repair rounds extract the slow corner with the kit's maximum
  RC rules and read setup 0.19 to 0.32 ns worse than the sign-off; the
  release's pattern rules read it 0.125 ns better (runs r15 to r18).
- The clock report and the rule audit of runs before r18 read an earlier
  database or layout: `make eco1-checks` took the first repair round's
  database for the rule audit and the hand-off until commit `999dbce`.
- Review finding FR-4, a close refused for want of an ECC cache slot, is
  open in both releases.
- The requirements estimate about 37,000 cells and the block has 66,749,
  which the Sizes section of the specification explains unit by unit.

Known weaknesses are listed in the review table (`doc/design_review.rst`),
among them mutants 25 and 28, which change only timing that the interface
leaves free, two directed sweeps that catch their faults only through the
RTL's assertions, and 1,482 cells that a synthesis with free registers
saves.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL with the simulator |
| `make model` | the protocol models (needs the rumur package, which the target installs) |
| `make synth` | synthesis into `build/pesaro_wcb/synth/` |
| `make place` | floorplan, global and detailed placement into `build/pesaro_wcb/place/` |
| `make gds` | clock tree, routing, the ECO stage and the GDS into `build/pesaro_wcb/final/` |
| `make eco` | the ECO stage on the routed database, into `build/pesaro_wcb/eco/` |
| `make ci-flow` | the CI flow through global placement, which stops at any unexpected message |
| `make check` | sign-off of lock, design and bench |
| `make signoff` | release 1.1: release 1.0 from a clean build to GDS, the ECO on its routed layout, the ECO's sign-off at the release bars and the project's own checks on its layout |
| `make signoff-1.0` | release 1.0 as released: the whole flow to GDS from a clean build, its sign-off and the project's own checks (about 55 minutes at 8 threads) |
| `make eco1` | the ECO of release 1.1 on the routed layout of 1.0, to GDS, in `build/pesaro_wcb_eco1/` |
| `make eco1-flicker` | the close_flicker case on the release RTL (must fail) and on the patched RTL (must pass) |
| `make eco1-changes` | the cells that the ECO changed, and the check that the frozen table matches them |
| `make handoff-eco1` | the hand-off views of release 1.1 |
| `make record` | renews `runs/signoff.csv` from the built layout (`ONLY=` for some groups) |
| `make handoff` | the hand-off views of the built layout and their read-back, in `build/pesaro_wcb/handoff/` |
| `make scan-shift NETLIST=...` | scan shift through every chain of a netlist |
| `make xcheck NETLIST=...` | four-state check that no control output is unknown after reset |

The hand-off views, how each is written and what the chip must provide are
in the integration notes (`doc/integration.rst`); the tools and the step that
each runs are listed in `tools/README.rst`. The project needs the machine's
`signoff` command, which is its sign-off; only SIGNOFF PASS counts as signed
off. It also uses the sky130 PDK in `$PDK_ROOT`, the OpenROAD flow platform
in `$FLOW_HOME`, Verilator and KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, SRAM models, scan shift and reset checks |
| `model/` | protocol models |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts and their settings |
| `tools/` | synthesis script and make targets that name the tools |
| `scripts/` | CI steps, floorplan check, clock report, rule audit, scan chain trace, GDS merge, supply feed points, layout picture, hand-off views, pin table, unit sizes, worst paths |
| `signoff/` | sign-off configurations of both releases, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | the patch of release 1.1, applied by make to a copy of the tree |
| `tests/cases/` | inputs and bad-input scripts that the project's checks use |
