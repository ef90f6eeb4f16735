# Hand-off views of a routed layout for chip integration
# make handoff writes A0's views, then B0's and C0's, and holds C0's abstract to A0's. handoff-views writes
# one revision's, A0 by default.
.PHONY: handoff handoff-views

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-views HANDOFF_LAYOUT_DIR=$(B0_DIR)/eco HANDOFF_DIR=build/handoff/b0 \
	  HANDOFF_SIGNOFF_DIR=build/signoff/$(TOP)_b0 HANDOFF_SPARE_MAP=
	$(MAKE) --no-print-directory handoff-views HANDOFF_LAYOUT_DIR=$(C0_DIR)/flow HANDOFF_DIR=build/handoff/c0 \
	  HANDOFF_SIGNOFF_DIR=build/signoff/$(TOP)_c0
	$(MAKE) --no-print-directory c0-footprint

HANDOFF_LAYOUT_DIR ?= build/flow
HANDOFF_DIR ?= build/handoff/a0
HANDOFF_SIGNOFF_DIR ?= build/signoff/$(TOP)
HANDOFF_SPARE_MAP ?= $(HANDOFF_LAYOUT_DIR)/spares.csv
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

HANDOFF_DB := $(HANDOFF_LAYOUT_DIR)/final.odb
HANDOFF_ENV = PDK_ROOT=$(PDK_ROOT) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_THREADS=$(THREADS)

HANDOFF_LIBERTY_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEF_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LIBERTY_FILES) \
  $(HANDOFF_SPEF_FILES) $(HANDOFF_SDC_FILES) $(if $(HANDOFF_SPARE_MAP),$(HANDOFF_DIR)/spares.csv)
HANDOFF_CHECK := $(HANDOFF_DIR)/lef_pin_check.txt

handoff-views: $(HANDOFF_CHECK)
	@cat $<
	@ls -l $(HANDOFF_VIEWS)

# Layout, netlist and spare-cell map as built
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spares.csv: $(HANDOFF_SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@

# Abstract: pins, closed signal and grid layers, the L as overlap
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_DB) flow/handoff_lef.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_OUT=$@ $(call pnr,flow/handoff_lef.tcl,$(HANDOFF_DIR)/lef.log)
	@grep "^handoff:" $(HANDOFF_DIR)/lef.log

# Parasitics
# The sign-off run extracts each corner once, and its timing reads those files, so
# the views carry them. They count only if that run read this layout's DEF.
$(HANDOFF_SPEF_FILES): $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_SIGNOFF_DIR)/parasitics/%.spef $(HANDOFF_SIGNOFF_DIR)/report.json \
  $(HANDOFF_LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	@grep -q "$$(sha256sum $(HANDOFF_LAYOUT_DIR)/final.def | cut -d ' ' -f 1)" $(HANDOFF_SIGNOFF_DIR)/report.json \
	  || { echo "handoff: $(HANDOFF_SIGNOFF_DIR) was not signed off on $(HANDOFF_LAYOUT_DIR)/final.def"; exit 1; }
	cp $< $@

$(HANDOFF_SIGNOFF_DIR)/report.json:
	@echo "handoff: no $@, which the whole sign-off run of this layout writes"
	@exit 1

$(HANDOFF_SIGNOFF_DIR)/parasitics/%.spef:
	@echo "handoff: no $@, which the whole sign-off run of this layout writes"
	@exit 1

# Timing views, one corner a session, so that no corner's delays leak into another's
$(HANDOFF_LIBERTY_FILES): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP)_%.spef flow/handoff_liberty.tcl $(FUNC_SDC)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef HANDOFF_SDC=$(firstword $(FUNC_SDC)) \
	  HANDOFF_OUT=$@ $(call pnr,flow/handoff_liberty.tcl,$(HANDOFF_DIR)/liberty_$*.log)
	@grep -E "^(handoff:|wns|worst slack)" $(HANDOFF_DIR)/liberty_$*.log

# Constraints by mode, as they apply to the built tree
$(HANDOFF_SDC_FILES): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_DB) constraints/%.sdc constraints/common.tcl constraints/scan.tcl flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	$(HANDOFF_ENV) HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@ $(call pnr,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$*.log)

# Pins of the abstract against the netlist and the specification's edges
$(HANDOFF_CHECK): $(HANDOFF_VIEWS) scripts/lef_pin_check.py
	python3 scripts/lef_pin_check.py $(HANDOFF_DIR)/$(TOP).lef --netlist $(HANDOFF_DIR)/$(TOP).v \
	  --def $(HANDOFF_LAYOUT_DIR)/final.def --top $(TOP) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
