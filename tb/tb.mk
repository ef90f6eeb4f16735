# Testbench runs in Verilator and in the four-state simulator, from the project's root

.PHONY: bench bench-verilator bench-four-state

BENCH_TOP := monohull_tb
BENCH_DIR := build/bench
# A patched copy of the sources gives its own RTL and bench folder
BENCH_RTL := $(RTL)
BENCH_FOLDER := tb
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_FOLDER)/files.f $(BENCH_FOLDER)/monohull_tb.sv
BENCH_SEED ?= 1

# The SRAM's model without timing checks, and a time unit for the RTL, which sets none
BENCH_OPTIONS := -DFUNCTIONAL --timescale 1ns/1ps

bench: bench-verilator bench-four-state

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) verilator --binary --timing -Wno-fatal $(BENCH_OPTIONS) --top-module $(BENCH_TOP) \
	  -j $(THREADS) --Mdir $(@D)/obj -o ../$(BENCH_TOP) $(BENCH_RTL) -f $(BENCH_FOLDER)/files.f > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Verilator stops at the first $error unless told otherwise, and we want every failure of a run listed.
bench-verilator: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	$(BENCH_FOLDER)/run.sh $(BENCH_DIR)/verilator $< +verilator+error+limit+100

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_OPTIONS) $(BENCH_RTL) > $@
	cat $(BENCH_FOLDER)/files.f >> $@

bench-four-state: $(BENCH_DIR)/files.f
	$(if $(value simulate),,$(error tools/tools.mk has no simulate recipe))
	PDK_ROOT=$(PDK_ROOT) $(BENCH_FOLDER)/run.sh $(BENCH_DIR)/four_state $(call simulate,$(BENCH_TOP),$<,$(BENCH_SEED))

# Unit testbench of one form of the FIFO against a write-side reset that reaches its registers one
# group at a time. FIFO_SOURCE may name a revision's copy, whose own synchronizer and clock gate are used.
.PHONY: fifo-reset

FIFO_SOURCE ?= rtl/async_fifo.sv
FIFO_RESET_DIR ?= build/fifo_reset
FIFO_RESET_SOURCES = $(FIFO_SOURCE) $(dir $(FIFO_SOURCE))synchronizer.sv $(dir $(FIFO_SOURCE))clock_gate.sv \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v tb/fifo_reset_tb.sv

# The cases that force the one-hot open-word register are compiled only for a FIFO that has it
FIFO_RESET_OPTIONS = --timescale 1ns/1ps $(if $(shell grep -l wr_open_q $(FIFO_SOURCE) 2>/dev/null),-DFIFO_OPEN_WORDS)

fifo-reset:
	@mkdir -p $(FIFO_RESET_DIR)
	verilator --binary --timing -Wno-fatal $(FIFO_RESET_OPTIONS) --top-module fifo_reset_tb -j $(THREADS) \
	  --Mdir $(FIFO_RESET_DIR)/obj -o ../fifo_reset_tb $(FIFO_RESET_SOURCES) > $(FIFO_RESET_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(FIFO_RESET_DIR)/build.log; exit 1; }
	$(FIFO_RESET_DIR)/fifo_reset_tb > $(FIFO_RESET_DIR)/fifo_reset.log 2>&1; \
	  grep -E '^(case|ERROR|FIFO RESET)' $(FIFO_RESET_DIR)/fifo_reset.log; \
	  grep -q '^FIFO RESET PASS' $(FIFO_RESET_DIR)/fifo_reset.log
