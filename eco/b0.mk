# Revision B0: the patched copy of the sources, its synthesis and its bench
.PHONY: b0-source b0-synth b0-bench

B0_DIR ?= build/b0
B0_SOURCE := $(B0_DIR)/src
B0_PATCHES = $(sort $(wildcard eco/b0/*.patch))
B0_COPIED = $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' \
  ! -name '*.pyc' | LC_ALL=C sort) design.json
B0_APPLIED := $(B0_DIR)/applied.txt
B0_RUNS := $(B0_DIR)/bench_runs.txt

# A metal-only change adds no module, so the copy holds the same RTL files in the same order
B0_RTL = $(addprefix $(B0_SOURCE)/,$(RTL))

# Patched copy
# The frozen sources stay as they are, and every eco/b0/*.patch is applied to the copy in sorted order.
b0-source: $(B0_APPLIED)

$(B0_DIR)/source.sha: FORCE
	$(call stamp,$(B0_COPIED) $(B0_PATCHES) eco/relocate_sources.py,$(B0_SOURCE) $(B0_PATCHES))

$(B0_APPLIED): $(B0_DIR)/source.sha
	@test -n "$(B0_PATCHES)" || { echo "b0-source: eco/b0 holds no patch"; exit 1; }
	rm -rf $(B0_SOURCE) $@
	mkdir -p $(B0_SOURCE)
	@echo "copying rtl tb model tests design.json into $(B0_SOURCE)"
	@cp --parents $(B0_COPIED) $(B0_SOURCE)/

	@for patch in $(B0_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(B0_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "b0-source: $$patch does not apply cleanly"; exit 1; }; \
	done

	@leftover=$$(find $(B0_SOURCE) -name '*.rej' -o -name '*.orig'); \
	  test -z "$$leftover" || { echo "b0-source: rejected or backup files left: $$leftover"; exit 1; }
	@test "$$(cd $(B0_SOURCE) && ls rtl/*.sv | LC_ALL=C sort)" = "$$(ls rtl/*.sv | LC_ALL=C sort)" \
	  || { echo "b0-source: the patches add or remove RTL files"; exit 1; }

	python3 eco/relocate_sources.py $(B0_SOURCE) --runs $(B0_RUNS)
	sha256sum $(B0_PATCHES) > $@

# Synthesis of the patched RTL, the reference netlist of the B0 checks
B0_SYNTH_DIR := $(B0_DIR)/synth
B0_SYNTH_NETLIST := $(B0_SYNTH_DIR)/$(TOP).v
B0_SYNTH_COMMAND = $(call synthesize,$(TOP),$(B0_SYNTH_DIR),$(firstword $(FUNC_SDC)),$(B0_RTL),$(PARAMETERS),$(RESETS))

b0-synth: $(B0_SYNTH_NETLIST)

$(B0_SYNTH_DIR)/inputs.sha: FORCE $(B0_APPLIED)
	$(call stamp,$(B0_RTL) $(FUNC_SDC) tools/synth.tcl,$(B0_SYNTH_COMMAND))

$(B0_SYNTH_NETLIST): $(B0_SYNTH_DIR)/inputs.sha
	$(B0_SYNTH_COMMAND)

# Bench on the patched copy, with the runs of its design.json
# The bench's own rules run in a second make, with the copy's RTL and bench folder and a build folder of
# their own, so that A0's bench results stay as they are.
b0-bench: $(B0_APPLIED)
	runs="$$(cat $(B0_RUNS))" && test -n "$$runs" && BENCH_RUNS="$$runs" $(MAKE) --no-print-directory bench \
	  BENCH_DIR=$(B0_DIR)/bench BENCH_RTL="$(B0_RTL)" BENCH_FOLDER=$(B0_SOURCE)/tb
