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

The picture shows the routed block of run r11 (3,222.76 x 2,023.68 um die):
the write buffer's data and byte-enable macros in the north row, mirrored;
the read buffer and the ECC store in the south row; the logic and its wiring
in the channel; the empty northeast keep-out. It is drawn by
`scripts/layout_image.tcl` from the routed DEF, without the supply wires and
reserved-track blockages.

**Status: signed off.** `make signoff` from a clean checkout of commit
`a74fd50` built the layout from synthesis to GDS and ended in SIGNOFF PASS
(29 checks passed, run r11), and the project's own checks passed on the same
layout. All figures below come from that run unless the table says
otherwise. The one open item is the cell count against the requirements'
estimate.

## RTL freeze and outline

The RTL is frozen at commit `83abf41`, the last commit that changed `rtl/`.
From here on an RTL change needs a reason from a report, a review finding or
a failing test. The outline, derived in the specification (Floorplan,
Outline) from the first synthesis and a 44% starting utilization over every
instance including the macros, is fixed with it:

| Item | Value |
|---|---|
| Die | 3,222.76 x 2,023.68 um (6.522 mm2), aspect ratio 1.593 |
| Core | 3,202.52 x 2,001.92 um (6.411 mm2), 6,962 sites by 736 rows |
| Starting utilization | 44.0% planned, 43.4% measured after global placement |
| Keep-out | 150 x 150 um at the northeast corner |

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| Write throughput, full lines | at least 888 data beats per 1,000 cycles | 888 | bench run test=workload |
| Full-hit read latency | at most 6 cycles from AR | 6 | bench run test=read_hit |
| Bench runs | all pass | 12 of 12 pass on the RTL, gate-level runs pass | sign-off bench and gatesim checks |
| Coverage | 90% of lines and of branches | 99.8% and 99.4% | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | sign-off mutants check |
| Cells | about 37,000 (estimate) | 65,245 at `WB_LINES` = 40 (13,778 registers) | sign-off size check, open |
| Starting utilization | 44% | 43.4% of a 3,202.52 x 2,001.92 um core | floorplan target check |
| Setup, slow corner | 0 or better | +0.331 ns (func, ss_100C_1v60) | sign-off timing |
| Hold, every mode and corner | 0 or better | +0.035 ns (shift, ff_n40C_1v95) | sign-off timing |
| Clock insertion, skew (both modes) | at most 3.5 ns, at most 0.6 ns | 3.20 ns, 0.44 ns at ss; 1.24 ns, 0.24 ns at ff | clock report |
| Clock pin slew, typical corner | at most 150 ps | 141 ps | sign-off clocks check |
| Global routing overflow | 0 | 0 edges | route stage |
| Router markers, DRC, antennas | 0 | 0, clean, 0 | sign-off routing, drc and antenna checks |
| Static IR drop | 3% per rail at 8 mW per macro | 0.12% | sign-off ir check |
| LVS | clean | clean | sign-off lvs check |
| Routed-database rule audit | every rule clean | 0 in every rule | rule audit |
| Scan shift and four-state check after reset | pass | pass on the final netlist, 8 chains | project checks |
| Equivalence, netlists to RTL | proven | pass, with scan_en and test_mode at 0; the RTL check rests 112 of 42,276 compare points on 20,000 random cycles | sign-off equiv and rtl checks; CI proves the placed netlist register by register |

SRAM-dependent timing rests on the macros' typical-only Liberty with a 10%
derate and is an estimate. The sign-off figures of run r11 are recorded in
`runs/signoff.csv`, which `make signoff` writes through the sign-off's
`--record` option.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and review table (`doc/`).
- Protocol models of the line protocol and the pipelines (`make model`,
  outside CI), which found three faults in the plan and drove the rules of
  the specification (`doc/model_checking.rst`).
- Full-size RTL with all ten macros, 40 write-buffer entries, 16 hazard
  entries, 32 ECC lines and a 64-line read buffer, frozen at `83abf41`.
- The self-checking testbench with twelve runs, written from the
  specification, all passing, with coverage and mutants over their bars.
- Constraints for modes `func` and `shift`, synthesis, scan flop swap,
  floorplan, power grid, placement with SRAM input buffers, scan stitching
  into eight chains, the clock trunk with tap twins, routing with SRAM pin
  access inside the macros, antenna repair, the ECO stage and the GDS merge.
- The whole sign-off from a clean checkout, SIGNOFF PASS (run r11).
- CI: sign-off of lock, design, bench, coverage and mutants; the flow
  through global placement with its checks; equivalence of the placed
  netlist with the RTL; the early sign-off on the placed DEF; the floorplan
  and scan target check.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain, the four-state check after reset, the clock report,
  the routed-database rule audit and the ECO stage's input checks.

Open (in `signoff/pending` as a project row):

- The block has about 1.76 times the 37,000 cells that the requirements
  estimate (Size). The locked sign-off limits plan 74,000 cells, so the
  size check passes against them while the estimate is missed.

Known weaknesses are listed in the review table (`doc/design_review.rst`),
among them a hold slack of 0.035 ns at the fast corner and an antenna check
in the flow that is more lenient than the sign-off's on nets into macro pins.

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
| `make signoff` | the whole flow to GDS from a clean build, the whole sign-off and the project's own checks (about 35 minutes at 8 threads) |
| `make scan-shift NETLIST=...` | scan shift through every chain of a netlist |
| `make xcheck NETLIST=...` | four-state check that no control output is unknown after reset |

The tools and which step each runs are listed in `tools/README.rst`. The
project needs the machine's `signoff` command, which is its sign-off; only
SIGNOFF PASS counts as signed off. It also uses the sky130 PDK in
`$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, Verilator and
KLayout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, SRAM models, scan shift and reset checks |
| `model/` | protocol models |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts and their settings |
| `tools/` | synthesis script and make targets that name the tools |
| `scripts/` | CI steps, floorplan target check, clock report, rule audit, scan chain trace, GDS merge, supply feed points, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs and bad-input scripts that the project's checks use |
