# ============================================================================
# froe_tcd.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/froe_tcd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/froe_tcd/froe_tcd.v"
def   = "build/layout_top/place.def"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/froe_tcd/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/froe_tcd/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/froe_tcd/bist.sdc"]

# Ports the specification gives no budget: static mode pins, BIST results and
# scan, each against a register row at the die edge
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tcd_engine"
lef  = "build/layout/tcd_engine.lef"
lib  = { slow = "build/layout/tcd_engine_slow.lib", typical = "build/layout/tcd_engine_typ.lib", fast = "build/layout/tcd_engine_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n"]
modes  = ["func", "bist"]
reason = "board resets, asserted asynchronously and released by a synchronizer in each domain"
