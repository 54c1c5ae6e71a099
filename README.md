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

![Routed layout](doc/images/pesaro_wcb_r21_routed.png)

The picture shows the routed block of release 1.2 (run r21, 3,222.76 x
2,023.68 um die): the write buffer's data and byte-enable macros in the north
row, the read buffer and the ECC store in the south row, the logic and its
wiring in the channel, and the empty northeast keep-out. Each macro is
labelled with its wrapper's instance. It is drawn by
`scripts/layout_image.tcl` from the routed DEF, without the supply wires and
reserved-track blockages.

**Status: release 1.2 is signed off.** `make signoff` from a clean checkout
of commit `4899f99`, with an empty build folder, laid out the patched RTL
afresh and ended in SIGNOFF PASS at the release bars, with every project
check passing (run r21, 42 minutes at 8 threads). Releases 1.0 and 1.1
stay as released. The figures below come from run r21; later commits change
documents only.

## Releases

Each release is named by its commit; the repository carries no tags.

| Release | Commit | RTL | Run | What changed |
|---|---|---|---|---|
| 1.0 | `2507bf3` | `rtl/` (commit `dc3bdf0`) | r13 | first signed-off layout of the full design |
| 1.1 | `a7d8f76` | `rtl/` with `patches/close_tracking.patch` and `patches/port_faults.patch` | r20 | fair close tracking; four faults at the ports mended (review rows PF-1 to PF-4) and review finding FR-4; laid out afresh from synthesis, so the pins, the abstract and the timing models differ from 1.0 (integration notes) |
| 1.2 | `4899f99` | as 1.1, then `patches/read_fill.patch` | r21 | reads no longer starve behind read-modify-write fills of other regions (review row PF-5); laid out afresh from synthesis, so the pins, the abstract and the timing models differ from 1.1 (integration notes) |

The RTL of release 1.0 stays in `rtl/`. `make tree` copies `rtl/`, `tb/` and
`design.json` into the build folder and applies the patches in order, and
synthesis, the bench and the sign-off read that tree. Release 1.0 is rebuilt
and signed off by `make signoff` at its own commit. The functional ECO of
runs r14 to r19, which tried to bring the close tracking into the routed
layout of 1.0, was never released. Its scripts stay in the tree but are not
built or run in CI (`tools/eco.mk`, the `flow/` files named `eco_*`, `eco1_*`,
`run_eco_*` and `run_eco1_*`, `eco/eco1_take.txt`,
`scripts/eco_cones.py`, `scripts/eco_changes.py`, `scripts/clock_wires.py`,
`scripts/clock_lengths.py`, `tools/eco_proof.py`,
`tools/eco1_net_length.tcl`, `signoff/pesaro_wcb_eco1*.toml` and the
`tests/cases/` scripts that name them). They run at commit `cb509cc`, where
`make signoff` built the ECO of the close tracking patch (then
`eco/eco1.patch`).

`make handoff` builds the views of the built layout into
`build/pesaro_wcb/handoff/`: the GDS that the sign-off judged, the abstract
LEF, Liberty models at ss_100C_1v60 and ff_n40C_1v95, the final netlist with
and without supply pins, SPEF at both corners, self-contained SDC for `func`
and `shift`, the rule audit and the clock report, each read back once
(integration notes, Hand-off views). The integration notes give the pin
table, clock insertion, resets, scan chains, supplies and the met5 pitch that
the IR sign-off assumes, the reserved tracks, the keep-out and every timing
exception.

## RTL and outline

The RTL was frozen at commit `83abf41` with the outline below. A closure
review of the signed-off block (rows CR-1 to CR-10 of the review table)
changed it for four findings before release 1.0. Release 1.1 adds the fair
close tracking (rows FR-1 to FR-9) and mends five faults, each in a commit of
its own with a bench case that fails without it: an ECC cache victim shared
with a read or a close in the same cycle (PF-1), a write to an open line
waiting for a free entry (PF-2), a read tag outstanding before its command
handshake (PF-3), a flush seen across a domain in reset (PF-4), and a close
refused for want of an ECC cache slot left untracked (FR-4). Release 1.2
shares the ECC fill engine between reads and read-modify-writes in turn and
keeps replaceable ECC cache slots for a read that misses and for the tracked
close (PF-5), with a bench case that fails on release 1.1. The outline did
not change, and the sign-off judges the die area as a goal.

| Item | Value |
|---|---|
| Die | 3,222.76 x 2,023.68 um (6.522 mm2), aspect ratio 1.593 |
| Core | 3,202.52 x 2,001.92 um (6.411 mm2), 6,962 sites by 736 rows |
| Starting utilization | 44.0% planned, 43.7% measured after global placement |
| Keep-out | 150 x 150 um at the northeast corner |

The requirements estimate about 37,000 cells. Synthesis gives 66,478 cells
(including ten macros, 14,006 registers) at `WB_LINES` 40, and most of the
difference sits in four units, of which only the tag CAM grows with
`WB_LINES`: the read-order records, the ECC cache with its two 512-bit line
registers, the 64 read contexts and the tag CAM (specification, Sizes and
margins, Cells by unit).

## Targets and results

All figures are from run r21: `make signoff` from a clean checkout of commit
`4899f99` with an empty build folder, which ended in SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable), and the
project's checks that it runs. The sign-off ran with `--release` against the
rows of `runs/signoff.csv` renewed from the same layout in the working build
(its final DEF is byte-identical to the clean checkout's).

| Target | Required | Measured | Source |
|---|---|---|---|
| Write throughput, full lines | at least 888 data beats per 1,000 cycles | 888 | bench run test=workload, goal |
| Full-hit read latency | at most 6 cycles from AR | 6 | bench run test=read_hit, goal |
| Die area frozen at RTL freeze | 6,521,000 to 6,522,700 um2 | 6,521,835 um2 | goal |
| Close and flush under steady region reads | within 512 and 1,192 cycles (interface, Closes under read traffic) | 112 and 240 | bench run test=evict_reads |
| Close of a flickering entry's neighbour | within 1,000 cycles | 160 to 217 | case close_flicker |
| Cases of the patches | each fails without its patch and passes with it | 7 of 7 | `make cases`, in CI |
| Reads under partial writes over 40 regions | each of eight reads answered within 1,000 cycles | 292 to 654 | case read_starve, bench run test=partial_rmw |
| Bench runs | all pass, twelve at most | 12 of 12 pass on the RTL and on both netlists (16 and 24 items) | sign-off bench and gatesim checks |
| Coverage | 90% of lines and of branches | 99.8% and 99.3% | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | sign-off mutants check |
| Cells | ceiling of the size check from the limits | 66,478 synthesized (14,006 registers); 65,713 without buffers and ties, at most 111,000 | sign-off size check |
| Starting utilization | 44% | 43.7% of a 3,202.52 x 2,001.92 um core | floorplan target check |
| Setup, slow corner | 0 or better | +0.505 ns (func, ss_100C_1v60) | sign-off slack check |
| Hold, every mode and corner | 0 or better | +0.067 ns (shift, ff_n40C_1v95); +0.069 ns in func | sign-off slack check |
| Clock insertion, skew | at most 3.5 ns, at most 0.6 ns | 3.032 ns; 0.401 ns (func) and 0.389 ns (shift) at ss; 1.186 ns, 0.242 and 0.220 ns at ff | clock report (project check) |
| Clock pin slew, typical corner | at most 150 ps | 132.6 ps | sign-off clocks check |
| Slew, capacitance, fanout | within the limits | no pin over | sign-off electrical check |
| Router markers, DRC, antennas | 0 | 0, clean, 0 | sign-off routing, drc and antenna checks |
| Static IR drop | 3% per rail at 8 mW per macro, fed every 200 um a net | 0.488% on VDD (8.8 mV), 0.449% on VSS | sign-off ir check |
| LVS | clean | clean | sign-off lvs check |
| Power at the workload's activity | reported | 191.2 mW | sign-off power check |
| Routed-database rule audit | every rule clean | 0 in every rule | rule audit (project check) |
| Scan shift and four-state check after reset | pass, no memory row collision | pass on the final netlist, 8 chains of 1,750 or 1,751 flops, no collision | project checks |
| Equivalence, netlists to RTL | proven | pass with scan_en and test_mode at 0 (14,006 registers); the RTL check rests 109 of 42,960 compare points on 20,000 random cycles | sign-off equiv and rtl checks |
| Record | within 2% of `runs/signoff.csv` | 25 of 25 items | sign-off record check |

SRAM-dependent timing rests on the macros' typical-only Liberty with a 10%
derate and is an estimate.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and review table (`doc/`),
  with the closure review's rows CR-1 to CR-10, the close tracking's rows
  FR-1 to FR-9 and the port faults PF-1 to PF-5, each fixed and covered.
- Protocol models (`make model`, outside CI), with the close model and its
  counterexample runs (`doc/model_checking.rst`).
- Full-size RTL with all ten macros, 40 write-buffer entries, 16 hazard
  entries, 32 ECC lines and a 64-line read buffer; release 1.0's RTL in
  `rtl/` as released, and the changes of releases 1.1 and 1.2 as patches
  applied by `make tree`.
- The testbench, written from the specification, twelve runs, each run a
  process of its own; seven cases of the patches (close_flicker, victim_race,
  open_merge, stray_tag, cfg_reset_flush, slot_refused, read_starve) fail on
  the RTL without their patch and pass with it (`make cases`, in CI).
- Constraints, synthesis, scan, floorplan, power grid, placement, clock
  trunk and tree, routing, the ECO stage and the GDS merge.
- The release run of 1.2 (run r21): `make signoff` from a clean checkout of
  `4899f99`, SIGNOFF PASS with `--release` (30 checks, record 25 of 25) and
  the project's clock report, rule audit, scan shift, four-state and
  floorplan checks passing.
- The hand-off views and their read-back (`make handoff`), built in the
  release run's clean checkout after its sign-off (6 minutes); its LEF, pin
  table and read-back table equal those of the working build.
- CI: the patched tree and the case check; sign-off of lock, design, bench,
  coverage and mutants; the flow through global placement with its checks;
  equivalence of the placed netlist; the early sign-off; the floorplan and
  scan target check.

Open:

- `signoff/pending` is empty, and no item is open on the sign-off command.
- The requirements estimate about 37,000 cells and the block has 66,478,
  which the Sizes section of the specification explains unit by unit.

Known weaknesses are listed in the review table (`doc/design_review.rst`),
among them mutants 25 and 28, which change only timing that the interface
leaves free, two directed sweeps that catch their faults only through the
RTL's assertions, and 1,482
cells that a synthesis with free registers saves (counted on release 1.0).

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. Other targets:

| Target | What it does |
|---|---|
| `make tree` | the patched RTL and bench of release 1.2 and their design file, in `build/pesaro_wcb/` |
| `make bench` | every bench run on the patched RTL with the simulator |
| `make cases` | each bench case of a patch fails on the RTL without that patch and passes on release 1.2 |
| `make model` | the protocol models (needs the rumur package, which the target installs) |
| `make synth` | synthesis into `build/pesaro_wcb/synth/` |
| `make place` | floorplan, global and detailed placement into `build/pesaro_wcb/place/` |
| `make gds` | clock tree, routing, the ECO stage and the GDS into `build/pesaro_wcb/final/` |
| `make eco` | the ECO stage on the routed database, into `build/pesaro_wcb/eco/` |
| `make ci-flow` | the CI flow through global placement, which stops at any unexpected message |
| `make check` | sign-off of lock, design and bench |
| `make signoff` | the whole flow from a clean build to GDS, the sign-off at the release bars and the project's own checks (42 minutes at 8 threads in run r21) |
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
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `patches/` | the RTL changes of releases 1.1 and 1.2 (and their bench plusargs), applied in order by `make tree` |
| `tb/` | testbench, reference model, SRAM models, scan shift and reset checks |
| `model/` | protocol models |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts and their settings |
| `tools/` | synthesis script and make targets that name the tools |
| `scripts/` | CI steps, case check, floorplan check, clock report, rule audit, scan chain trace, GDS merge, supply feed points, layout picture, hand-off views, pin table, unit sizes, worst paths |
| `signoff/` | sign-off configuration, locked limits, the pending list, and the unbuilt ECO's configurations |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | the list of nets that the unbuilt ECO took from the layout by hand |
| `tests/cases/` | the case table of `make cases`, inputs and bad-input scripts that the project's checks use |
