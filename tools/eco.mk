# functional ECO of release 1.0: the patch in eco/ is applied to a copy of the tree, the patched RTL is
# synthesized, and its changed cones are brought into the routed database of 1.0
include flow/eco1_settings.mk

# options of the repair in the ECO's repair rounds (flow/eco1_round.tcl): no pin swaps, copied gates or
# removed buffers; no cell moved that the repair does not change, no placing again and no last gasp, which
# would change the clock tree (in run r15 a repair moved a held register by one site); and more area for
# slack than the default price allows, since the repair of run r15 stopped with two thirds of the core free
export ECO1_SETUP_OPTIONS = -skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_buffer_removal
export ECO1_HOLD_OPTIONS = -skip_pin_swap -skip_cell_moves -skip_placing_again -skip_last_gasp
export ECO1_OPT_CONFIG = -area_per_period 20
# the patch stage's setup repair also sizes no cell down, which the frozen figures would count as resized
# start cells; its hold repair and the shift stage's take the hold options above
export ECO1_PATCH_SETUP_OPTIONS = $(ECO1_SETUP_OPTIONS) -skip_size_down

ECO1 = build/$(DESIGN)_eco1
ECO1_TREE = $(ECO1)/tree
ECO1_PATCH = patches/close_tracking.patch
ECO1_SOURCES := $(shell git ls-files 2>/dev/null | grep -E '^(rtl|tb|design.json)' || find rtl tb design.json -type f)
ECO1_SYNTH = $(ECO1)/synth/$(DESIGN).v
ECO1_CONES = $(ECO1)/cones/patch.tcl
ECO1_PATCHED_DB = $(ECO1)/patch/patched.odb
ECO1_SHIFT_DB = $(ECO1)/shift/shift.odb
ECO1_FIRST_DB = $(ECO1)/eco/eco.odb
ECO1_SECOND_DB = $(ECO1)/eco2/eco.odb
ECO1_THIRD_DB = $(ECO1)/eco3/eco.odb
ECO1_FOURTH_DB = $(ECO1)/eco4/eco.odb
ECO1_FIFTH_DB = $(ECO1)/eco5/eco.odb
ECO1_CLOCK_LENGTHS = $(ECO1)/release_clock_lengths.txt
ECO1_CLOCK_WIRES = $(ECO1)/release_clock_wires.txt
ECO1_LAST = $(ECO1)/eco6
ECO1_DB = $(ECO1_LAST)/eco.odb
ECO1_FINAL = $(ECO1)/final
ECO1_DEF = $(ECO1_FINAL)/$(DESIGN).def
ECO1_GDS = $(ECO1_FINAL)/$(DESIGN).gds
ECO1_DESIGN = $(ECO1)/design.json
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco1-tree eco1-synth eco1-cones eco1 eco1-gds

eco1-tree: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH)
eco1-cones: $(ECO1_CONES)
eco1 eco1-gds: $(ECO1_GDS)

# patched tree, and a design file that names its RTL and bench
$(ECO1_DESIGN): $(ECO1_PATCH) $(ECO1_SOURCES) scripts/tree_design.py
	rm -rf $(ECO1_TREE) && mkdir -p $(ECO1_TREE)
	tar cf - $(ECO1_SOURCES) | tar xf - -C $(ECO1_TREE)
	patch -d $(ECO1_TREE) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 scripts/tree_design.py --tree $(ECO1_TREE) --output $@

# the digest of the patched RTL is renewed only when it changes, so that a change of the bench alone in the
# patch does not synthesize and lay out the ECO again
ECO1_RTL_DIGEST = $(ECO1)/rtl.sha256
$(ECO1_RTL_DIGEST): $(ECO1_DESIGN)
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO1_DESIGN)'))['files']))" | xargs sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(ECO1_SYNTH): $(ECO1_RTL_DIGEST) $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	mkdir -p $(ECO1)/synth
	SYNTH_DIR=$(ECO1)/synth RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")" \
	  gatesyn tools/synth.tcl > $(ECO1)/synth/synth.log 2>&1 || (tail -20 $(ECO1)/synth/synth.log; exit 1)
	grep -E "^cells|worst slack" $(ECO1)/synth/synth.log

# every net that the cones take from the layout is proved equal by eqcheck; a net that differs is refused
# and its cone copied, round by round, until all that are taken are proved
$(ECO1_CONES): $(ECO1_SYNTH) $(SYNTH_NETLIST) $(ECO_DB) scripts/eco_cones.py tools/eco_proof.py eco/eco1_take.txt
	rm -rf $(ECO1)/cones && mkdir -p $(ECO1)/cones
	python3 tools/eco_proof.py --folder $(ECO1)/cones/proof --threads $(THREADS) -- \
	  --liberty $(CELL_LIBERTY) --released $(SYNTH_NETLIST) --patched $(ECO1_SYNTH) --take eco/eco1_take.txt \
	  --layout $(ECO_DIR)/$(DESIGN).v --output $@.new --summary $(ECO1)/cones/summary.txt
	mv $@.new $@

$(ECO1_PATCHED_DB): CORNERS = slow fast
$(ECO1_PATCHED_DB): $(ECO1_CONES) $(ECO_DB) $(ECO1_CLOCK_WIRES) flow/setup.tcl flow/eco_patch.tcl flow/eco_markers.tcl flow/run_eco_patch.tcl flow/eco1_clock_hold.tcl flow/eco1_settings.mk \
		flow/padding.tcl scripts/clock_network.tcl $(ROUTE_HOOKS) tools/eco.mk
	mkdir -p $(ECO1)/patch
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_PATCH=$(ECO1_CONES) CORNERS="$(CORNERS)" DESIGN=$(DESIGN) \
	  STAGE_DIR=$(ECO1)/patch LOAD_DB=$(ECO_RELEASE_DB) laypnr -exit flow/run_eco_patch.tcl > $(ECO1)/patch/patch.log 2>&1 \
	  || (tail -20 $(ECO1)/patch/patch.log; exit 1)
	grep "^eco patch:" $(ECO1)/patch/patch.log

$(ECO1_SHIFT_DB): CORNERS = slow fast
$(ECO1_SHIFT_DB): $(ECO1_PATCHED_DB) $(ECO1_CLOCK_WIRES) flow/eco_shift.tcl flow/run_eco_shift.tcl flow/eco1_clock_hold.tcl tools/eco.mk
	mkdir -p $(ECO1)/shift
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) CORNERS="$(CORNERS)" DESIGN=$(DESIGN) \
	  STAGE_DIR=$(ECO1)/shift LOAD_DB=$(ECO1_PATCHED_DB) laypnr -exit flow/run_eco_shift.tcl > $(ECO1)/shift/shift.log 2>&1 \
	  || (tail -20 $(ECO1)/shift/shift.log; exit 1)
	grep "^eco shift:" $(ECO1)/shift/shift.log

# the release's ECO stage then repairs what is left in func, routes the router's markers, repeats the
# antenna repair and fills, with every register held in its repair (flow/run_eco1_round.tcl)
$(ECO1_FIRST_DB): CORNERS = slow fast
$(ECO1_FIRST_DB): $(ECO1_SHIFT_DB) $(ECO1_CLOCK_WIRES) flow/eco1_round.tcl flow/run_eco1_round.tcl flow/eco1_clock_hold.tcl tools/eco.mk flow/eco1_settings.mk
	mkdir -p $(ECO1)/eco
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_SPEF_DIR= ECO_MARKERS=$(ECO1)/shift/reports/eco_shift/route_drc.rpt CORNERS="$(CORNERS)" \
	  DESIGN=$(DESIGN) STAGE_DIR=$(ECO1)/eco LOAD_DB=$(ECO1_SHIFT_DB) laypnr -exit flow/run_eco1_round.tcl > $(ECO1)/eco/eco.log 2>&1 \
	  || (tail -20 $(ECO1)/eco/eco.log; exit 1)
	grep "^eco:" $(ECO1)/eco/eco.log

# a second round of the same stage: the first left setup at -0.231 ns with 48 failing ends in the router's
# extraction, the second -0.035 ns with 8, which the router reads about 0.13 ns below the sign-off at ss
$(ECO1_SECOND_DB): CORNERS = slow fast
$(ECO1_SECOND_DB): $(ECO1_FIRST_DB) $(ECO1_CLOCK_WIRES) flow/eco1_round.tcl flow/run_eco1_round.tcl flow/eco1_clock_hold.tcl tools/eco.mk flow/eco1_settings.mk
	mkdir -p $(ECO1)/eco2
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_SPEF_DIR= ECO_MARKERS=$(ECO1)/eco/reports/eco/route_drc.rpt CORNERS="$(CORNERS)" \
	  DESIGN=$(DESIGN) STAGE_DIR=$(ECO1)/eco2 LOAD_DB=$(ECO1_FIRST_DB) laypnr -exit flow/run_eco1_round.tcl > $(ECO1)/eco2/eco.log 2>&1 \
	  || (tail -20 $(ECO1)/eco2/eco.log; exit 1)
	grep "^eco:" $(ECO1)/eco2/eco.log

# a third round that also gives an outlying new register a clock leaf of its own and aims the slew repair
# under the limit (ECO1_THIRD_LEAF_REACH, ECO1_THIRD_SLEW_MARGIN): on the layout of run r17 the second round
# left a new register 190 um from its leaf (clock pins at 154 ps, typical corner) and a buffer whose input
# reached 0.93 ns at the slow corner
$(ECO1_THIRD_DB): CORNERS = slow fast
$(ECO1_THIRD_DB): $(ECO1_SECOND_DB) $(ECO1_CLOCK_WIRES) flow/eco1_round.tcl flow/run_eco1_round.tcl flow/eco1_clock_hold.tcl tools/eco.mk flow/eco1_settings.mk
	mkdir -p $(ECO1)/eco3
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_SPEF_DIR= ECO_MARKERS=$(ECO1)/eco2/reports/eco/route_drc.rpt CORNERS="$(CORNERS)" \
	  ECO1_LEAF_REACH=$(ECO1_THIRD_LEAF_REACH) ECO1_SLEW_MARGIN=$(ECO1_THIRD_SLEW_MARGIN) \
	  DESIGN=$(DESIGN) STAGE_DIR=$(ECO1)/eco3 LOAD_DB=$(ECO1_SECOND_DB) laypnr -exit flow/run_eco1_round.tcl > $(ECO1)/eco3/eco.log 2>&1 \
	  || (tail -20 $(ECO1)/eco3/eco.log; exit 1)
	grep "^eco:" $(ECO1)/eco3/eco.log

# a fourth round that repairs nothing and routes again, each within a length that the router is asked to keep
# (tools/eco1_net_length.tcl), the nets over the slew limit that go round (ECO1_FOURTH_DETOUR_RATIO and
# ECO1_FOURTH_DETOUR_ALLOWANCE): on the layout of run r18 the third round left two such nets of its own and a
# clock net of the release that its detailed route had lengthened
$(ECO1_FOURTH_DB): CORNERS = slow fast
$(ECO1_FOURTH_DB): $(ECO1_THIRD_DB) $(ECO1_CLOCK_WIRES) flow/eco1_round.tcl flow/run_eco1_round.tcl flow/eco1_clock_hold.tcl tools/eco.mk tools/eco1_net_length.tcl flow/eco1_settings.mk
	mkdir -p $(ECO1)/eco4
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_SPEF_DIR= ECO_MARKERS=$(ECO1)/eco3/reports/eco/route_drc.rpt CORNERS="$(CORNERS)" \
	  ECO1_REPAIRS=0 ECO1_DETOUR_RATIO=$(ECO1_FOURTH_DETOUR_RATIO) ECO1_DETOUR_ALLOWANCE=$(ECO1_FOURTH_DETOUR_ALLOWANCE) \
	  ECO1_NET_LENGTH_HOOK=tools/eco1_net_length.tcl \
	  DESIGN=$(DESIGN) STAGE_DIR=$(ECO1)/eco4 LOAD_DB=$(ECO1_THIRD_DB) laypnr -exit flow/run_eco1_round.tcl > $(ECO1)/eco4/eco.log 2>&1 \
	  || (tail -20 $(ECO1)/eco4/eco.log; exit 1)
	grep "^eco:" $(ECO1)/eco4/eco.log

# the wires of each clock net of release 1.0 and the places of its cells, which every detailed route of the ECO
# puts back where the net still has the release's pins (flow/eco1_clock_hold.tcl)
$(ECO1_CLOCK_WIRES): $(FINAL_GDS) scripts/clock_wires.py
	mkdir -p $(ECO1)
	python3 scripts/clock_wires.py --def $(FINAL_DEF) --output $@

# the routed length of each clock net of release 1.0, which the fifth round keeps to
$(ECO1_CLOCK_LENGTHS): $(FINAL_GDS) scripts/clock_lengths.py
	mkdir -p $(ECO1)
	python3 scripts/clock_lengths.py --def $(FINAL_DEF) --output $@

# a fifth round that repairs nothing and routes again, within the router's per-net length, each clock net of the
# release that the detailed routes of the rounds before lengthened by over ECO1_CLOCK_GROWTH percent plus
# ECO1_CLOCK_ALLOWANCE um: on the layout of run r18 the tap net above the patch's clock leaves had grown from
# 1,018 to 1,445 um, and the skew of clk reached 0.65 ns in func at ss in the router's extraction
$(ECO1_FIFTH_DB): CORNERS = slow fast
$(ECO1_FIFTH_DB): $(ECO1_FOURTH_DB) $(ECO1_CLOCK_WIRES) $(ECO1_CLOCK_LENGTHS) flow/eco1_round.tcl flow/run_eco1_round.tcl flow/eco1_clock_hold.tcl tools/eco.mk tools/eco1_net_length.tcl \
		flow/eco1_settings.mk
	mkdir -p $(ECO1)/eco5
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_SPEF_DIR= ECO_MARKERS=$(ECO1)/eco4/reports/eco/route_drc.rpt CORNERS="$(CORNERS)" \
	  ECO1_REPAIRS=0 ECO1_CLOCK_LENGTHS=$(ECO1_CLOCK_LENGTHS) ECO1_CLOCK_GROWTH=$(ECO1_FIFTH_CLOCK_GROWTH) \
	  ECO1_CLOCK_ALLOWANCE=$(ECO1_FIFTH_CLOCK_ALLOWANCE) ECO1_NET_LENGTH_HOOK=tools/eco1_net_length.tcl \
	  DESIGN=$(DESIGN) STAGE_DIR=$(ECO1)/eco5 LOAD_DB=$(ECO1_FOURTH_DB) laypnr -exit flow/run_eco1_round.tcl > $(ECO1)/eco5/eco.log 2>&1 \
	  || (tail -20 $(ECO1)/eco5/eco.log; exit 1)
	grep "^eco:" $(ECO1)/eco5/eco.log

# a sixth round that repairs nothing and takes the patch's clock leaf buffers off the nets of the release's
# leaves: those of ECO1_SIXTH_LEAF_MOVES move to a sibling net, and the others get a driver of their own
# (ECO1_SIXTH_LEAF_DRIVER_CELLS); its detailed route moves other wires off the tracks beside the clock nets of
# ECO1_SIXTH_CLOCK_SPACING_NETS
$(ECO1_DB): CORNERS = slow fast
$(ECO1_DB): $(ECO1_FIFTH_DB) $(ECO1_CLOCK_WIRES) flow/eco1_round.tcl flow/run_eco1_round.tcl flow/eco1_clock_hold.tcl tools/eco.mk flow/eco1_settings.mk
	mkdir -p $(ECO1)/eco6
	ROUTE_HOOKS="$(ROUTE_HOOKS)" ECO1_RELEASE_CLOCK_WIRES=$(ECO1_CLOCK_WIRES) ECO_SPEF_DIR= ECO_MARKERS=$(ECO1)/eco5/reports/eco/route_drc.rpt CORNERS="$(CORNERS)" \
	  ECO1_REPAIRS=0 ECO1_LEAF_DRIVERS=1 ECO1_LEAF_DRIVER_CELLS="$(ECO1_SIXTH_LEAF_DRIVER_CELLS)" ECO1_LEAF_MOVES="$(ECO1_SIXTH_LEAF_MOVES)" \
	  ECO1_CLOCK_SPACING_NETS="$(ECO1_SIXTH_CLOCK_SPACING_NETS)" ECO1_CLOCK_INSERTS="$(ECO1_SIXTH_CLOCK_INSERTS)" \
	  ECO1_CLOCK_LAYER_PASSES=$(ECO1_SIXTH_CLOCK_LAYER_PASSES) \
	  DESIGN=$(DESIGN) STAGE_DIR=$(ECO1)/eco6 LOAD_DB=$(ECO1_FIFTH_DB) laypnr -exit flow/run_eco1_round.tcl > $(ECO1)/eco6/eco.log 2>&1 \
	  || (tail -20 $(ECO1)/eco6/eco.log; exit 1)
	grep "^eco:" $(ECO1)/eco6/eco.log

$(ECO1_GDS): $(ECO1_DB) scripts/gds_merge.py
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_LAST)/$(DESIGN).def $(ECO1_DEF)
	cp $(ECO1_LAST)/$(DESIGN).v $(ECO1_FINAL)/$(DESIGN).v
	cp $(ECO1_LAST)/$(DESIGN).sdc $(ECO1_FINAL)/$(DESIGN).sdc
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO1_DEF) --tech $(PLATFORM_DIR)/sky130hd.lyt --top $(DESIGN) \
	  --lef $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)) \
	  --gds $(CELL_GDS) $(SRAM_GDS) --output $@ > $(ECO1_FINAL)/gds_merge.log 2>&1 || (tail -20 $(ECO1_FINAL)/gds_merge.log; exit 1)
	tail -2 $(ECO1_FINAL)/gds_merge.log

# cells that the ECO changed, against the routed layout of 1.0, and the names that the frozen check passes
# over; the configuration's list must equal the one written here
ECO1_CHANGES = $(ECO1)/changes.txt
.PHONY: eco1-changes
eco1-changes: $(ECO1_GDS) scripts/eco_changes.py
	python3 scripts/eco_changes.py --start $(FINAL_DEF) --final $(ECO1_DEF) --report $(ECO1_CHANGES) --frozen $(ECO1)/frozen.toml
	diff signoff/pesaro_wcb_eco1.frozen.toml $(ECO1)/frozen.toml \
	  || { echo "eco1: signoff/pesaro_wcb_eco1.frozen.toml differs from the ECO's changes; renew it from $(ECO1)/frozen.toml"; exit 1; }

# whole sign-off of release 1.1: release 1.0 is built again from synthesis to GDS, the ECO is applied,
# and the ECO's layout is signed off at the release bars, with nothing open, and given the project's own checks
ECO1_CONFIG = signoff/pesaro_wcb_eco1.toml
ECO1_SIGNOFF_OUT ?= build/signoff/$(DESIGN)-eco1-full
.PHONY: full-signoff-eco1 eco1-checks
full-signoff-eco1:
	rm -rf $(BUILD)/synth $(VIEWS_DIR) $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(ECO_DIR) $(FINAL_DIR) $(ECO1)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-gds
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-changes || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) -v --release --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco1-checks || status=1; \
	exit $$status

# the project's own checks on the ECO's layout; the layout targets run with the ECO's build folder, and with
# its database and GDS taken as made, so that no stage of 1.0 is built there; the database of the last repair round stands for the
# release's ECO database there (ECO_DIR), so that the rule audit and the hand-off read the final layout
ECO1_AS_BUILD = BUILD=$(ECO1) ECO_DIR=$(ECO1_LAST) VIEWS_DIR=$(VIEWS_DIR) -o $(ECO1_GDS) -o $(ECO1_DB)
eco1-checks:
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-shift NETLIST=$(ECO1_FINAL)/$(DESIGN).v DFT_DIR=$(ECO1)/dft || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) xcheck NETLIST=$(ECO1_FINAL)/$(DESIGN).v DFT_DIR=$(ECO1)/dft || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) clock-report $(ECO1_AS_BUILD) CLOCK_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) rule-audit $(ECO1_AS_BUILD) || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan || status=1; \
	exit $$status

# hand-off views of release 1.1, built again each time: the layout's database and GDS are taken as made (-o),
# so views already in the folder would otherwise stay as they were (in run r19 they were those of run r18)
.PHONY: handoff-eco1
handoff-eco1:
	rm -rf $(ECO1)/handoff $(ECO1)/handoff_work
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff $(ECO1_AS_BUILD) HANDOFF_RUN="$(HANDOFF_RUN)"

# the close_flicker case of the patched bench must fail on the release RTL and pass on the patched RTL
ECO1_FLICKER = build/flicker
ECO1_FLICKER_RUN = $(shell python3 -c "import json; print([r for r in json.load(open('$(ECO1_DESIGN)'))['bench']['plusargs'] if 'close_flicker' in r][0])" 2>/dev/null)
.PHONY: eco1-flicker
eco1-flicker: $(ECO1_DESIGN)
	$(MAKE) -f tools/sim.mk bench-build SIM_BUILD=$(ECO1_FLICKER)/release
	$(MAKE) -f tools/sim.mk bench-build SIM_BUILD=$(ECO1_FLICKER)/patched \
	  RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")" \
	  BENCH_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['bench']['files']))")"
	test -n "$(ECO1_FLICKER_RUN)"
	$(ECO1_FLICKER)/release/verilator/pesaro_wcb_tb $(ECO1_FLICKER_RUN) +period_ns=13.333 > $(ECO1_FLICKER)/release.log 2>&1 || true
	$(ECO1_FLICKER)/patched/verilator/pesaro_wcb_tb $(ECO1_FLICKER_RUN) +period_ns=13.333 > $(ECO1_FLICKER)/patched.log 2>&1 || true
	grep -h "close_flicker\|^BENCH" $(ECO1_FLICKER)/release.log $(ECO1_FLICKER)/patched.log
	grep -q "ERROR.*close_flicker: partial line .* was not closed" $(ECO1_FLICKER)/release.log && grep -q "^BENCH FAIL" $(ECO1_FLICKER)/release.log \
	  || { echo "eco1-flicker: the case did not fail on the release RTL"; exit 1; }
	grep -q "^BENCH PASS" $(ECO1_FLICKER)/patched.log && ! grep -q "^BENCH FAIL" $(ECO1_FLICKER)/patched.log \
	  || { echo "eco1-flicker: the case did not pass on the patched RTL"; exit 1; }
	@echo "eco1-flicker: fails on the release RTL, passes on the patched RTL"
