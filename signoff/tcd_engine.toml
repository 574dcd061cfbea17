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

# Liberty: the kit's files (cells revision 0.1.4) at every corner, as
# synthesis, layout and the flat timing read them. The flow platform's older
# copy (0.1.3) has no pin capacitance ranges and reads setup about 150 ps
# better (Liberty record in runs/).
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

[[mode]]
name = "capture"
sdc  = ["constraints/tcd_engine/capture.sdc"]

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
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# The top's reorder buffer, for the chip bench that tests the engine
[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after placement"

# Benches
# The chip bench reaches the engine through the top's ports and counts for
# coverage and mutants beside the engine's own bench. Kit cells that only the
# top instantiates come from the bench's own models.
[[extra_bench]]
top      = "tcd_tb"
files    = ["rtl/top/froe_tcd.sv", "rtl/top/tcd_bist_controller.sv",
            "rtl/top/tcd_input_stage.sv", "rtl/top/tcd_output_stage.sv",
            "rtl/top/tcd_packet_decoder.sv", "rtl/top/tcd_registers.sv",
            "rtl/top/tcd_reorder_ram.sv", "rtl/top/tcd_reorder_read.sv",
            "rtl/top/tcd_reorder_write.sv", "rtl/top/tcd_rx_count.sv",
            "rtl/top/tcd_slicer.sv", "rtl/top/tcd_window_unit.sv",
            "rtl/top/tcd_metal_revision.sv",
            "tb/cells/sg13g2_tiehi.v", "tb/cells/sg13g2_tielo.v", "tb/cells/sg13g2_buf_1.v",
            "tb/tcd_case_pkg.sv", "tb/tcd_bist_driver.sv", "tb/tcd_cfg_link.sv",
            "tb/tcd_ffe_model.sv", "tb/tcd_reset_driver.sv", "tb/tcd_run_tracker.sv",
            "tb/tcd_scoreboard.sv", "tb/tcd_tb.sv"]
plusargs = ["+test=workload +revision=0x0500", "+test=resets", "+test=config +revision=0x0500",
            "+test=restarts", "+test=gaps", "+test=bist", "+test=count", "+test=overrun",
            "+test=stress", "+test=faults", "+test=quiet",
            "+divider=13,15 +test=workload,windows,config,resets,gaps,startloss +revision=0x0500"]
