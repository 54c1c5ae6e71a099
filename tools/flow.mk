DESIGN := pesaro_wcb
comma := ,
BUILD ?= build/$(DESIGN)
THREADS ?= 8
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

include flow/settings.mk

export THREADS
export VIEWS_DIR := $(BUILD)/views
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD)/floorplan/floorplan.odb
GLOBAL_DB = $(BUILD)/place/global.odb
PLACED_DB = $(BUILD)/place/placed.odb
CTS_DB = $(BUILD)/cts/cts.odb
VIEWS := $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# a stand-in netlist can be given in place of the synthesized one, as NETLIST=path
NETLIST ?= $(SYNTH_NETLIST)
export NETLIST

# in CI the layout runs start from hooks that name the checks by which each run ends
LAYOUT_HOOK_DIR ?= flow/

.PHONY: synth views floorplan global-place place cts ci-flow ci-equivalence equivalence equivalence-full check-floorplan

synth: $(SYNTH_NETLIST)
views: $(VIEWS)
floorplan: $(FLOORPLAN_DB)
global-place: $(GLOBAL_DB)
place: $(PLACED_DB)
cts: $(CTS_DB)

$(SYNTH_NETLIST): $(RTL_DIGEST) $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" \
	  gatesyn tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^cells|worst slack|total negative" $(BUILD)/synth/synth.log

$(VIEWS): flow/macro_views.py
	python3 flow/macro_views.py $(VIEWS_DIR)

$(FLOORPLAN_DB): $(NETLIST) $(VIEWS) $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl \
		flow/reserved_tracks.tcl flow/scan_swap.tcl flow/run_floorplan.tcl flow/settings.mk
	mkdir -p $(BUILD)/floorplan
	STAGE_DIR=$(BUILD)/floorplan laypnr $(LAYOUT_CHECKS) -exit $(LAYOUT_HOOK_DIR)run_floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)

$(GLOBAL_DB): $(FLOORPLAN_DB) flow/place.tcl flow/padding.tcl flow/scan_stitch.tcl flow/run_global_place.tcl flow/reports.tcl flow/checks.tcl
	mkdir -p $(BUILD)/place
	STAGE_DIR=$(BUILD)/place LOAD_DB=$(FLOORPLAN_DB) laypnr $(LAYOUT_CHECKS) -exit $(LAYOUT_HOOK_DIR)run_global_place.tcl \
	  > $(BUILD)/place/global.log 2>&1 || (tail -20 $(BUILD)/place/global.log; exit 1)
	cat $(BUILD)/place/reports/global/wns.rpt $(BUILD)/place/reports/global/tns.rpt

$(PLACED_DB): $(GLOBAL_DB) flow/repair.tcl flow/padding.tcl flow/run_place.tcl
	STAGE_DIR=$(BUILD)/place LOAD_DB=$(GLOBAL_DB) laypnr -exit flow/run_place.tcl > $(BUILD)/place/place.log 2>&1 \
	  || (tail -20 $(BUILD)/place/place.log; exit 1)
	cat $(BUILD)/place/reports/placed/wns.rpt $(BUILD)/place/reports/placed/tns.rpt

# the router keeps the clock trunk on its layers by a command of its own
ROUTE_HOOKS ?= tools/route_clock_layers.tcl
CLOCK_TREE_DB = $(BUILD)/cts/clock_tree.odb
$(CLOCK_TREE_DB): $(PLACED_DB) flow/clock_trunk.tcl flow/clock_balance.tcl flow/padding.tcl flow/run_clock_tree.tcl \
		scripts/clock_network.tcl $(ROUTE_HOOKS)
	mkdir -p $(BUILD)/cts
	ROUTE_HOOKS="$(ROUTE_HOOKS)" CORNERS=slow STAGE_DIR=$(BUILD)/cts LOAD_DB=$(PLACED_DB) laypnr -exit flow/run_clock_tree.tcl > $(BUILD)/cts/clock_tree.log 2>&1 \
	  || (tail -20 $(BUILD)/cts/clock_tree.log; exit 1)
	grep -E "^clock tree|^balance" $(BUILD)/cts/clock_tree.log

$(CTS_DB): CORNERS = slow fast
$(CTS_DB): $(CLOCK_TREE_DB) flow/cts.tcl flow/run_cts.tcl
	CORNERS="$(CORNERS)" STAGE_DIR=$(BUILD)/cts LOAD_DB=$(CLOCK_TREE_DB) laypnr -exit flow/run_cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	  || (tail -20 $(BUILD)/cts/cts.log; exit 1)
	cat $(BUILD)/cts/reports/wns.rpt

GLOBAL_ROUTE_DB = $(BUILD)/route/global_route.odb
ROUTED_DB = $(BUILD)/route/route.odb
FINAL_DIR = $(BUILD)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/,sky130_sram_1kbyte_1rw1r_32x256_8.gds sky130_sram_2kbyte_1rw1r_32x512_8.gds)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

.PHONY: global-route route final gds clock-report rule-audit

global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTED_DB)
final gds: $(FINAL_GDS)

$(GLOBAL_ROUTE_DB): CORNERS = slow fast
$(GLOBAL_ROUTE_DB): $(CTS_DB) flow/route.tcl flow/run_route.tcl flow/padding.tcl scripts/clock_network.tcl $(ROUTE_HOOKS)
	mkdir -p $(BUILD)/route
	ROUTE_HOOKS="$(ROUTE_HOOKS)" CORNERS="$(CORNERS)" STAGE_DIR=$(BUILD)/route LOAD_DB=$(CTS_DB) laypnr -exit flow/run_route.tcl > $(BUILD)/route/global_route.log 2>&1 \
	  || (tail -20 $(BUILD)/route/global_route.log; exit 1)
	grep -E "^Total|GRT-0096|GRT-0119" $(BUILD)/route/global_route.log | tail -3; cat $(BUILD)/route/reports/global/wns.rpt

$(ROUTED_DB): CORNERS = slow fast
$(ROUTED_DB): $(GLOBAL_ROUTE_DB) flow/detail_route.tcl flow/run_detail_route.tcl
	CORNERS="$(CORNERS)" DESIGN=$(DESIGN) STAGE_DIR=$(BUILD)/route LOAD_DB=$(GLOBAL_ROUTE_DB) laypnr -exit flow/run_detail_route.tcl \
	  > $(BUILD)/route/detail_route.log 2>&1 || (tail -20 $(BUILD)/route/detail_route.log; exit 1)
	cat $(BUILD)/route/reports/route/wns.rpt

# ECO on the routed database
# repairs what the route stage left, routes again every net that a router marker names, and repeats the
# antenna repair; the sign-off's SPEF files can be given as ECO_SPEF_DIR=folder
ECO_DIR = $(BUILD)/eco
ECO_DB = $(ECO_DIR)/eco.odb
ECO_SPEF_DIR ?=
ECO_MARKERS ?= $(BUILD)/route/reports/route/route_drc.rpt
.PHONY: eco
eco: $(ECO_DB)

$(ECO_DB): CORNERS = slow fast
$(ECO_DB): $(ROUTED_DB) flow/setup.tcl flow/eco.tcl flow/run_eco.tcl flow/padding.tcl scripts/clock_network.tcl $(SHIFT_SDC) $(ROUTE_HOOKS)
	mkdir -p $(ECO_DIR)
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO_SPEF_DIR="$(ECO_SPEF_DIR)" ECO_MARKERS="$(ECO_MARKERS)" CORNERS="$(CORNERS)" DESIGN=$(DESIGN) \
	  STAGE_DIR=$(ECO_DIR) LOAD_DB=$(ROUTED_DB) laypnr -exit flow/run_eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/eco.log; exit 1)
	grep "^eco:" $(ECO_DIR)/eco.log

# the sign-off reads the layout as DEF and GDS
$(FINAL_GDS): $(ECO_DB) scripts/gds_merge.py scripts/power_sources.py
	mkdir -p $(FINAL_DIR)
	cp $(ECO_DIR)/$(DESIGN).def $(FINAL_DEF)
	cp $(ECO_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).v
	cp $(ECO_DIR)/$(DESIGN).sdc $(FINAL_DIR)/$(DESIGN).sdc
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt --top $(DESIGN) \
	  --lef $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --output $@ > $(FINAL_DIR)/gds_merge.log 2>&1 || (tail -20 $(FINAL_DIR)/gds_merge.log; exit 1)
	tail -2 $(FINAL_DIR)/gds_merge.log
	python3 scripts/power_sources.py --def $(FINAL_DEF) --pitch $(CHIP_STRAP_PITCH) --output signoff/pesaro_wcb.power.toml

# project checks on the routed database
# the limits are the specification's: 3.5 ns of insertion and 0.6 ns of skew in every mode
# the report runs in OpenROAD on the DEF: the router's own extraction gave the clock tree half the
# delay that the sign-off's extraction gives; CLOCK_SPEF_DIR takes the sign-off run's SPEF files
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_PARASITICS ?= extracted
CLOCK_SPEF_DIR ?=
CLOCK_CUT_OHMS ?= mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
CLOCK_MAX_INSERTION ?= 3.5
CLOCK_MAX_SKEW ?= 0.6
CLOCK_DIR ?= $(BUILD)/clock_report
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast
clock-report:
	mkdir -p $(CLOCK_DIR)
	status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  spef=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$( [ $$corner = slow ] && echo ss_100C_1v60 || echo ff_n40C_1v95 ).spef); \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_DIR=$(CLOCK_DIR) CLOCK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=constraints/$(DESIGN)_$$mode.sdc \
	  CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_CUT_OHMS="$(CLOCK_CUT_OHMS)" CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) \
	  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) openroad -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$$mode-$$corner.log 2>&1; code=$$?; \
	  grep -E "^clock report|^  |^CLOCK REPORT" $(CLOCK_DIR)/$$mode-$$corner.log; \
	  grep -q "^CLOCK REPORT PASS" $(CLOCK_DIR)/$$mode-$$corner.log || { [ $$code -ne 0 ] || code=1; tail -5 $(CLOCK_DIR)/$$mode-$$corner.log; }; \
	  [ $$code -eq 0 ] || status=1; done; done; exit $$status

AUDIT_DB ?= $(ECO_DB)
# pin access is a shape within one row height of a pin of its net: from a pin on met1 the router reaches
# met3 through a met2 stub of up to about 2.4 um where the nearest met3 tracks are taken
AUDIT_PIN_ACCESS ?= 2.72
AUDIT_EXAMPLES ?= 5
rule-audit:
	mkdir -p $(BUILD)/rule_audit
	AUDIT_DB=$(AUDIT_DB) AUDIT_CLOCKS="clk clk_cfg" AUDIT_PIN_ACCESS=$(AUDIT_PIN_ACCESS) AUDIT_EXAMPLES=$(AUDIT_EXAMPLES) \
	  laypnr -exit scripts/rule_audit.tcl > $(BUILD)/rule_audit/rule_audit.log 2>&1; code=$$?; \
	  grep -E "^rule audit|^  |^RULE AUDIT" $(BUILD)/rule_audit/rule_audit.log; \
	  grep -q "^RULE AUDIT PASS" $(BUILD)/rule_audit/rule_audit.log && [ $$code -eq 0 ]

# CI: the flow through global placement, which stops at a constraint that matches nothing; these messages
# are expected and let pass (the grid is judged by check_power_grid after the macro rings are joined)
LAYOUT_ALLOW ?= STA-9790
ci-flow:
	rm -f $(FLOORPLAN_DB) $(GLOBAL_DB)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) global-place LAYOUT_HOOK_DIR=tools/ci_ LAYOUT_CHECKS="--no-guess --allow $(subst $(eval) ,$(comma),$(strip $(LAYOUT_ALLOW)))"

check-floorplan:
	python3 scripts/check_floorplan.py --def $(BUILD)/place/global.def --start $(BUILD)/floorplan/floorplan.def \
	  --lef $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# equivalence
# each layout netlist is proved against the word-level reading of the RTL that synthesis writes, register by
# register, since synthesis and layout keep every register's name; the full proof against the RTL without
# that pairing runs outside CI. The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below. Scan outputs are left out of every side
# and scan_en is held at 0.
EQ_DIR = $(BUILD)/eqcheck
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS = $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQ_LIBS = [$(subst $(eval) ,$(comma) ,$(addprefix 'in/,$(addsuffix ',$(notdir $(CELL_LIB) $(MACRO_LIBS)))))]
EQ_NETLIST ?= $(BUILD)/place/placed.v

equivalence: $(SYNTH_NETLIST) $(VIEWS)
	rm -rf $(EQ_DIR)/paired && mkdir -p $(EQ_DIR)/paired/in
	python3 flow/netlist_without_port.py $(BUILD)/synth/words.v $(EQ_DIR)/paired/in/words.v scan_out
	python3 flow/netlist_without_port.py $(EQ_NETLIST) $(EQ_DIR)/paired/in/netlist.v scan_out
	cp $(CELL_LIB) $(MACRO_LIBS) $(EQ_DIR)/paired/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/words.v']" \
	  "  - ['in/netlist.v']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: $(EQ_LIBS)" \
	  "coarse_cells: words" \
	  "registers: paired" \
	  "clock: ['clk', 'clk_cfg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/paired/job.yaml
	cd $$(realpath $(EQ_DIR)/paired) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

ci-equivalence:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=$(BUILD)/place/global.v

# the synthesized netlist against the RTL with free registers, guided by the stages of synthesis; x in the
# RTL may take any value, and the registers are compared after both resets, held for the shortest reset
# that the specification allows
equivalence-full: $(SYNTH_NETLIST) $(VIEWS)
	rm -rf $(EQ_DIR)/full && mkdir -p $(EQ_DIR)/full/in
	gatesyn ref --top $(DESIGN) --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/full/in/findings.txt -o $(EQ_DIR)/full/in/reference.v $(RTL_FILES) \
	  > $(EQ_DIR)/full/reference.log 2>&1 || (tail -20 $(EQ_DIR)/full/reference.log; exit 1)
	python3 flow/netlist_without_port.py $(SYNTH_NETLIST) $(EQ_DIR)/full/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/full/in/stages
	cp $(CELL_LIB) $(MACRO_LIBS) $(EQ_DIR)/full/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: $(EQ_LIBS)" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'clk_cfg']" \
	  "reset: {rst_n: 0, rst_cfg_n: 0}" \
	  "reset_cycles: 16" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 7200" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/full/job.yaml
	cd $$(realpath $(EQ_DIR)/full) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# whole sign-off
# every stage is built again from synthesis to GDS, then the sign-off command and the project's own
# checks run in turn; each one runs whatever the others gave, and the recipe fails if any failed; the
# sign-off writes its figures to runs/signoff.csv
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/$(DESIGN)-full
SIGNOFF_CORES ?= 8
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN).v
.PHONY: full-signoff
full-signoff:
	rm -rf $(BUILD)/tree $(BUILD)/design.json $(BUILD)/rtl.sha256 $(BUILD)/synth $(VIEWS_DIR) $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(ECO_DIR) $(FINAL_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) -v --release --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-shift NETLIST=$(FINAL_NETLIST) DFT_DIR=$(BUILD)/dft || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xcheck NETLIST=$(FINAL_NETLIST) DFT_DIR=$(BUILD)/dft || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) rule-audit || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan || status=1; \
	exit $$status

# a layout script of the project's own tests, on the database that its environment names
.PHONY: layout-script
layout-script:
	laypnr -exit $(SCRIPT)
