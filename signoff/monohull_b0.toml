# Revision B0, the metal-only respin of A0, against the same limits
include = "signoff/monohull.limits.toml"

# The patched copy that make b0-source writes, with its paths relocated from the root
design = "build/b0/src/design.json"

[files]
synth = "build/b0/synth/monohull.v"
def = "build/b0/eco/final.def"
gds = "build/b0/eco/final.gds"

# The respin changes metal and vias only: every A0 cell keeps its master and place, and the clock
# tree, pins and outline stay as they are.
[frozen]
start = "build/flow/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The layout is made with the kit's own technology LEF, whose via rules the flow's grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rbk_fifo.rd_ptr_gray_q", "u_rbk_fifo.wr_ptr_gray_q", "u_rec_fifo*.rd_ptr_gray_q", "u_rec_fifo*.wr_ptr_gray_q"]
stages = 3
reason = "FIFO pointers cross in Gray code, one bit changing per step, through three stages"

[[crossing]]
scheme = "qualified"
from = ["u_rbk_fifo.mem_q", "u_rec_fifo*.mem_q"]
reason = "FIFO words are read only after the synchronized write pointer covers them, so they are held while read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage_q", "u_rec_mem_rst_sync.stage_q", "u_rst_carry.stage_q", "u_rec_write_rst_sync.stage_q", "u_rbk_write_rst_sync.stage_q"]
reason = "the core reset pin asserts at once and is released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_rst_sync.stage_q", "u_rbk_mem_rst_sync.stage_q", "u_rx_rst_carry.stage_q", "u_rec_write_rst_sync.stage_q", "u_rbk_write_rst_sync.stage_q"]
reason = "the receiver reset pin asserts at once and is released through a synchronizer in each domain that it clears"

# The kit's extra rules are left out above 10,000 cells, as at a release.
[decks]
extra_rules = false
