# Revision C0: A0's sources with B0's patches and then C0's own, laid out by the same flow on A0's outline
.PHONY: c0-source c0-synth c0-bench c0-layout c0-checks c0-footprint signoff-c0

C0_DIR ?= build/c0
C0_SOURCE := $(C0_DIR)/src
C0_PATCHES = $(sort $(wildcard eco/b0/*.patch)) $(sort $(wildcard c0/*.patch))
C0_APPLIED := $(C0_DIR)/applied.txt
C0_RUNS := $(C0_DIR)/bench_runs.txt
C0_RTL = $(addprefix $(C0_SOURCE)/,$(RTL))

# A0's die, so that the chip's floorplan and the LEF footprint stay as they are
C0_OUTLINE := 3238.08,2646.00

# The routed setup touch-up aims 0.35 ns past zero. Paths through slow edges read further apart in the
# flow's timer (nominal RC) and at sign-off (maximum RC), and more so on long wires: on C0 layout 1 a
# veto group's path through a nand4 read +0.18 ns in the flow and -0.013 ns at sign-off, and on C0
# layout 4, with an aim of 0.25 ns, group 0's read data path through a nand4 and a nand2 that drives
# 0.17 pF read +0.243 ns in the flow and -0.0035 ns at sign-off.
C0_SETUP_MARGIN := 0.35

# Patched copy
# B0's patches go first, since C0 takes both of its changes, then every c0/*.patch in sorted order.
c0-source: $(C0_APPLIED)

$(C0_DIR)/source.sha: FORCE
	$(call stamp,$(B0_COPIED) $(C0_PATCHES) eco/relocate_sources.py,$(C0_SOURCE) $(C0_PATCHES))

$(C0_APPLIED): $(C0_DIR)/source.sha
	@test -n "$(wildcard c0/*.patch)" || { echo "c0-source: c0 holds no patch"; exit 1; }
	rm -rf $(C0_SOURCE) $@
	mkdir -p $(C0_SOURCE)
	@echo "copying rtl tb model tests design.json into $(C0_SOURCE)"
	@cp --parents $(B0_COPIED) $(C0_SOURCE)/

	@for patch in $(C0_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(C0_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "c0-source: $$patch does not apply cleanly"; exit 1; }; \
	done

	@leftover=$$(find $(C0_SOURCE) -name '*.rej' -o -name '*.orig'); \
	  test -z "$$leftover" || { echo "c0-source: rejected or backup files left: $$leftover"; exit 1; }
	@test "$$(cd $(C0_SOURCE) && ls rtl/*.sv | LC_ALL=C sort)" = "$$(ls rtl/*.sv | LC_ALL=C sort)" \
	  || { echo "c0-source: the patches add or remove RTL files"; exit 1; }

	python3 eco/relocate_sources.py $(C0_SOURCE) --runs $(C0_RUNS)
	sha256sum $(C0_PATCHES) > $@

# Every build rule of A0, run in a second make on the copy's RTL with C0's own folders and A0's outline
C0_MAKE = $(MAKE) --no-print-directory RTL="$(C0_RTL)" SYNTH_DIR=$(C0_DIR)/synth LAYOUT_DIR=$(C0_DIR)/flow \
  OUTLINE=$(C0_OUTLINE) EQUIV_DIR=$(C0_DIR)/equiv EQUIV_LAYOUT_DIR=$(C0_DIR)/equiv_layout \
  RESET_X_DIR=$(C0_DIR)/reset_x SCAN_SHIFT_DIR=$(C0_DIR)/scan_shift OWN_PENDING=c0/pending \
  SETUP_MARGIN=$(C0_SETUP_MARGIN) RESPIN_RESERVE=

c0-synth: $(C0_APPLIED)
	$(C0_MAKE) synth cells

c0-bench: $(C0_APPLIED)
	runs="$$(cat $(C0_RUNS))" && test -n "$$runs" && BENCH_RUNS="$$runs" $(MAKE) --no-print-directory bench \
	  BENCH_DIR=$(C0_DIR)/bench BENCH_RTL="$(C0_RTL)" BENCH_FOLDER=$(C0_SOURCE)/tb

c0-layout: $(C0_APPLIED)
	$(C0_MAKE) final

# C0's own checks, the same as A0's, then its footprint against A0's
c0-checks: $(C0_APPLIED)
	$(C0_MAKE) own-checks
	$(MAKE) --no-print-directory c0-footprint

# Footprint
# Both abstracts are the hand-off's own, written by its rule into its folders, and C0's is held to A0's
# pin by pin, with the SRAMs' places from both final DEFs.
C0_FOOTPRINT := $(C0_DIR)/footprint_check.txt
C0_A0_LEF := build/handoff/a0/$(TOP).lef
C0_LEF := build/handoff/c0/$(TOP).lef

c0-footprint:
	$(MAKE) --no-print-directory $(C0_A0_LEF)
	$(MAKE) --no-print-directory HANDOFF_LAYOUT_DIR=$(C0_DIR)/flow HANDOFF_DIR=$(patsubst %/,%,$(dir $(C0_LEF))) $(C0_LEF)
	python3 scripts/footprint_check.py $(C0_A0_LEF) $(C0_LEF) --top $(TOP) \
	  --reference-def build/flow/final.def --revision-def $(C0_DIR)/flow/final.def > $(C0_FOOTPRINT).new \
	  || { cat $(C0_FOOTPRINT).new; rm -f $(C0_FOOTPRINT).new; exit 1; }
	mv $(C0_FOOTPRINT).new $(C0_FOOTPRINT)
	@cat $(C0_FOOTPRINT)

# Sign-off of C0 against its own limits
signoff-c0: c0-checks
	signoff run signoff/$(TOP)_c0.toml -j $(THREADS) --record

# Lockstep against B0
# The C0 bench runs with a renamed copy of B0's RTL bound in beside dut, and every output port and every
# register of the same name in both must be equal after each edge of clk and rx_clk.
.PHONY: c0-lockstep

LOCKSTEP_DIR = $(C0_DIR)/lockstep
LOCKSTEP_REFERENCE_RTL = $(addprefix $(LOCKSTEP_DIR)/reference/,$(notdir $(B0_RTL)))
LOCKSTEP_PAIRS = $(LOCKSTEP_DIR)/lockstep_pairs.svh
LOCKSTEP_BINARY = $(LOCKSTEP_DIR)/verilator/$(BENCH_TOP)
LOCKSTEP_INPUTS = $(C0_RTL) $(B0_RTL) $(C0_SOURCE)/tb/files.f $(C0_SOURCE)/tb/monohull_tb.sv c0/lockstep.py \
  c0/lockstep_check.sv

$(LOCKSTEP_DIR)/inputs.sha: FORCE $(C0_APPLIED) $(B0_APPLIED)
	$(call stamp,$(LOCKSTEP_INPUTS),$(PDK_ROOT) $(BENCH_OPTIONS))

# Register pairs
# Both sides are read from the files that the simulator compiles, B0 after its renaming.
$(LOCKSTEP_PAIRS): $(LOCKSTEP_DIR)/inputs.sha
	rm -rf $(LOCKSTEP_DIR)/reference
	python3 c0/lockstep.py rename $(B0_RTL) --suffix _b0 --out $(LOCKSTEP_DIR)/reference
	python3 c0/lockstep.py pairs --revision $(C0_RTL) --reference $(LOCKSTEP_REFERENCE_RTL) \
	  --liberty $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) --work $(LOCKSTEP_DIR)/yosys \
	  --report $(LOCKSTEP_DIR)/registers.txt -o $@

$(LOCKSTEP_BINARY): $(LOCKSTEP_PAIRS)
	@mkdir -p $(@D)
	PDK_ROOT=$(PDK_ROOT) verilator --binary --timing -Wno-fatal $(BENCH_OPTIONS) --top-module $(BENCH_TOP) \
	  -j $(THREADS) --output-split 20000 --Mdir $(@D)/obj -o ../$(BENCH_TOP) +incdir+$(LOCKSTEP_DIR) $(C0_RTL) $(LOCKSTEP_REFERENCE_RTL) \
	  -f $(C0_SOURCE)/tb/files.f c0/lockstep_check.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

# Every run's summary is checked even when a run fails, so that its differences are listed.
c0-lockstep: $(LOCKSTEP_BINARY)
	@grep -v "^  " $(LOCKSTEP_DIR)/registers.txt
	@runs="$$(cat $(C0_RUNS))" && test -n "$$runs" || { echo "c0-lockstep: $(C0_RUNS) lists no run"; exit 1; }; \
	  rm -rf $(LOCKSTEP_DIR)/runs; \
	  BENCH_RUNS="$$runs" $(C0_SOURCE)/tb/run.sh $(LOCKSTEP_DIR)/runs $< +verilator+error+limit+100; bench=$$?; \
	  grep -H -m 3 "%Error: .*lockstep:" $(LOCKSTEP_DIR)/runs/*.log; \
	  python3 c0/lockstep.py summary --runs $(C0_RUNS) --logs $(LOCKSTEP_DIR)/runs; summary=$$?; \
	  test $$bench -eq 0 && test $$summary -eq 0
