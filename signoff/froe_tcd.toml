# ============================================================================
# froe_tcd.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/froe_tcd.limits.toml"
design  = "design.json"

# The final stage; -D final=route judges the layout before the ECO, and
# -D layout=build/layout_top/trial the metal revision trial
[vars]
final  = "eco"
layout = "build/layout_top"

[files]
synth = "build/synth/froe_tcd/froe_tcd.v"
def   = "$layout/$final.def"
gds   = "$layout/froe_tcd.gds"

# The layout is made with the kit's own technology LEF, as the engine's is,
# whose via rules (viaTop1Array, viaTop2Array) and TopMetal1 pitch and
# spacing differ from the flow platform's copy
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The kit's standard-cell Liberty at every corner, as for the engine:
# synthesis, layout and the flat timing read it. The flow platform's older
# copy (0.1.3) has no pin capacitance ranges and reads the top's worst
# crossing about 0.24 ns better (Liberty record in runs/).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Each rail enters at its ten TopMetal2 taps, five on the north edge and
# five on the south, and nowhere else. The points are the tap centres that
# the grid script draws on the 3065.76 x 1753.92 um die; a new die moves them.
[power]
sources.VDD = [["TopMetal2", 290.88, 2.00], ["TopMetal2", 902.88, 2.00], ["TopMetal2", 1514.88, 2.00], ["TopMetal2", 2126.88, 2.00], ["TopMetal2", 2738.88, 2.00],
               ["TopMetal2", 290.88, 1751.92], ["TopMetal2", 902.88, 1751.92], ["TopMetal2", 1514.88, 1751.92], ["TopMetal2", 2126.88, 1751.92], ["TopMetal2", 2738.88, 1751.92]]
sources.VSS = [["TopMetal2", 308.88, 2.00], ["TopMetal2", 920.88, 2.00], ["TopMetal2", 1532.88, 2.00], ["TopMetal2", 2144.88, 2.00], ["TopMetal2", 2756.88, 2.00],
               ["TopMetal2", 308.88, 1751.92], ["TopMetal2", 920.88, 1751.92], ["TopMetal2", 1532.88, 1751.92], ["TopMetal2", 2144.88, 1751.92], ["TopMetal2", 2756.88, 1751.92]]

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

[[mode]]
name = "capture"
sdc  = ["constraints/froe_tcd/capture.sdc"]

# Ports the specification gives no budget: static mode pins, BIST results and
# scan, each against a register row at the die edge
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Macros
# Each SRAM runs on the testbench's own model, which behaves as the kit's and
# can hold one cell stuck when the faults run asks for it
[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# The engine's own whole run on this GDS is found under build/signoff
[[macro]]
name   = "tcd_engine"
lef    = "build/layout/tcd_engine.lef"
gds    = "build/layout/tcd_engine.gds"
lib    = { slow = "build/layout/tcd_engine_slow.lib", typical = "build/layout/tcd_engine_typ.lib", fast = "build/layout/tcd_engine_fast.lib" }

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

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst_n"]
modes  = ["capture"]
reason = "in capture the bypass muxes of u_core_reset, u_rx_reset, u_count_reset and the engines' reset stages (gen_engine_reset) drive the reset pins of both domains straight from the ports, which the tester holds high through every capture cycle, so no reset edge reaches a register. Each is bounded to one core period by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_stage.run_flag", "u_input_stage.run_mature", "u_output_stage.pcs_valid",
          "u_reorder_read.tag_fault", "u_rx_count.rx_gray"]
reason = "the run flags into the read side, the decision valid and the tag fault into the status register, and the Gray-coded receive count into the core side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_input_stage.output_start", "u_input_stage.run_parity"]
to     = ["u_reorder_read.held_start", "u_reorder_read.parity"]
modes  = ["func", "bist"]
reason = "R0 and the run parity are held by the core side while the run flag is high. The read side loads its copy of R0 only while its synchronized run flag is low and holds it while the flag is high, and takes the parity only behind that flag, so the seek that follows is timed on rx_clk alone"

[[crossing]]
scheme = "qualified"
from   = ["u_input_stage.output_start", "u_input_stage.run_parity"]
to     = ["u_reorder_read.held_start", "u_reorder_read.parity"]
modes  = ["capture"]
reason = "the read side loads its copy of R0 while its synchronized run flag is low and takes the run parity only behind that flag. A scanned state need not hold them, but the tester pulses core_clk and rx_clk in separate capture cycles at least one core period apart, so they have settled at every rx_clk edge, and set_max_delay bounds them to one core period"

[[crossing]]
scheme = "other"
from   = ["u_reorder_ram0.u_macro.B_DOUT", "u_reorder_ram1.u_macro.B_DOUT"]
to     = ["u_reorder_ram0.b_capture", "u_reorder_ram1.b_capture"]
modes  = ["func", "bist"]
reason = "the BIST row is clocked only by the gated BIST clock, which runs only while BIST holds port B on that same clock, so its data never come from the rx_clk side; in functional mode the clock is stopped"

[[crossing]]
scheme = "other"
from   = ["u_reorder_ram0.u_macro.B_DOUT", "u_reorder_ram1.u_macro.B_DOUT"]
to     = ["u_reorder_ram0.b_capture", "u_reorder_ram1.b_capture"]
modes  = ["capture"]
reason = "test_mode opens the BIST gate in capture, so the row can sample B_DOUT launched by rx_clk. The tester pulses core_clk and rx_clk in separate capture cycles at least one core period apart, and set_max_delay bounds the path to one core period, so the word has settled at the row's edge"

# Coverage
[[coverage.exclude]]
module = "tcd_packet_decoder"
text   = ["default: begin"]
reason = "the state register holds one of its five codes from reset on, so the three unused codes are never reached"

