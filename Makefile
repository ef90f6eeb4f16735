# Monohull-SVC build. Tool commands and their recipes are in tools/tools.mk.

.DELETE_ON_ERROR:
.PHONY: all synth cells equiv FORCE

TOP := monohull
RESETS := rst_n rx_rst_n
THREADS ?= 8

# NUM_GROUPS=N overrides the RTL's default number of veto groups
NUM_GROUPS ?=
PARAMETERS := $(if $(NUM_GROUPS),NUM_GROUPS=$(NUM_GROUPS))

# Kit views at the slow corner
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef

# Packages first, since the sources form one compilation unit
RTL_ALL := $(sort $(wildcard rtl/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
FUNC_SDC := constraints/func.sdc constraints/common.tcl

comma := ,
space := $(subst ,, )

include tools/tools.mk
include tb/tb.mk

all: synth

# Content stamps
# A stage depends on its stamp, which holds the hashes of its input files and the text of its
# settings. The stamp is rewritten only when that content changes, so touching a file or checking it
# out again does not rerun the stage, and any edit or change of setting does.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(subst ','\'',$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) tools/synth.tcl
SYNTH_COMMAND = $(call synthesize,$(TOP),$(SYNTH_DIR),$(firstword $(FUNC_SDC)),$(RTL),$(PARAMETERS),$(RESETS))

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_COMMAND))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_COMMAND)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Cells by unit
CELL_TABLE := $(SYNTH_DIR)/cells.txt

cells: $(CELL_TABLE)
	@cat $<

$(SYNTH_DIR)/cells.sha: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) scripts/cell_count.py,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB))

$(CELL_TABLE): $(SYNTH_DIR)/cells.sha
	python3 scripts/cell_count.py --top $(TOP) --lib $(STDCELL_SLOW_LIB) --macro-lib $(SRAM_SLOW_LIB) \
	  --netlist $(SYNTH_NETLIST) -o $@

# Equivalence of the synthesized netlist with the RTL
# The checkout's own path, since build/ may not exist yet when make reads this file
BUILD_ROOT := $(CURDIR)/build
EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_RESULT := $(EQUIV_DIR)/equivalence.json

equiv: $(EQUIV_RESULT)

$(EQUIV_DIR)/inputs.sha: FORCE | $(EQUIV_NETLIST)
	$(call stamp,$(RTL) $(EQUIV_NETLIST),$(PARAMETERS) $(value reference) $(value prove))

$(EQUIV_RESULT): $(EQUIV_DIR)/inputs.sha
	$(call reference,$(TOP),$(EQUIV_DIR),$(RTL),$(PARAMETERS))
	$(call prove,$(TOP),$(BUILD_ROOT),$(EQUIV_DIR:build/%=%)/job.yaml,$(EQUIV_DIR:build/%=%)/reference.v,$(EQUIV_NETLIST:build/%=%),$(SYNTH_DIR:build/%=%)/stages)

FORCE:

# Layout
# Each stage reads the database of the one before and writes its own, with a DEF for the open tools,
# under LAYOUT_DIR. Its stamp holds the hashes of its scripts and input files and the text of its
# settings, so a stage reruns only when one of them changes.
.PHONY: floorplan scan pdn place grt cts route eco final report pictures floorplan-check capacity-probe

LAYOUT_DIR ?= build/flow
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
OPENROAD ?= openroad
# SEED=N places with placer seed N (1 when unset); give such a run a LAYOUT_DIR of its own.
SEED ?=
# OUTLINE=WIDTH,HEIGHT keeps a die of that size in um instead of sizing it from the netlist (empty sizes
# it). A0 keeps the die sized at RTL freeze, which the chip's floorplan and revisions B0 and C0 share.
OUTLINE ?= 3238.08,2646.00
# SETUP_MARGIN=NS is the routed setup touch-up's aim past zero (0.1 ns when unset).
SETUP_MARGIN ?=
# RESPIN_RESERVE=NS is held back on the inputs of the registers that the metal-only respin changes.
RESPIN_RESERVE ?= 0.5
# Open items of the project's own checks, by key
OWN_PENDING ?= signoff/pending
LAYOUT_ENV = FLOW_RESULTS=$(LAYOUT_DIR) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(LAYOUT_NETLIST) \
  FLOW_SDC=$(firstword $(LAYOUT_SDC))$(if $(SEED), FLOW_SEED=$(SEED))$(if $(OUTLINE), FLOW_OUTLINE=$(OUTLINE))$(if $(SETUP_MARGIN), FLOW_SETUP_MARGIN=$(SETUP_MARGIN))$(if $(RESPIN_RESERVE), FLOW_RESPIN_RESERVE=$(RESPIN_RESERVE))

# $(call layout_stage,STAGE,SCRIPT,INPUTS)
define layout_stage
$(LAYOUT_DIR)/$(1).sha: FORCE $(3)
	$$(call stamp,flow/setup.tcl tools/layout.tcl $(2) $(3),$$(LAYOUT_ENV))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	$$(LAYOUT_ENV) $$(call pnr,$(2),$(LAYOUT_DIR)/$(1).log)
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST) $(LAYOUT_SDC)))
$(eval $(call layout_stage,2_pins,flow/pins.tcl,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan,flow/scan.tcl,$(LAYOUT_DIR)/2_pins.odb))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,$(LAYOUT_DIR)/3_scan.odb))
$(eval $(call layout_stage,5_place,flow/place.tcl,$(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,6_stitch,flow/stitch.tcl,$(LAYOUT_DIR)/5_place.odb constraints/scan.tcl))
$(eval $(call layout_stage,7_grt,flow/grt.tcl,$(LAYOUT_DIR)/6_stitch.odb $(LAYOUT_SDC) flow/capacity.tcl))
$(eval $(call layout_stage,8_cts,flow/cts.tcl,$(LAYOUT_DIR)/6_stitch.odb $(LAYOUT_SDC)))
$(eval $(call layout_stage,9_route,flow/route.tcl,$(LAYOUT_DIR)/8_cts.odb $(LAYOUT_SDC) flow/capacity.tcl))
$(eval $(call layout_stage,9_eco,flow/eco.tcl,$(LAYOUT_DIR)/9_route.odb $(LAYOUT_SDC) flow/capacity.tcl))
$(eval $(call layout_stage,10_final,flow/final.tcl,$(LAYOUT_DIR)/9_eco.odb $(LAYOUT_SDC)))

floorplan: $(LAYOUT_DIR)/2_pins.odb
scan: $(LAYOUT_DIR)/3_scan.odb
pdn: $(LAYOUT_DIR)/4_pdn.odb
place: $(LAYOUT_DIR)/6_stitch.odb
grt: $(LAYOUT_DIR)/7_grt.odb
cts: $(LAYOUT_DIR)/8_cts.odb
route: $(LAYOUT_DIR)/9_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
final: $(LAYOUT_DIR)/10_final.odb

# The global route stage also writes the netlist.
$(LAYOUT_DIR)/7_grt.v: $(LAYOUT_DIR)/7_grt.odb ;

# Equivalence of the layout netlist with the RTL
# The layout stitches the scan chains to the scan outputs, which the RTL ties low. The proof holds the
# design in functional mode and takes the scan outputs off the reference and off a copy of the netlist.
.PHONY: equiv-layout

EQUIV_LAYOUT_DIR ?= build/equiv_layout
EQUIV_LAYOUT_NETLIST ?= $(LAYOUT_DIR)/7_grt.v
EQUIV_LAYOUT_RESULT := $(EQUIV_LAYOUT_DIR)/equivalence.json
EQUIV_LAYOUT_BUDGET := 1200
SCAN_OUTPUTS := scan_out
FUNCTIONAL_MODE := scan_en=0 test_mode=0

equiv-layout: $(EQUIV_LAYOUT_RESULT)

$(EQUIV_LAYOUT_DIR)/inputs.sha: FORCE | $(EQUIV_LAYOUT_NETLIST)
	$(call stamp,$(RTL) $(EQUIV_LAYOUT_NETLIST) scripts/remove_ports.py,$(PARAMETERS) $(SCAN_OUTPUTS) \
	  $(FUNCTIONAL_MODE) $(EQUIV_LAYOUT_BUDGET) $(value reference) $(value prove))

$(EQUIV_LAYOUT_RESULT): $(EQUIV_LAYOUT_DIR)/inputs.sha
	$(call reference,$(TOP),$(EQUIV_LAYOUT_DIR),$(RTL),$(PARAMETERS),$(SCAN_OUTPUTS))
	python3 scripts/remove_ports.py $(EQUIV_LAYOUT_NETLIST) --top $(TOP) $(addprefix --port ,$(SCAN_OUTPUTS)) \
	  -o $(EQUIV_LAYOUT_DIR)/netlist.v
	$(call prove,$(TOP),$(BUILD_ROOT),$(EQUIV_LAYOUT_DIR:build/%=%)/job.yaml,$(EQUIV_LAYOUT_DIR:build/%=%)/reference.v,$(EQUIV_LAYOUT_DIR:build/%=%)/netlist.v,$(SYNTH_DIR:build/%=%)/stages,$(FUNCTIONAL_MODE),$(EQUIV_LAYOUT_BUDGET))

# Placed timing at the slow corner
report: $(LAYOUT_DIR)/report_place.txt
	@cat $<

$(LAYOUT_DIR)/report.sha: FORCE $(LAYOUT_DIR)/6_stitch.odb $(LAYOUT_SDC)
	$(call stamp,flow/setup.tcl flow/report.tcl $(LAYOUT_DIR)/6_stitch.odb $(LAYOUT_SDC),$(LAYOUT_ENV))

$(LAYOUT_DIR)/report_place.txt: $(LAYOUT_DIR)/report.sha
	$(LAYOUT_ENV) $(call pnr,flow/report.tcl,$(LAYOUT_DIR)/report.log)

# Pictures of the layout and of the global route's congestion
# Placed: the DEF and map of the global route stage. Routed: the final DEF and the
# map of the routing stage's global route.
.PHONY: routed-pictures

# $(call pictures,PREFIX,STAGE,MAP)
define pictures
$(LAYOUT_DIR)/$(1)_pictures.sha: FORCE $(LAYOUT_DIR)/$(2).def
	$$(call stamp,flow/setup.tcl flow/pictures.tcl $(LAYOUT_DIR)/$(2).def $(LAYOUT_DIR)/$(3),$$(LAYOUT_ENV))

$(LAYOUT_DIR)/$(1)_congestion.png: $(LAYOUT_DIR)/$(1)_pictures.sha
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(2) PICTURE_MAP=$(3) PICTURE_PREFIX=$(1) $$(LAYOUT_ENV) \
	  $$(OPENROAD) -no_init -exit flow/pictures.tcl > $(LAYOUT_DIR)/$(1)_pictures.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1)_pictures.log; exit 1; }
	@grep "^picture:" $(LAYOUT_DIR)/$(1)_pictures.log
endef

$(eval $(call pictures,place,7_grt,7_grt_congestion.map))
$(eval $(call pictures,routed,final,9_route_congestion.map))

pictures: $(LAYOUT_DIR)/place_congestion.png
routed-pictures: $(LAYOUT_DIR)/routed_congestion.png

$(LAYOUT_DIR)/7_grt.def: $(LAYOUT_DIR)/7_grt.odb ;
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/spares.csv: $(LAYOUT_DIR)/10_final.odb ;

# Active and metal fill
# Filler shapes go into the top cell of a copy of the final GDS, on the layers under the kit's
# minimum density and in the tiles under their target. The log holds each layer's density before
# and after.
.PHONY: fill

FILLED_GDS := $(LAYOUT_DIR)/final_filled.gds

fill: $(FILLED_GDS)

$(LAYOUT_DIR)/fill.sha: FORCE $(LAYOUT_DIR)/final.gds
	$(call stamp,scripts/fill.py $(LAYOUT_DIR)/final.gds,$(THREADS))

$(FILLED_GDS): $(LAYOUT_DIR)/fill.sha
	python3 scripts/fill.py $(LAYOUT_DIR)/final.gds --threads $(THREADS) -o $@ > $(LAYOUT_DIR)/fill.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/fill.log; exit 1; }
	@grep -E "^(before|after|fill):" $(LAYOUT_DIR)/fill.log

# The kit's DRC in tiles
# The sign-off's drc check runs the kit's main deck over the whole die, and on a block of this size
# it leaves out the extra rules, which the kit's maximal deck holds. This check runs the maximal deck
# over the whole final GDS, cut into tiles with margins, and fails on any marker (scripts/drc_tiles.py).
.PHONY: drc-tiles

DRC_JOBS ?= $(THREADS)
DRC_TILES_GDS ?= $(LAYOUT_DIR)/final.gds
DRC_TILES_DIR ?= $(LAYOUT_DIR)/drc_tiles

drc-tiles: $(DRC_TILES_DIR).txt
	@tail -n 1 $<

$(DRC_TILES_DIR).sha: FORCE $(DRC_TILES_GDS)
	$(call stamp,scripts/drc_tiles.py $(DRC_TILES_GDS),$(PDK_ROOT))

$(DRC_TILES_DIR).txt: $(DRC_TILES_DIR).sha
	rm -rf $(DRC_TILES_DIR)
	python3 scripts/drc_tiles.py $(DRC_TILES_GDS) --top $(TOP) --out $(DRC_TILES_DIR) --jobs $(DRC_JOBS) > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Spare cells against their map, the chains and the final layout
.PHONY: spare-check

spare-check: $(LAYOUT_DIR)/spare_check.txt
	@cat $<

$(LAYOUT_DIR)/spare_check.txt: $(LAYOUT_DIR)/10_final.odb scripts/spare_check.py
	python3 scripts/spare_check.py --map $(LAYOUT_DIR)/spares.csv --def $(LAYOUT_DIR)/final.def \
	  --chains $(LAYOUT_DIR)/6_stitch_chains.txt > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Clock trees at both corners on extracted wires: insertion, port-register spread, SRAM lead
.PHONY: clock-report

EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CLOCK_REPORTS := $(LAYOUT_DIR)/clock_report_slow.txt $(LAYOUT_DIR)/clock_report_fast.txt

clock-report: $(CLOCK_REPORTS)
	@cat $^

$(LAYOUT_DIR)/clock_report_%.txt: $(LAYOUT_DIR)/10_final.odb scripts/clock_report.tcl tools/layout.tcl $(FUNC_SDC) $(OWN_PENDING)
	CHECK_DB=$(LAYOUT_DIR)/final.odb CHECK_SDC=$(firstword $(FUNC_SDC)) CHECK_CORNER=$* CHECK_RULES=$(EXTRACTION_RULES) \
	  CHECK_PENDING=$(OWN_PENDING) CHECK_OUT=$@.new $(call pnr,scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_report_$*.log)
	mv $@.new $@

# Slack on the paths that revision B0 changes, at the slow and fast corners
.PHONY: b0-paths
B0_PATH_REPORTS := $(LAYOUT_DIR)/b0_paths_slow.tsv $(LAYOUT_DIR)/b0_paths_fast.tsv

b0-paths: $(B0_PATH_REPORTS)
	@cat $^

$(LAYOUT_DIR)/b0_paths_%.tsv: $(LAYOUT_DIR)/10_final.odb scripts/b0_paths.tcl tools/layout.tcl $(FUNC_SDC)
	CHECK_DB=$(LAYOUT_DIR)/final.odb CHECK_SDC=$(firstword $(FUNC_SDC)) CHECK_CORNER=$* CHECK_RULES=$(EXTRACTION_RULES) \
	  CHECK_OUT=$@.new $(call pnr,scripts/b0_paths.tcl,$(LAYOUT_DIR)/b0_paths_$*.log)
	mv $@.new $@

# Floorplan targets on the placed layout
floorplan-check: $(LAYOUT_DIR)/floorplan_check.txt
	@cat $<

FLOORPLAN_CHECK_INPUTS := scripts/floorplan_check.tcl $(wildcard flow/*.tcl) $(OWN_PENDING) $(LAYOUT_NETLIST) $(LAYOUT_DIR)/6_stitch.def \
  $(LAYOUT_DIR)/7_grt.guide $(LAYOUT_DIR)/7_grt_congestion.map

$(LAYOUT_DIR)/floorplan_check.sha: FORCE $(LAYOUT_DIR)/7_grt.odb
	$(call stamp,$(FLOORPLAN_CHECK_INPUTS),$(OUTLINE))

$(LAYOUT_DIR)/floorplan_check.txt: $(LAYOUT_DIR)/floorplan_check.sha
	CHECK_DEF=$(LAYOUT_DIR)/6_stitch.def CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_GUIDE=$(LAYOUT_DIR)/7_grt.guide \
	  CHECK_MAP=$(LAYOUT_DIR)/7_grt_congestion.map CHECK_FLOW=flow CHECK_PENDING=$(OWN_PENDING)$(if $(OUTLINE), CHECK_OUTLINE=$(OUTLINE)) \
	  $(OPENROAD) -no_init -exit scripts/floorplan_check.tcl > $@.log 2>&1 \
	  || { grep -E "^(PASS|OPEN|FAIL)|^floorplan check" $@.log; exit 1; }
	grep -E "^(PASS|OPEN|FAIL)|^floorplan check" $@.log > $@

# Capacity probe: the global route's capacity cuts alone on the placed layout, and the lines of gcells
# that they cut far deeper than their neighbours, which the checker fails on
capacity-probe: $(LAYOUT_DIR)/capacity_probe.txt
	@cat $<

CAPACITY_PROBE_INPUTS := scripts/capacity_probe.tcl flow/capacity.tcl flow/setup.tcl tools/layout.tcl \
  $(LAYOUT_SDC) $(LAYOUT_DIR)/6_stitch.def

$(LAYOUT_DIR)/capacity_probe.sha: FORCE $(LAYOUT_DIR)/6_stitch.odb
	$(call stamp,$(CAPACITY_PROBE_INPUTS),$(LAYOUT_ENV))

$(LAYOUT_DIR)/capacity_probe.map: $(LAYOUT_DIR)/capacity_probe.sha
	$(LAYOUT_ENV) CHECK_OUT=$@.new CHECK_WALLS=$(LAYOUT_DIR)/capacity_probe.walls.new \
	  $(call pnr,scripts/capacity_probe.tcl,$(LAYOUT_DIR)/capacity_probe.log)
	mv $(LAYOUT_DIR)/capacity_probe.walls.new $(LAYOUT_DIR)/capacity_probe.walls
	mv $@.new $@

$(LAYOUT_DIR)/capacity_probe.txt: $(LAYOUT_DIR)/capacity_probe.map scripts/capacity_lines.py
	python3 scripts/capacity_lines.py $< --walls $(LAYOUT_DIR)/capacity_probe.walls > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Continuous integration: every step, with a closing count of passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: show-build-root
show-build-root:
	@echo '$(BUILD_ROOT)'

# Four-state reset check of the synthesized netlist
.PHONY: reset-x

RESET_X_DIR := build/reset_x
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_RESULT := $(RESET_X_DIR)/result.txt

reset-x: $(RESET_X_RESULT)
	@cat $<

$(RESET_X_DIR)/inputs.sha: FORCE | $(RESET_X_NETLIST)
	$(call stamp,tb/reset_x_tb.sv tb/reset_x.f $(RESET_X_NETLIST),$(PDK_ROOT) $(value reset_x_simulate))

$(RESET_X_RESULT): $(RESET_X_DIR)/inputs.sha
	$(call reset_x_simulate,reset_x_tb,tb/reset_x.f,$(RESET_X_NETLIST),$(RESET_X_DIR)/reset_x.log)
	tail -n 2 $(RESET_X_DIR)/reset_x.log > $@

# Scan shift through every chain of the layout netlist
.PHONY: scan-shift

SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_NETLIST ?= $(LAYOUT_DIR)/7_grt.v
SCAN_SHIFT_CHAINS ?= $(LAYOUT_DIR)/6_stitch_chains.txt
SCAN_SHIFT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/$(SRAM).v
SCAN_SHIFT_RESULT := $(SCAN_SHIFT_DIR)/scan_shift.txt

scan-shift: $(SCAN_SHIFT_RESULT)
	@cat $<

$(SCAN_SHIFT_DIR)/inputs.sha: FORCE | $(SCAN_SHIFT_NETLIST)
	$(call stamp,$(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) scripts/scan_chains.py tb/scan_shift_tb.sv,$(SCAN_SHIFT_MODELS) \
	  $(value scan_shift_simulate))

$(SCAN_SHIFT_RESULT): $(SCAN_SHIFT_DIR)/inputs.sha
	python3 scripts/scan_chains.py $(SCAN_SHIFT_CHAINS) --netlist $(SCAN_SHIFT_NETLIST) -o $(SCAN_SHIFT_DIR)/scan_chains.svh
	$(call scan_shift_simulate,scan_shift_tb,$(SCAN_SHIFT_MODELS) $(SCAN_SHIFT_NETLIST) tb/scan_shift_tb.sv,$(SCAN_SHIFT_DIR),$(SCAN_SHIFT_DIR)/scan_shift.log)
	grep -E "^ *[0-9]+  (clk|rx_clk)|^chain|^BENCH" $(SCAN_SHIFT_DIR)/scan_shift.log > $@

# Routed layout against its targets: router markers, unrouted nets, slack on extracted wires
.PHONY: route-check

route-check: $(LAYOUT_DIR)/10_final.odb scripts/route_check.py $(OWN_PENDING)
	python3 scripts/route_check.py $(LAYOUT_DIR)/9_eco_drc.rpt --final-log $(LAYOUT_DIR)/10_final.log \
	  --def $(LAYOUT_DIR)/final.def --pending $(OWN_PENDING)

# Sign-off
# The whole layout from a clean checkout to GDS, the project's own checks, then the sign-off
# command on every check in both modes. Its verdict is the last line of its output.
.PHONY: signoff own-checks

own-checks: equiv equiv-layout reset-x scan-shift floorplan-check capacity-probe route-check spare-check clock-report routed-pictures drc-tiles

signoff: own-checks
	signoff run signoff/monohull.toml -j $(THREADS) --record
	$(MAKE) --no-print-directory signoff-b0
	$(MAKE) --no-print-directory signoff-c0

# Revision B0 on the signed-off A0 layout: the ECO with its own checks, the XOR, the proof, the changed
# paths' slack, then the sign-off command on B0's configuration
.PHONY: signoff-b0 b0-checks
b0-checks: eco-b0 xor-b0 drc-tiles-b0 equiv-b0 b0-synth b0-eco-paths b0-paths

signoff-b0: b0-checks
	signoff run signoff/monohull_b0.toml -j $(THREADS) --record

# Revisions B0 and C0 and the hand-off views
include eco/b0.mk eco/eco.mk c0/c0.mk handoff.mk
