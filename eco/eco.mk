# Revision B0 on the A0 layout: the metal-only ECO, the base-layer XOR and the equivalence proof
# The ECO script reads the A0 database of A0_LAYOUT_DIR and writes B0's views into build/b0/eco.
.PHONY: eco-b0 xor-b0 drc-tiles-b0 equiv-b0 b0-eco-paths

A0_LAYOUT_DIR ?= build/flow
B0_DIR ?= build/b0
B0_ECO_DIR := $(B0_DIR)/eco
B0_ECO_REPORT := $(B0_ECO_DIR)/eco_report.txt
B0_ECO_INPUTS := eco/b0_eco.py flow/setup.tcl tools/layout.tcl $(FUNC_SDC) signoff/pending \
  $(addprefix $(A0_LAYOUT_DIR)/,final.odb final.def spares.csv 9_eco_drc.rpt)
B0_ECO_COMMAND = python3 eco/b0_eco.py --a0 $(A0_LAYOUT_DIR) --out $(B0_ECO_DIR) --router "$(PNR) -exit" \
  --setup flow/setup.tcl --sdc $(firstword $(FUNC_SDC)) --threads $(THREADS) --pending signoff/pending

eco-b0: $(B0_ECO_REPORT)
	@cat $<

$(B0_ECO_DIR)/inputs.sha: FORCE $(A0_LAYOUT_DIR)/10_final.odb
	$(call stamp,$(B0_ECO_INPUTS),$(B0_ECO_COMMAND))

$(B0_ECO_REPORT): $(B0_ECO_DIR)/inputs.sha
	$(B0_ECO_COMMAND) > $(B0_ECO_DIR)/eco.log 2>&1 || { tail -n 30 $(B0_ECO_DIR)/eco.log; exit 1; }

$(B0_ECO_DIR)/final.odb $(B0_ECO_DIR)/final.v $(B0_ECO_DIR)/final.def $(B0_ECO_DIR)/final.gds: $(B0_ECO_REPORT) ;

# Base layers of the B0 GDS against A0's
B0_XOR := $(B0_ECO_DIR)/xor.txt
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

xor-b0: $(B0_XOR)
	@cat $<

$(B0_ECO_DIR)/xor.sha: FORCE $(B0_ECO_REPORT) $(A0_LAYOUT_DIR)/10_final.odb
	$(call stamp,scripts/base_xor.py $(A0_LAYOUT_DIR)/final.gds $(B0_ECO_DIR)/final.gds $(KIT_LAYERS),$(TOP) $(THREADS))

$(B0_XOR): $(B0_ECO_DIR)/xor.sha
	python3 scripts/base_xor.py $(A0_LAYOUT_DIR)/final.gds $(B0_ECO_DIR)/final.gds --top $(TOP) \
	  --layer-map $(KIT_LAYERS) --threads $(THREADS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# The kit's maximal DRC deck in tiles on the B0 GDS, as for A0
drc-tiles-b0: $(B0_ECO_REPORT)
	$(MAKE) --no-print-directory drc-tiles DRC_TILES_GDS=$(B0_ECO_DIR)/final.gds DRC_TILES_DIR=$(B0_ECO_DIR)/drc_tiles

# Equivalence of the B0 netlist with the patched RTL
# As for the layout netlist, the proof holds the design in functional mode and takes the scan outputs
# off the reference and off a copy of the netlist. B0_EQUIV_RTL and B0_EQUIV_DIR may name other RTL and
# another folder below build/.
B0_EQUIV_DIR ?= $(B0_DIR)/equiv
B0_EQUIV_RTL ?= $(B0_RTL)
B0_EQUIV_RESULT := $(B0_EQUIV_DIR)/equivalence.json

equiv-b0: $(B0_EQUIV_RESULT)

$(B0_EQUIV_DIR)/inputs.sha: FORCE b0-source $(B0_ECO_REPORT)
	$(call stamp,$(B0_EQUIV_RTL) $(B0_ECO_DIR)/final.v scripts/remove_ports.py,$(PARAMETERS) $(SCAN_OUTPUTS) \
	  $(FUNCTIONAL_MODE) $(EQUIV_LAYOUT_BUDGET) $(value reference) $(value prove))

$(B0_EQUIV_RESULT): $(B0_EQUIV_DIR)/inputs.sha
	$(call reference,$(TOP),$(B0_EQUIV_DIR),$(B0_EQUIV_RTL),$(PARAMETERS),$(SCAN_OUTPUTS))
	python3 scripts/remove_ports.py $(B0_ECO_DIR)/final.v --top $(TOP) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	  -o $(B0_EQUIV_DIR)/netlist.v
	$(call prove,$(TOP),$(BUILD_ROOT),$(B0_EQUIV_DIR:build/%=%)/job.yaml,$(B0_EQUIV_DIR:build/%=%)/reference.v,$(B0_EQUIV_DIR:build/%=%)/netlist.v,$(SYNTH_DIR:build/%=%)/stages,$(FUNCTIONAL_MODE),$(EQUIV_LAYOUT_BUDGET))

# Slack on the changed paths of the B0 layout, at the slow and fast corners
B0_ECO_PATHS := $(B0_ECO_DIR)/b0_paths_slow.tsv $(B0_ECO_DIR)/b0_paths_fast.tsv

b0-eco-paths: $(B0_ECO_PATHS)
	@cat $^

$(B0_ECO_DIR)/b0_paths_%.tsv: $(B0_ECO_REPORT) scripts/b0_paths.tcl tools/layout.tcl $(FUNC_SDC)
	CHECK_DB=$(B0_ECO_DIR)/final.odb CHECK_SDC=$(firstword $(FUNC_SDC)) CHECK_CORNER=$* CHECK_RULES=$(EXTRACTION_RULES) \
	  CHECK_OUT=$@.new $(call pnr,scripts/b0_paths.tcl,$(B0_ECO_DIR)/b0_paths_$*.log)
	mv $@.new $@
