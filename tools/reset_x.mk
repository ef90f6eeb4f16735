# Four-state reset check of a netlist

# $(call reset_x_simulate,TOP,FILELIST,NETLIST,LOG): runs the reset check in four states on the kit's models and
# NETLIST. Specify blocks are left out, so the netlist runs at zero delay without timing checks, and the SRAM model
# is its functional view. Every register starts unknown. A run passes when the simulator exits 0 and the log ends
# in BENCH PASS.
reset_x_simulate = PDK_ROOT=$(PDK_ROOT) $(SIMULATOR) sim --top $(1) --seed 1 -nospecify -DFUNCTIONAL \
  --timescale 1ns/1ps -f $(2) $(3) > $(4) 2>&1 && [ "$$(tail -n 1 $(4))" = "BENCH PASS" ] || { tail -n 30 $(4); exit 1; }
