# Scan shift simulation of a layout netlist

# $(call scan_shift_simulate,TOP,FILES,INCLUDE_DIR,LOG): runs the scan shift bench in four states on FILES, the kit's
# models and the netlist first. Specify blocks are left out, so the netlist runs at zero delay without timing checks,
# and the SRAM model is its functional view. A run passes when the simulator exits 0 and the log ends in BENCH PASS.
scan_shift_simulate = $(SIMULATOR) sim --top $(1) --seed 1 -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
  +incdir+$(3) $(2) > $(4) 2>&1 && [ "$$(tail -n 1 $(4))" = "BENCH PASS" ] || { tail -n 30 $(4); exit 1; }
