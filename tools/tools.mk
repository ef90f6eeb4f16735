# Tool commands and the recipes that run them

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIGNOFF_SDC_DIR := /opt/signoff

# Cells kept out of synthesis: fill, decap, antenna and bus-holder cells, hold-only delay cells,
# three-state drivers, latches, the clock gate without test enable, and the scan flops, which the
# flow swaps in after the floorplan.
SYNTH_DONT_USE := sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold \
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* \
  sg13g2_lgcp_1 sg13g2_sdf*

SYNTH_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
SYNTH_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)

# $(call synthesize,TOP,OUT,SDC,FILES,PARAMETERS,RESETS): writes OUT/TOP.v, reports, stages and the log
synthesize = mkdir -p $(2) && $(SYNTHESIS) tools/synth.tcl top $(1) out $(2) sdc $(3) sdc_dir $(SIGNOFF_SDC_DIR) \
  files "$(4)" parameters "$(5)" resets "$(6)" libs "$(SYNTH_LIBS)" lefs "$(SYNTH_LEFS)" \
  dont_use "$(SYNTH_DONT_USE)" threads $(THREADS) > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# $(call reference,TOP,OUT,FILES,PARAMETERS[,PORTS]): the RTL as word-level cells for the equivalence check,
# without the output PORTS
reference = mkdir -p $(2) && $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(4)) \
  $(addprefix --remove-port ,$(5)) --findings $(2)/reference.findings -o $(2)/reference.v $(3) > $(2)/reference.log 2>&1 \
  || { tail -n 30 $(2)/reference.log; exit 1; }

# $(call prove,TOP,ROOT,JOB,REFERENCE,NETLIST,STAGES[,CONSTANTS[,BUDGET]]): proves NETLIST equal to REFERENCE.
# The checker refuses links and inputs in its own folder, so it runs in ROOT, entered with cd -P so that a linked
# build folder gives way to the real one, with every path below it. Both clocks are listed. With two clocks the rule
# against pulses on clocks and resets is off, which leaves those to the crossings check. CONSTANTS holds inputs at
# a value for the whole proof (scan_en=0), and BUDGET is the wall time in seconds, an hour unless given. Only exit 0
# passes; a proof left open exits 2 and fails.
prove = printf '%s\n' \
  "input_paths:" \
  "  - ['$(4)', '$(4).boxes']" \
  "  - ['$(5)', '$(4).boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'rx_clk']" \
  "control_rule: off" \
  "hints: ['$(6)']" \
  $(if $(7),"constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(7))))}") \
  "threads: $(THREADS)" \
  "budget_wall_s: $(or $(8),3600)" \
  "report_json: $(dir $(3))equivalence.json" \
  > $(2)/$(3) \
  && cd -P $(2) && $(EQUIVALENCE) --config $(3) > $(dir $(3))equivalence.log 2>&1 \
  || { tail -n 30 $(2)/$(dir $(3))equivalence.log; exit 1; }

# Layout stages
# Each stage is one Tcl script in flow/, run by the router, which exits at its end.
PNR := laypnr
# $(call pnr,SCRIPT,LOG): runs one layout stage's script and keeps its log
pnr = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# Simulation
# $(call simulate,TOP,FILELIST,SEED): compiles and runs one bench run in four states; plusargs follow
SIMULATOR := poppy
simulate = $(SIMULATOR) sim -f $(2) --top $(1) --seed $(3)

include tools/reset_x.mk tools/scan_shift.mk
