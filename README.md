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

![Placed layout](doc/images/pesaro_wcb_placed.png)

The picture shows the placed block (3,222.76 x 2,023.68 um die): the write
buffer's data and byte-enable macros in the north row, mirrored; the read
buffer and the ECC store in the south row; logic in the channel; the
northeast keep-out. It is drawn by `scripts/layout_image.tcl` from the
placed DEF of CI's flow, without the supply wires and reserved-track
blockages.

**Status: not signed off.** The RTL, the testbench and the flow through
placement are in place and pass CI. Clock tree, routing, GDS and the whole
sign-off run are not done yet. `signoff/pending` lists the open sign-off
items.

## Targets and results

Figures come from commit `139de80` (bench) and run r05 of `runs/` (layout),
unless the row says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Write throughput, full lines | at least 888 data beats per 1,000 cycles | 888 | bench run test=workload |
| Full-hit read latency | at most 6 cycles from AR | 6 | bench run test=read_hit |
| Bench runs | all pass | 12 of 12 pass | `signoff --only bench` |
| Coverage, lines and branches | 90% each | passes | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | not judged: the mutant tool's reading of the RTL fails one run | `signoff --only mutants`, open |
| Cells | about 37,000 (estimate) | 64,804 at `WB_LINES` = 40 | synthesis |
| Starting utilization | 44% | 43.4% of a 3,202.52 x 2,001.92 um core | floorplan target check, run r05 |
| Setup, slow corner, func, placed | WNS no worse than -0.67 ns at placement | WNS 0, worst slack +0.92 ns (ideal clocks) | run r05 |
| Hold, fast corner | 0 | +0.05 ns on a trial clock tree | run r05 |
| Clock skew, insertion | 0.6 ns, 3.5 ns | 0.43 ns, 4.1 to 4.6 ns on a trial tree (missed) | run r05 |
| Routing overflow, DRC | 0 | 2,242 overflowing edges on a trial global route | run r05 |
| Static IR drop | 3% per rail at 8 mW per macro | not run | |
| Routed-database rule audit | every rule clean | not run (no routed database) | |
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
  specification, all passing.
- Constraints for modes `func` and `shift`, synthesis, scan flop swap,
  floorplan, power grid, placement and scan stitching into eight chains.
- CI: sign-off of lock, design, bench and mutants; the flow through global
  placement with its checks; equivalence of the placed netlist with the RTL;
  the early sign-off on the placed DEF; the floorplan and scan target check.
- The scan shift check through every chain and the four-state check after
  reset (`make scan-shift`, `make xcheck`), each seen to fail on a broken
  netlist.

Open:

- The block has about 1.75 times the 37,000 cells that the requirements
  estimate (Size). The locked sign-off limits plan 74,000 cells.
- Mutant analysis: the run test=partial_rmw fails on the RTL as the mutant
  tool reads it, so no mutant is judged yet (`signoff/pending`).
- Clock trees within 3.5 ns of insertion, routing, antenna repair, GDS, IR
  drop, the routed-database rule audit and the whole sign-off run.
- RTL freeze is not declared.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL with the simulator |
| `make model` | the protocol models (needs the rumur package, which the target installs) |
| `make synth` | synthesis into `build/pesaro_wcb/synth/` |
| `make place` | floorplan, global and detailed placement into `build/pesaro_wcb/place/` |
| `make ci-flow` | the CI flow through global placement, which stops at any unexpected message |
| `make check` | sign-off of lock, design and bench |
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
| `flow/` | floorplan, power grid, placement and clock scripts and their settings |
| `tools/` | synthesis script and make targets that name the tools |
| `scripts/` | CI steps, floorplan target check, scan chain trace, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs and bad-input scripts that the project's checks use |
