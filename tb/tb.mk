# Testbench runs in Verilator and in the four-state simulator, from the project's root

.PHONY: bench bench-verilator bench-four-state

BENCH_TOP := monohull_tb
BENCH_DIR := build/bench
BENCH_SOURCES := $(RTL) tb/files.f tb/monohull_tb.sv
BENCH_SEED ?= 1

# The SRAM's model without timing checks, and a time unit for the RTL, which sets none
BENCH_OPTIONS := -DFUNCTIONAL --timescale 1ns/1ps

bench: bench-verilator bench-four-state

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) verilator --binary --timing -Wno-fatal $(BENCH_OPTIONS) --top-module $(BENCH_TOP) \
	  -j $(THREADS) --Mdir $(@D)/obj -o ../$(BENCH_TOP) $(RTL) -f tb/files.f > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Verilator stops at the first $error unless told otherwise, and we want every failure of a run listed.
bench-verilator: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	tb/run.sh $(BENCH_DIR)/verilator $< +verilator+error+limit+100

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_OPTIONS) $(RTL) > $@
	cat tb/files.f >> $@

bench-four-state: $(BENCH_DIR)/files.f
	$(if $(value simulate),,$(error tools/tools.mk has no simulate recipe))
	PDK_ROOT=$(PDK_ROOT) tb/run.sh $(BENCH_DIR)/four_state $(call simulate,$(BENCH_TOP),$<,$(BENCH_SEED))
