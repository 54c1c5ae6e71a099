# hand-off views of the signed-off layout
# every view is built from the ECO database and the final DEF and GDS, so no flow stage runs again while
# those are up to date
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_CLOCK_PORTS ?= clk clk_cfg
HANDOFF_PORT_GROUPS ?= axi_ sch_ cfg_
HANDOFF_LOAD ?= 0.02
HANDOFF_RUN ?=

HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLIST = $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_PG_NETLIST = $(HANDOFF_DIR)/$(DESIGN)_pg.v
HANDOFF_LIBERTY = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN)_%.spef)
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc)
HANDOFF_REPORTS = $(HANDOFF_DIR)/rule_audit.log $(HANDOFF_DIR)/clock_report.log $(HANDOFF_DIR)/pins.rst
HANDOFF_READBACK = $(HANDOFF_DIR)/readback.log

.PHONY: handoff handoff-check
handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) \
		$(HANDOFF_SDC) $(HANDOFF_REPORTS) $(HANDOFF_READBACK)
	ls -l $(HANDOFF_DIR)
handoff-check: $(HANDOFF_READBACK)

# layout and netlist as the sign-off judged them
$(HANDOFF_GDS): $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $@

$(HANDOFF_NETLIST): $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(DESIGN).v $@

$(HANDOFF_PG_NETLIST): $(ECO_DB) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DB=$(ECO_DB) HANDOFF_NETLIST=$@ laypnr -exit flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/netlist.log; exit 1)

# abstract
$(HANDOFF_LEF): $(FINAL_GDS) scripts/handoff_lef.py flow/settings.mk
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_lef.py --def $(FINAL_DEF) --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --output $@ \
	  --track-offset $(RESERVED_TRACK_OFFSET) --track-pitch $(RESERVED_TRACK_PITCH) --keepout $(KEEPOUT_SIZE) \
	  --clocks $(HANDOFF_CLOCK_PORTS) --cell-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)

# parasitics
# extracted in OpenROAD from the final DEF with the kit's rules and the sign-off's via resistances, as the
# sign-off's own SPEF is; the router's extraction gave the clock tree half that delay (r07)
HANDOFF_RULES_ss_100C_1v60 = max
HANDOFF_RULES_ff_n40C_1v95 = min
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_GDS) flow/handoff_extract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$@ HANDOFF_CUT_OHMS="$(CLOCK_CUT_OHMS)" \
	  HANDOFF_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RULES_$*).calibre \
	  openroad -no_splash -threads 1 -exit flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/extract_$*.log; rm -f $@; exit 1)

# constraints
# written by the router from each mode's constraints on the routed database, so that the port budgets
# name their reference register and no helper file is sourced
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO_DB) constraints/$(DESIGN)_%.sdc flow/handoff_constraints.tcl flow/setup.tcl \
		scripts/handoff_sdc.py
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	SDC_FILE=constraints/$(DESIGN)_$*.sdc CORNERS="slow fast" LOAD_DB=$(ECO_DB) HANDOFF_SDC=$(HANDOFF_WORK)/$*_written.sdc \
	  laypnr -exit flow/handoff_constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1)
	python3 scripts/handoff_sdc.py --input $(HANDOFF_WORK)/$*_written.sdc --output $@

$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --input $< --output $@ --model --dropped $(HANDOFF_WORK)/clock_drivers.sdc

# timing models
# one session per corner, with that corner's cells and the SRAMs' typical views only
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(ECO_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_WORK)/model_func.sdc flow/handoff_timing.tcl
	HANDOFF_CORNER=$* HANDOFF_DB=$(ECO_DB) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_func.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef HANDOFF_LIBRARY=$(DESIGN)_$* HANDOFF_LIBERTY=$@ \
	  HANDOFF_PORT_GROUPS="$(HANDOFF_PORT_GROUPS)" HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$*.txt \
	  HANDOFF_CLOCK_DRIVERS=$(HANDOFF_WORK)/clock_drivers.sdc \
	  laypnr -exit flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/timing_$*.log; rm -f $@; exit 1)

# reports on the same database
$(BUILD)/rule_audit/rule_audit.log: $(ECO_DB) scripts/rule_audit.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) rule-audit AUDIT_DB=$(ECO_DB)

$(HANDOFF_DIR)/rule_audit.log: $(BUILD)/rule_audit/rule_audit.log
	mkdir -p $(HANDOFF_DIR)
	grep -q "^RULE AUDIT PASS" $< || (echo "the rule audit of $(ECO_DB) did not pass: $<"; exit 1)
	cp $< $@

# the clock report reads the hand-off SPEF under the names that it expects of the sign-off's
$(HANDOFF_DIR)/clock_report.log: $(FINAL_GDS) $(HANDOFF_SPEF) scripts/clock_report.tcl
	mkdir -p $(HANDOFF_WORK)/spef $(HANDOFF_WORK)/clock_report
	for corner in $(HANDOFF_CORNERS); do ln -sf $(abspath $(HANDOFF_DIR))/$(DESIGN)_$$corner.spef $(HANDOFF_WORK)/spef/$$corner.spef; done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_SPEF_DIR=$(HANDOFF_WORK)/spef CLOCK_DIR=$(HANDOFF_WORK)/clock_report
	for log in $(HANDOFF_WORK)/clock_report/*.log; do sed -n '/^clock report/,$$p' $$log; echo; done > $@

$(HANDOFF_DIR)/pins.rst: $(FINAL_GDS) scripts/pin_table.py
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_table.py --def $(FINAL_DEF) --output $@ $(if $(HANDOFF_RUN),--run "$(HANDOFF_RUN)")

# read-back
# the abstract and each model go into OpenROAD's timer around a one-instance wrapper, the GDS into KLayout;
# the table sets each model's arcs beside the block's own timing at the sampled ports
$(HANDOFF_READBACK): $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_GDS) flow/handoff_readback.tcl scripts/handoff_wrapper.py \
		scripts/handoff_gds.py scripts/handoff_readback.py
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/handoff_wrapper.py --lef $(HANDOFF_LEF) --output $(HANDOFF_WORK)/$(DESIGN)_wrapper.v
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    HANDOFF_WRAPPER=$(HANDOFF_WORK)/$(DESIGN)_wrapper.v HANDOFF_TOP=$(DESIGN) \
	    HANDOFF_CLOCK_PORTS="$(HANDOFF_CLOCK_PORTS)" HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$$corner.txt \
	    openroad -no_splash -threads 1 -exit flow/handoff_readback.tcl > $(HANDOFF_WORK)/readback_$$corner.log 2>&1 || status=1; \
	done; \
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_GDS) --keepout $(KEEPOUT_SIZE) > $(HANDOFF_WORK)/readback_gds.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/handoff_readback.py --ports $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/ports_%.txt) \
	  --readback $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/readback_%.log) --output $(HANDOFF_DIR)/readback.rst \
	  > $(HANDOFF_WORK)/readback_table.log 2>&1 || status=1; \
	{ grep -h -E "^readback|Error|ERROR" $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/readback_%.log); \
	  cat $(HANDOFF_WORK)/readback_gds.log $(HANDOFF_WORK)/readback_table.log; } > $(HANDOFF_WORK)/readback.log; \
	[ $$status -eq 0 ] || { tail -20 $(HANDOFF_WORK)/readback.log; exit 1; }; \
	cp $(HANDOFF_WORK)/readback.log $@
