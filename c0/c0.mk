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
  RESET_X_DIR=$(C0_DIR)/reset_x SCAN_SHIFT_DIR=$(C0_DIR)/scan_shift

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
	$(MAKE) --no-print-directory HANDOFF_LAYOUT_DIR=$(C0_DIR)/flow HANDOFF_DIR=$(dir $(C0_LEF)) $(C0_LEF)
	python3 scripts/footprint_check.py $(C0_A0_LEF) $(C0_LEF) --top $(TOP) \
	  --reference-def build/flow/final.def --revision-def $(C0_DIR)/flow/final.def > $(C0_FOOTPRINT).new \
	  || { cat $(C0_FOOTPRINT).new; rm -f $(C0_FOOTPRINT).new; exit 1; }
	mv $(C0_FOOTPRINT).new $(C0_FOOTPRINT)
	@cat $(C0_FOOTPRINT)

# Sign-off of C0 against its own limits
signoff-c0: c0-checks
	signoff run signoff/$(TOP)_c0.toml -j $(THREADS) --record
