# each bench case that a patch answers must fail on the RTL without that patch and pass on release 1.2;
# the table gives the case's run, the tree it fails on (release: 1.0, tracking: 1.0 with the close
# tracking patch alone, ports: release 1.1) and the error line it must print there
CASES_DIR = build/cases
CASES_TABLE = tests/cases/patch_cases.txt

.PHONY: cases
cases: $(DESIGN_FILE)
	$(call make_tree,$(CASES_DIR)/release,)
	$(call make_tree,$(CASES_DIR)/tracking,patches/close_tracking.patch)
	$(call make_tree,$(CASES_DIR)/ports,patches/close_tracking.patch patches/port_faults.patch)
	$(MAKE) -f tools/sim.mk bench-build SIM_BUILD=$(CASES_DIR)/release/sim SIM_DESIGN=$(CASES_DIR)/release/design.json
	$(MAKE) -f tools/sim.mk bench-build SIM_BUILD=$(CASES_DIR)/tracking/sim SIM_DESIGN=$(CASES_DIR)/tracking/design.json
	$(MAKE) -f tools/sim.mk bench-build SIM_BUILD=$(CASES_DIR)/ports/sim SIM_DESIGN=$(CASES_DIR)/ports/design.json
	$(MAKE) -f tools/sim.mk bench-build SIM_BUILD=$(CASES_DIR)/patched/sim SIM_DESIGN=$(DESIGN_FILE)
	bash scripts/patch_cases.sh $(CASES_DIR) $(CASES_TABLE)
