# ============================================================================
# tcd_engine.toml -- sign-off configuration of the engine partition
# ============================================================================

include = "signoff/tcd_engine.limits.toml"
design  = "designs/tcd_engine.json"

# The final stage; -D final=route judges the layout before the ECO
[vars]
final = "eco"

[files]
synth = "build/synth/tcd_engine/tcd_engine.v"
def   = "build/layout/$final.def"
gds   = "build/layout/tcd_engine.gds"

# The layout is made with the kit's own technology LEF, whose via rules
# (viaTop1Array, viaTop2Array) and TopMetal1 pitch and spacing differ from
# the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tcd_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcd_engine/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tcd_engine/bist.sdc"]

# Ports the specification leaves to the partition: each faces a register row
# of the top, which keeps 40% of the period
[[timing.port]]
name      = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Macros
# Each SRAM runs on the testbench's own model, which behaves as the kit's and
# can hold one cell stuck when the faults run asks for it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# The top's reorder buffer, for the chip bench that tests the engine
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after placement"

# Crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["func", "bist"]
reason = "the top's core reset, already released on core_clk by its synchronizer (u_core_reset), so every engine register sees a synchronous release; bounded to one period by set_max_delay"
