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

The picture shows the routed block of run r08 (3,222.76 x 2,023.68 um die):
the write buffer's data and byte-enable macros in the north row, mirrored;
the read buffer and the ECC store in the south row; the logic and its wiring
in the channel; the empty northeast keep-out. It is drawn by
`scripts/layout_image.tcl` from the routed DEF, without the supply wires and
reserved-track blockages.

**Status: not signed off.** The RTL, the testbench and the flow through
routing and GDS are in place, and CI passes. The first whole sign-off run
(run r07) ended SIGNOFF FAIL, with 18 checks passing and 12 failing. Run r08 fixed the
clock tree, timing, antennas on signal nets and the taps, and its partial
sign-off runs leave the items in `signoff/pending` open. No whole sign-off
has run on the current flow, and the RTL is not frozen.

## Targets and results

Function figures come from commit `78756d2` (RTL of commit `83abf41`).
Layout figures come from the runs of `runs/` named in the last column. Their
netlist was synthesized from the RTL before commit `83abf41`, which is why
the gate-level bench runs and the RTL check fail on them.

| Target | Required | Measured | Source |
|---|---|---|---|
| Write throughput, full lines | at least 888 data beats per 1,000 cycles | 888 | bench run test=workload |
| Full-hit read latency | at most 6 cycles from AR | 6 | bench run test=read_hit |
| Bench runs | all pass | 12 of 12 pass, 2.5 s | sign-off bench check |
| Coverage | 90% of lines and of branches | 99.8% and 99.4% | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 20 of 20 | sign-off mutants check |
| Cells | about 37,000 (estimate) | 64,794 at `WB_LINES` = 40 (13,778 registers) | sign-off size check, r07 |
| Starting utilization | 44% | 43.4% of a 3,202.52 x 2,001.92 um core | floorplan target check |
| Setup, slow corner | 0 or better | +0.60 ns (func, ss_100C_1v60) | r08, sign-off timing |
| Hold, every mode and corner | 0 or better | +0.05 ns | r08, sign-off timing |
| Clock insertion, skew | at most 3.5 ns, at most 0.6 ns | 3.35 ns, 0.47 ns | r08, clock report |
| Clock pin slew, typical corner | at most 150 ps | 159 ps on 19 registers | r08, open |
| Global routing overflow | 0 | 0 edges | r08 |
| Router markers, DRC | 0 | 178 to 226 markers, 10 of m4.2 | r08, open |
| Antennas | 0 | 3 nets on SRAM inputs | r08, open |
| Static IR drop | 3% per rail at 8 mW per macro | 0.12% | r07, sign-off ir check |
| LVS | clean | clean | r07, sign-off lvs check |
| Routed-database rule audit | every rule clean | 61 to 67 shapes on reserved met4 tracks | r08, open |
| Scan shift and four-state check after reset | pass | pass on the routed netlist | r08 |
| Equivalence, placed netlist to RTL | proven | proven register by register | CI |

SRAM-dependent timing rests on the macros' typical-only Liberty with a 10%
derate and is an estimate.

## What is closed and what is open

Closed:

- Specification, interface, integration notes and review table (`doc/`).
- Protocol models of the line protocol and the pipelines (`make model`,
  outside CI), which found three faults in the plan and drove the rules of
  the specification (`doc/model_checking.rst`).
- Full-size RTL with all ten macros, 40 write-buffer entries, 16 hazard
  entries, 32 ECC lines and a 64-line read buffer.
- The self-checking testbench with twelve runs, written from the
  specification, all passing, with coverage and mutants over their bars.
- Constraints for modes `func` and `shift`, synthesis, scan flop swap,
  floorplan, power grid, placement, scan stitching into eight chains, the
  clock trunk, routing, antenna repair and the GDS merge.
- CI: sign-off of lock, design, bench, coverage and mutants; the flow
  through global placement with its checks; equivalence of the placed
  netlist with the RTL; the early sign-off on the placed DEF; the floorplan
  and scan target check.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain, the four-state check after reset, the clock report
  and the routed-database rule audit.

Open (each with its figure in `signoff/pending`):

- The block has about 1.75 times the 37,000 cells that the requirements
  estimate (Size). The locked sign-off limits plan 74,000 cells.
- Router markers, m4.2 spacing and reserved-track shapes at SRAM pins that
  lie next to a reserved met4 track, and three antenna nets on SRAM inputs.
- Clock pin slew and leaf buffer slew under one tap of the trunk.
- Gatesim and the RTL check wait for a layout rebuilt from the current RTL.
- No whole sign-off has run on the current flow. There is no ECO stage yet,
  and the RTL is not frozen.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL with the simulator |
| `make model` | the protocol models (needs the rumur package, which the target installs) |
| `make synth` | synthesis into `build/pesaro_wcb/synth/` |
| `make place` | floorplan, global and detailed placement into `build/pesaro_wcb/place/` |
| `make gds` | clock tree, routing and the GDS into `build/pesaro_wcb/final/` |
| `make ci-flow` | the CI flow through global placement, which stops at any unexpected message |
| `make check` | sign-off of lock, design and bench |
| `make signoff` | the whole flow to GDS from a clean build, the whole sign-off and the project's own checks (about an hour) |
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
