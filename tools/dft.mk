PDK_ROOT ?= /opt/pdk
DFT_DIR ?= build/dft
DFT_THREADS ?= 2

# a netlist named on the command line wins over the flow's default
DFT_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),build/pesaro_wcb/place/placed.v)
DFT_RUN ?= $(basename $(notdir $(DFT_NETLIST)))
DFT_OUT := $(DFT_DIR)/$(DFT_RUN)

DFT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
DFT_SOURCES := -DFUNCTIONAL -DUNIT_DELAY=\#1 $(DFT_CELLS)/primitives.v $(DFT_CELLS)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
POPPY_NETLIST := poppy sim --timescale 1ns/1ps -nospecify --threads $(DFT_THREADS) --build-threads $(DFT_THREADS)

.PHONY: scan-shift xcheck

# the stitching step writes no chain report, so the chains are traced in the netlist
# CHAIN_LENGTHS=FILE takes the lengths from another trace, for a netlist whose own chains are broken
# the memories' chip selects are held inactive in shift, so any same-row read and write that their
# models report fails the shift
scan-shift: $(DFT_NETLIST) tb/scan_shift_tb.sv scripts/scan_chains.py
	mkdir -p $(DFT_OUT)
ifeq ($(CHAIN_LENGTHS),)
	python3 scripts/scan_chains.py $(DFT_NETLIST) --output $(DFT_OUT)/chains.f > $(DFT_OUT)/chains.log; \
	status=$$?; cat $(DFT_OUT)/chains.log; exit $$status
else
	cp $(CHAIN_LENGTHS) $(DFT_OUT)/chains.f
endif
	printf '%s\n' $(DFT_SOURCES) $(DFT_NETLIST) tb/scan_shift_tb.sv > $(DFT_OUT)/scan_shift.f
	$(POPPY_NETLIST) --error-exit 0 -f $(DFT_OUT)/scan_shift.f -f $(DFT_OUT)/chains.f --top scan_shift_tb --seed 1 \
		> $(DFT_OUT)/scan_shift.log 2>&1 || (tail -20 $(DFT_OUT)/scan_shift.log; exit 1)
	@grep -E "^chain|SCAN SHIFT" $(DFT_OUT)/scan_shift.log
	@collisions=$$(grep -c 'while port 0 writes it' $(DFT_OUT)/scan_shift.log); \
	echo "memory row collisions during shift: $$collisions"; test $$collisions -eq 0
	@! grep '^ERROR' $(DFT_OUT)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(DFT_OUT)/scan_shift.log

xcheck: $(DFT_NETLIST) tb/xcheck_tb.sv
	mkdir -p $(DFT_OUT)
	printf '%s\n' $(DFT_SOURCES) $(DFT_NETLIST) tb/xcheck_tb.sv > $(DFT_OUT)/xcheck.f
	$(POPPY_NETLIST) -f $(DFT_OUT)/xcheck.f --top xcheck_tb --seed 1 > $(DFT_OUT)/xcheck.log 2>&1; status=$$?; \
	grep -E "unknown at|XCHECK" $(DFT_OUT)/xcheck.log; \
	grep -q "^XCHECK PASS" $(DFT_OUT)/xcheck.log && exit $$status; exit 1
