# Pesaro-WCB build. Tool-specific recipes live in tools/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP     := pesaro_wcb
CONFIG  := signoff/$(TOP).toml
BUILD   := build/$(TOP)

include tools/flow.mk
include tools/sim.mk
include tools/dft.mk
include tools/handoff.mk
include mk/model.mk
include tools/eco.mk

.PHONY: help check mutants coverage early ci signoff signoff-1.0 record

help:
	@echo "bench      run every testbench run on the RTL"
	@echo "model      check the protocol models (outside CI)"
	@echo "synth      synthesize the block"
	@echo "ci-flow    synthesis, floorplan and global placement with checks"
	@echo "place      full placement with timing repair"
	@echo "check      sign-off of design and bench"
	@echo "ci         what CI runs"
	@echo "signoff    rebuild 1.0 to GDS, apply the ECO of 1.1, sign it off at the release bars with the project's own checks"
	@echo "signoff-1.0 rebuild 1.0 to GDS and sign it off as released, with the project's own checks"
	@echo "eco1       the ECO of release 1.1 on the routed layout of 1.0, to GDS, in build/pesaro_wcb_eco1/"
	@echo "handoff-eco1 the hand-off views of release 1.1"
	@echo "record     renew runs/signoff.csv from the built layout (ONLY=groups for a part)"
	@echo "scan-shift scan shift through every chain of NETLIST"
	@echo "xcheck     four-state check after reset of NETLIST"
	@echo "handoff    the hand-off views of the final layout and their read-back, in BUILD/handoff"

# sign-off groups used while working
check:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(CONFIG) --only coverage

early: $(BUILD)/place/placed.def
	signoff run $(CONFIG) --early $(BUILD)/place/placed.def

ci:
	bash scripts/ci_steps.sh

# release 1.1: release 1.0 from a clean build to GDS, the functional ECO on its routed layout, the ECO's
# sign-off at the release bars and the project's own checks on its layout
signoff:
	$(MAKE) full-signoff-eco1

# release 1.0 as released: the whole flow from a clean build to GDS, its sign-off and the project's own checks
signoff-1.0:
	$(MAKE) full-signoff

# the record check compares each sign-off with runs/signoff.csv; after a change that moves the
# figures, renew the file from the built layout here and commit it
record:
	signoff run $(CONFIG) -j 8 --out build/signoff/$(TOP)-record --record $(if $(ONLY),--only $(ONLY))
