# Testbench builds and runs with the simulator (Poppy) and with Verilator.
#   make -f tools/sim.mk bench                 every run of the design file (SIM_DESIGN), in Verilator
#   make -f tools/sim.mk bench-one TEST=csr    one run (SEED=N for the random run)
#   make -f tools/sim.mk poppy-one TEST=csr    one run in Poppy, four-state

SIM_BUILD ?= build/tb
SIM_DESIGN ?= design.json
PDK_ROOT ?= /opt/pdk
SIM_THREADS ?= 4
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 13.333

CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_DIR)/primitives.v $(CELL_DIR)/sky130_fd_sc_hd.v
SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')
SOURCES := $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS)

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY= --top-module pesaro_wcb_tb -j $(SIM_THREADS)

.PHONY: bench bench-one poppy-one bench-build

$(SIM_BUILD)/files.f: $(SIM_DESIGN) $(SOURCES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) $(SOURCES) > $@

$(SIM_BUILD)/verilator/pesaro_wcb_tb: $(SIM_BUILD)/files.f
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator -o pesaro_wcb_tb \
		-v $(CELL_DIR)/primitives.v -v $(CELL_DIR)/sky130_fd_sc_hd.v $(SOURCES) > $(SIM_BUILD)/verilator.log 2>&1 \
		|| (tail -40 $(SIM_BUILD)/verilator.log; exit 1)

bench-build: $(SIM_BUILD)/verilator/pesaro_wcb_tb

# each run must print BENCH PASS as its last verdict, and no BENCH FAIL
bench: $(SIM_BUILD)/verilator/pesaro_wcb_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(SIM_BUILD)/run_$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		start=$$(date +%s%N); \
		$(SIM_BUILD)/verilator/pesaro_wcb_tb $$(echo $$run | tr ',' ' ') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s%N); \
		result=$$(grep '^BENCH ' $$log | tail -n 1); \
		if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || [ "$$result" != "BENCH PASS" ]; then failed=1; result="BENCH FAIL"; fi; \
		printf '%-22s %-10s %6d ms  %s\n' "$$run" "$$result" $$(( (end - start) / 1000000 )) "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed

bench-one: $(SIM_BUILD)/verilator/pesaro_wcb_tb
	$(SIM_BUILD)/verilator/pesaro_wcb_tb +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(SIM_BUILD)/run_$(TEST).log
	@test "$$(grep '^BENCH ' $(SIM_BUILD)/run_$(TEST).log | tail -n 1)" = "BENCH PASS"

poppy-one: $(SIM_BUILD)/files.f
	poppy sim -f $(SIM_BUILD)/files.f --top pesaro_wcb_tb --timescale 1ns/1ps \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) | tee $(SIM_BUILD)/poppy_$(TEST).log
	@test "$$(grep '^BENCH ' $(SIM_BUILD)/poppy_$(TEST).log | tail -n 1)" = "BENCH PASS"
