# Pesaro-WCB build. Tool-specific recipes live in tools/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := pesaro_wcb
CONFIG  := signoff/$(TOP).toml
BUILD   := build/$(TOP)

include mk/tree.mk
include tools/flow.mk
include tools/dft.mk
include tools/handoff.mk
include mk/model.mk
include mk/cases.mk

.PHONY: help bench check mutants coverage early ci signoff record

help:
	@echo "bench      run every testbench run on the RTL"
	@echo "model      check the protocol models (outside CI)"
	@echo "synth      synthesize the block"
	@echo "ci-flow    synthesis, floorplan and global placement with checks"
	@echo "place      full placement with timing repair"
	@echo "check      sign-off of design and bench"
	@echo "ci         what CI runs"
	@echo "tree       the patched RTL and bench of release 1.2 and their design file"
	@echo "cases      each bench case of a patch fails without the patch and passes with it"
	@echo "signoff    rebuild to GDS and sign off at the release bars, with the project's own checks"
	@echo "record     renew runs/signoff.csv from the built layout (ONLY=groups for a part)"
	@echo "scan-shift scan shift through every chain of NETLIST"
	@echo "xcheck     four-state check after reset of NETLIST"
	@echo "handoff    the hand-off views of the final layout and their read-back, in BUILD/handoff"

# sign-off groups used while working
check: tree
	signoff run $(CONFIG) --only lock,design,bench

mutants: tree
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage: tree
	signoff run $(CONFIG) --only coverage

early: $(BUILD)/place/placed.def
	signoff run $(CONFIG) --early $(BUILD)/place/placed.def

ci:
	bash scripts/ci_steps.sh

# every bench run of the design file of release 1.2
bench: tree
	$(MAKE) -f tools/sim.mk bench SIM_DESIGN=$(DESIGN_FILE) SIM_BUILD=build/tb

# the whole flow from a clean build to GDS, the sign-off at the release bars and the project's own checks
signoff:
	$(MAKE) full-signoff

# the record check compares each sign-off with runs/signoff.csv; after a change that moves the
# figures, renew the file from the built layout here and commit it
record:
	signoff run $(CONFIG) -j 8 --out build/signoff/$(TOP)-record --record $(if $(ONLY),--only $(ONLY))
