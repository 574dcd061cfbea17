# ============================================================================
# checks.mk -- checks that the sign-off command leaves out
# ============================================================================

.PHONY: classes checks checks-engine checks-top checks-faults \
        check-scan check-reset check-flat check-ir check-trunk check-netlist \
        check-scan-engine check-scan-top check-reset-rtl check-reset-engine check-reset-top \
        check-flat-engine check-flat-top check-ir-engine check-ir-top \
        check-trunk-engine check-trunk-top check-netlist-engine check-netlist-top check-antenna-top \
        check-boundary-fault check-sram-hold-fault check-reset-clear-fault check-antenna-faults check-spares check-spares-engine check-spares-top \
        check-chip-netlist chip-netlists check-chip-bench check-chip-scan check-chip-reset check-chip-sdf \
        bench-sim

CHECK_DIR := $(or $(BUILD),build)/checks

# Sign-off runs of both levels
CHECK_ENGINE_RUN := $(or $(BUILD),build)/signoff/tcd_engine
CHECK_TOP_RUN    := $(or $(BUILD),build)/signoff/froe_tcd
CHECK_ENGINE_V   := $(CHECK_ENGINE_RUN)/layout/final.v
CHECK_TOP_V      := $(CHECK_TOP_RUN)/layout/final.v
CHECK_ENGINES    := u_engine0 u_engine1 u_engine2 u_engine3

# Kit views
CHECK_KIT        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_TECH_LEF   = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_CELL_LEF   = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CHECK_TYP_LIB    = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_ENGINE_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_TOP_MEMORIES    := $(CHECK_ENGINE_MEMORIES) RM_IHPSG13_2P_256x16_c2_bm_bist

# The engine's views for the top
CHECK_ENGINE_LEF := $(or $(BUILD),build)/layout/tcd_engine.lef
CHECK_ENGINE_LIB := $(or $(BUILD),build)/layout/tcd_engine_typ.lib

# Supply of the typical corner, at which sign-off runs the power analysis
CHECK_SUPPLY := 1.20

# The top's sign-off configuration, whose [power] sources the IR check reads
CHECK_TOP_CONFIG := signoff/froe_tcd.toml

checks: checks-engine checks-top check-chip-netlist power-breakdown
checks-engine: check-scan-engine check-reset-rtl check-reset-engine check-flat-engine check-ir-engine \
               check-trunk-engine check-netlist-engine check-spares-engine
checks-top: check-scan-top check-reset-top check-flat-top check-ir-top check-trunk-top check-netlist-top \
            check-antenna-top check-spares-top

check-scan: check-scan-engine check-scan-top
check-reset: check-reset-rtl check-reset-engine check-reset-top
check-flat: check-flat-engine check-flat-top
check-ir: check-ir-engine check-ir-top
check-trunk: check-trunk-engine check-trunk-top
check-netlist: check-netlist-engine check-netlist-top
check-spares: check-spares-engine check-spares-top

# $(call check_ready,RUN)
check_ready = python3 checks/run_ready.py $(1)

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

# Cells from the typical Liberty, which leaves out the clock gate
$(CHECK_DIR)/cells/liberty_cells.v: $(CHECK_TYP_LIB)
	mkdir -p $(@D)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@.body'
	{ echo '`timescale 1ns/1ps'; cat $@.body; } > $@ && rm $@.body

# $(call check_models,MEMORIES)
check_models = $(CHECK_DIR)/cells/liberty_cells.v tb/cells/sg13g2_slgcp_1.v \
	$(foreach memory,$(1),$(CHECK_KIT)/sg13g2_sram/verilog/$(memory).v) \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call check_sim,TOP,DIR,WORD): run DIR/files.f, and pass only on the bench's WORD PASS line
check_sim = { timeout 900 $(call simulate,$(1),$(2)/files.f,$(2)/sim.log); status=$$?; \
	grep -E '^$(3) ' $(2)/sim.log | tail -25; \
	[ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2)/sim.log; }

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

CHECK_SCAN_HOLD := --hold scan_en=1 --hold test_mode=1 --hold core_rst_n=1
CHECK_ENGINE_CHAINS := $(or $(BUILD),build)/layout/scan_chains.txt
CHECK_TOP_CHAINS    := $(or $(BUILD),build)/layout_top/scan_chains.txt

check-scan-engine: $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_ready,$(CHECK_ENGINE_RUN))
	python3 checks/scan_shift.py --top tcd_engine --netlist $(CHECK_ENGINE_V) \
	  --chains $(CHECK_ENGINE_CHAINS) $(CHECK_SCAN_HOLD) \
	  $(addprefix --models ,$(call check_models,$(CHECK_ENGINE_MEMORIES))) --out $(CHECK_DIR)/scan_engine
	$(call check_sim,scan_shift_tb,$(CHECK_DIR)/scan_engine,SCAN)

# $(call check_scan_top,TOP_NETLIST,ENGINE_NETLIST,TOP_CHAINS,ENGINE_CHAINS,DIR)
# Engine e's chains are top bits 4e to 4e + 3.
check_scan_top = python3 checks/scan_shift.py --top froe_tcd --netlist $(1) --netlist $(2) \
	  --chains $(3) $(foreach offset,0 4 8 12,--chains $(4):$(offset)) \
	  $(CHECK_SCAN_HOLD) --hold rx_rst_n=1 \
	  $(addprefix --models ,$(call check_models,$(CHECK_TOP_MEMORIES))) --out $(5) && \
	$(call check_sim,scan_shift_tb,$(5),SCAN)

check-scan-top: $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	$(call check_scan_top,$(CHECK_TOP_V),$(CHECK_ENGINE_V),$(CHECK_TOP_CHAINS),$(CHECK_ENGINE_CHAINS),$(CHECK_DIR)/scan_top)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# $(call check_list,DIR,FILES)
check_list = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f

check-reset-rtl: $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_list,$(CHECK_DIR)/reset_rtl,$(call check_models,$(CHECK_TOP_MEMORIES)) $(TOP_RTL) checks/reset_top_tb.sv)
	$(call check_sim,reset_top_tb,$(CHECK_DIR)/reset_rtl,RESET)

check-reset-engine: $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_list,$(CHECK_DIR)/reset_engine,$(call check_models,$(CHECK_ENGINE_MEMORIES)) \
	  $(CHECK_ENGINE_V) checks/reset_engine_tb.sv)
	$(call check_sim,reset_engine_tb,$(CHECK_DIR)/reset_engine,RESET)

check-reset-top: $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	$(call check_list,$(CHECK_DIR)/reset_top,$(call check_models,$(CHECK_TOP_MEMORIES)) \
	  $(CHECK_TOP_V) $(CHECK_ENGINE_V) checks/reset_top_tb.sv)
	$(call check_sim,reset_top_tb,$(CHECK_DIR)/reset_top,RESET)

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

# $(call check_flat,DIR): every mode at both corners with the FLAT_* settings
# exported by the caller, and a summary of the results
check_flat = mkdir -p $(1) && rm -f $(1)/*.txt && status=0; \
	for mode in func shift bist capture; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_RESULT=$(1)/$${mode}_$$corner.txt \
	    timeout 1800 $(PNR) checks/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^FLAT' $(1)/$${mode}_$$corner.log || { echo "FLAT ERROR: $$mode $$corner gave no verdict"; status=1; }; \
	done; done; \
	cat $(1)/*_slow.txt $(1)/*_fast.txt > $(1)/summary.txt 2>/dev/null; cat $(1)/summary.txt; exit $$status

check-flat-engine:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	export FLAT_TOP=tcd_engine FLAT_NETLISTS='$(CHECK_ENGINE_V)' FLAT_SDC_DIR=constraints/tcd_engine \
	  FLAT_PARASITICS='=$(CHECK_ENGINE_RUN)/parasitics/@CORNER@.spef' \
	  FLAT_MEMORIES='$(CHECK_ENGINE_MEMORIES)'; \
	$(call check_flat,$(CHECK_DIR)/flat_engine)

# Each engine copy reads the engine's parasitics under its instance name.
CHECK_TOP_PARASITICS := =$(CHECK_TOP_RUN)/parasitics/@CORNER@.spef \
	$(foreach engine,$(CHECK_ENGINES),$(engine)=$(CHECK_ENGINE_RUN)/parasitics/@CORNER@.spef)

# The engines' reset and BIST enable pins, whose paths both levels time. In
# shift and capture the reset bypass drives the reset pins from the
# core_rst_n port, whose hold the top drops as an asynchronous input, so the
# paths are reported in func and bist.
CHECK_FLAT_THROUGH       := u_engine*/core_rst_n u_engine*/mbist_en
CHECK_FLAT_THROUGH_MODES := func bist

# Each engine pin class against the engine's port budget at the slow corner,
# written to boundary_MODE_slow.txt, in the modes of the reset pins above.
# The scan ports carry chain data only in shift, at 40 ns, where both
# levels' sign-off time them, so their classes are listed and not judged in
# func and bist.
CHECK_FLAT_BOUNDARY_MODES   := func bist
CHECK_FLAT_BOUNDARY_UNTIMED := input/scan output/scan

# Each reset and the outputs that take their reset values from it
CHECK_FLAT_RESET_CLEAR := rx_rst_n=pcs_* core_rst_n=cfg_in_ready,cfg_out_valid,cfg_out_data*,mbist_done,mbist_fail

check-flat-top:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	export FLAT_TOP=froe_tcd FLAT_NETLISTS='$(CHECK_TOP_V) $(CHECK_ENGINE_V)' FLAT_SDC_DIR=constraints/froe_tcd \
	  FLAT_PARASITICS='$(CHECK_TOP_PARASITICS)' FLAT_MEMORIES='$(CHECK_TOP_MEMORIES)' \
	  FLAT_RESET_CLEAR='$(CHECK_FLAT_RESET_CLEAR)' \
	  FLAT_THROUGH='$(CHECK_FLAT_THROUGH)' FLAT_THROUGH_MODES='$(CHECK_FLAT_THROUGH_MODES)' \
	  FLAT_BOUNDARY='$(CHECK_ENGINES)' FLAT_BOUNDARY_MODES='$(CHECK_FLAT_BOUNDARY_MODES)' \
	  FLAT_BOUNDARY_UNTIMED='$(CHECK_FLAT_BOUNDARY_UNTIMED)'; \
	$(call check_flat,$(CHECK_DIR)/flat_top)

# ----------------------------------------------------------------------------
# IR drop and current density
# ----------------------------------------------------------------------------

# The currents scale to the workload's peak over one block period
check-ir-engine: peak-engine
	$(call check_ready,$(CHECK_ENGINE_RUN))
	python3 checks/ir_em.py $(CHECK_ENGINE_RUN) --level engine --tech-lef $(CHECK_TECH_LEF) --volts $(CHECK_SUPPLY) \
	  --peak $(CHECK_DIR)/peak_engine.json --macro-lef $(CHECK_CELL_LEF) $(foreach memory,$(CHECK_ENGINE_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef) \
	  --report $(CHECK_DIR)/ir_engine.txt

# $(call check_ir_top,RUN): the top's drop adds to the engine's, and each engine
# draws the power of its own run at its pins
check_ir_top = python3 checks/ir_em.py $(1) --level top --tech-lef $(CHECK_TECH_LEF) --volts $(CHECK_SUPPLY) \
	  --config $(CHECK_TOP_CONFIG) --abstract tcd_engine --peak $(CHECK_DIR)/peak_top.json \
	  --macro-lef $(CHECK_CELL_LEF) $(CHECK_ENGINE_LEF) \
	    $(foreach memory,$(CHECK_TOP_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef)

check-ir-top: check-ir-engine peak-top
	$(call check_ready,$(CHECK_TOP_RUN))
	$(call check_ir_top,$(CHECK_TOP_RUN)) --inner $(CHECK_DIR)/ir_engine.txt --report $(CHECK_DIR)/ir_top.txt

# ----------------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------------

# In the engine the trunk is the port's net and the root buffer's.
check-trunk-engine:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	python3 checks/clock_trunk.py $(CHECK_ENGINE_RUN) --tech-lef $(CHECK_TECH_LEF) --levels 2 \
	  --cell-lef $(CHECK_CELL_LEF) $(foreach memory,$(CHECK_ENGINE_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef) \
	  --liberty $(CHECK_TYP_LIB) --report $(CHECK_DIR)/trunk_engine.txt

# At the top it is every net from the pin to the engines' clock pins.
check-trunk-top: check-trunk-engine
	$(call check_ready,$(CHECK_TOP_RUN))
	python3 checks/clock_trunk.py $(CHECK_TOP_RUN) --tech-lef $(CHECK_TECH_LEF) --blocks tcd_engine \
	  --cell-lef $(CHECK_CELL_LEF) $(CHECK_ENGINE_LEF) \
	    $(foreach memory,$(CHECK_TOP_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef) \
	  --liberty $(CHECK_TYP_LIB) $(CHECK_ENGINE_LIB) --report $(CHECK_DIR)/trunk_top.txt

# ----------------------------------------------------------------------------
# Antennas across the engines' edges
# ----------------------------------------------------------------------------

# The engine abstract has no diffusion, so a top net into an engine can
# break the antenna rule in the GDS while the router's check passes. The
# kit's deck counts a diode that only a higher metal joins, and so misses
# most of these. Its copy here counts no diode on a net whose ratio it
# judges. It takes about eight minutes on the top.
CHECK_ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
CHECK_TOP_GDS := $(or $(BUILD),build)/layout_top/froe_tcd.gds

# $(call check_antenna,GDS,DIR). The deck reads a relative report path from
# the layout's folder, so both paths are absolute.
check_antenna = mkdir -p $(2) && \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(CHECK_ANTENNA_DECKS)'|" $(CHECK_ANTENNA_DECKS)/antenna.drc \
	  > $(2)/strict.drc && \
	grep -qF "put('has_diode', 0)" $(2)/strict.drc && grep -qF 'area(d) > 0.16 ? 0 : area(' $(2)/strict.drc && \
	grep -qF '{ "d" => diode, var =>' $(2)/strict.drc && \
	{ timeout 3600 klayout -b -r $(2)/strict.drc -rd input=$(abspath $(1)) -rd topcell=froe_tcd \
	    -rd report=$(abspath $(2))/antenna.lyrdb -rd threads=4 > $(2)/antenna.log 2>&1; \
	  python3 checks/antenna_report.py $(2)/antenna.lyrdb --log $(2)/antenna.log --top froe_tcd \
	    --summary $(2)/summary.txt; }

check-antenna-top:
	$(call check_ready,$(CHECK_TOP_RUN))
	rm -rf $(CHECK_DIR)/antenna_top
	$(call check_antenna,$(CHECK_TOP_GDS),$(CHECK_DIR)/antenna_top)

# ----------------------------------------------------------------------------
# Spare cells and open outputs
# ----------------------------------------------------------------------------

# Twenty groups in the engine, all on core_clk; eight at the top, two of them
# on rx_clk, and eight diode clusters
CHECK_SPARES_ENGINE := --groups 20 --clock core_clk=20
CHECK_SPARES_TOP    := --groups 8 --diodes 8 --clock core_clk=6 --clock rx_clk=2

# $(call check_spares,NETLIST,CHAINS,LEFS,OPTIONS,REPORT)
check_spares = python3 checks/spare_cells.py $(1) --chains $(2) $(addprefix --lef ,$(CHECK_CELL_LEF) $(3)) \
	$(4) $(if $(5),--report $(5))

check-spares-engine:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_spares,$(CHECK_ENGINE_V),$(CHECK_ENGINE_CHAINS), \
	  $(foreach memory,$(CHECK_ENGINE_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef), \
	  $(CHECK_SPARES_ENGINE),$(CHECK_DIR)/spares_engine.txt)

check-spares-top:
	$(call check_ready,$(CHECK_TOP_RUN))
	$(call check_spares,$(CHECK_TOP_V),$(CHECK_TOP_CHAINS), \
	  $(CHECK_ENGINE_LEF) $(foreach memory,$(CHECK_TOP_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef), \
	  $(CHECK_SPARES_TOP),$(CHECK_DIR)/spares_top.txt)

# ----------------------------------------------------------------------------
# Function of the final netlist
# ----------------------------------------------------------------------------

check-netlist-engine:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	python3 checks/netlist_function.py --engine-bench $(CHECK_ENGINE_RUN) $(CHECK_DIR)/netlist_engine.txt

check-netlist-top:
	$(call check_ready,$(CHECK_TOP_RUN))
	python3 checks/netlist_function.py $(CHECK_TOP_RUN) $(CHECK_DIR)/netlist_top.txt

# ----------------------------------------------------------------------------
# Whole chip: the top's final netlist with the engine's in all four places
# ----------------------------------------------------------------------------

CHIP_DIR           := $(CHECK_DIR)/chip
CHIP_ENGINE_LAYOUT := $(or $(BUILD),build)/layout
CHIP_TOP_LAYOUT    := $(or $(BUILD),build)/layout_top
CHIP_FINAL         := eco
CHIP_TOP_SUM       := $(CHIP_TOP_LAYOUT)/top-$(CHIP_FINAL).sum
CHIP_TOP_CHAINS    := $(CHIP_TOP_LAYOUT)/scan_chains.txt
CHIP_ENGINE_V      := $(CHIP_DIR)/tcd_engine.v
CHIP_TOP_V         := $(CHIP_DIR)/froe_tcd.v
# Time limit of one whole-chip run, in seconds. The run of both dividers
# holds the start-loss case too and took over 900 s with routed delays.
CHIP_TIMEOUT       := 2400

# Options of the bench's plan, such as another design description
# (--design=FILE, which the timed runs' wrapper reads for the clock period)
CHIP_PLAN :=

# The bench's own macro models, which take its memory faults
CHIP_MODELS := $(CHECK_DIR)/cells/liberty_cells.v tb/cells/sg13g2_slgcp_1.v $(sort $(wildcard tb/models/*.v))

check-chip-netlist: check-chip-bench check-chip-scan check-chip-reset check-chip-sdf

# $(call chip_netlist,LAYOUT,TOP,MEMORIES,BLOCK_LEFS,NETLIST)
chip_netlist = NETLIST_DEF=$(1)/$(CHIP_FINAL).def NETLIST_TOP=$(2) NETLIST_MEMORIES='$(3)' \
	NETLIST_BLOCK_LEFS='$(4)' NETLIST_OUT=$(5) $(PNR) checks/write_netlist.tcl > $(basename $(5)).log 2>&1 || \
	{ grep -E 'ERROR' $(basename $(5)).log; exit 1; }

# Netlists of the final layouts. The top must have been laid out against the
# engine's current abstract, or the two netlists are of different chips.
chip-netlists:
	mkdir -p $(CHIP_DIR)
	grep -q "^$$(sha256sum < $(CHIP_ENGINE_LAYOUT)/tcd_engine.lef | cut -d' ' -f1) " \
	  $(CHIP_TOP_SUM) || \
	  { echo "CHIP ERROR: $(CHIP_TOP_LAYOUT) was laid out against another $(CHIP_ENGINE_LAYOUT)/tcd_engine.lef"; exit 1; }
	$(call chip_netlist,$(CHIP_ENGINE_LAYOUT),tcd_engine,$(CHECK_ENGINE_MEMORIES),,$(CHIP_ENGINE_V))
	$(call chip_netlist,$(CHIP_TOP_LAYOUT),froe_tcd,$(CHECK_TOP_MEMORIES),$(CHIP_ENGINE_LAYOUT)/tcd_engine.lef,$(CHIP_TOP_V))

# $(call bench_run,DIR): DIR/files.f, with the exit code and the start and end
# times in DIR/status
bench_run = start=$$(date +%s.%N); \
	timeout $(CHIP_TIMEOUT) $(call simulate,tcd_tb,$(1)/files.f,$(1)/sim.log); \
	echo "$$? $$start $$(date +%s.%N)" > $(1)/status

# $(call chip_bench,DIR,TOP_NETLIST,ENGINE_NETLIST,PLAN_OPTIONS)
chip_bench = tests=$$(python3 checks/bench_runs.py plan $(1) $(4) \
	  $(addprefix --file ,$(CHIP_MODELS) $(2) $(3)) --bench-file checks/chip_monitor.sv) || exit 1; \
	for test in $$tests; do $(call bench_run,$(1)/$$test); done; \
	python3 checks/bench_runs.py judge $(1) --chip --word CHIP

# Every run of the bench; the workload's figures and the BIST results are
# checked beside the bench's own verdicts.
check-chip-bench: chip-netlists $(CHECK_DIR)/cells/liberty_cells.v
	$(call chip_bench,$(CHIP_DIR)/bench,$(CHIP_TOP_V),$(CHIP_ENGINE_V),$(CHIP_PLAN))

check-chip-scan: chip-netlists $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_scan_top,$(CHIP_TOP_V),$(CHIP_ENGINE_V),$(CHIP_TOP_CHAINS),\
	  $(CHIP_ENGINE_LAYOUT)/scan_chains.txt,$(CHIP_DIR)/scan)

check-chip-reset: chip-netlists $(CHECK_DIR)/cells/liberty_cells.v
	$(call check_list,$(CHIP_DIR)/reset,$(call check_models,$(CHECK_TOP_MEMORIES)) \
	  $(CHIP_TOP_V) $(CHIP_ENGINE_V) checks/reset_top_tb.sv)
	$(call check_sim,reset_top_tb,$(CHIP_DIR)/reset,RESET)

# ----------------------------------------------------------------------------
# Whole chip with the delays of the sign-off parasitics
# ----------------------------------------------------------------------------

# The signed-off netlists, since the parasitics name their nets, with the
# kit's cell models and their timing checks, at the slow corner with max RC
# and at the fast corner with min RC. Each corner has its own folder and
# verdict, and both must pass.
CHIP_SDF_DIR     := $(CHIP_DIR)/timed
CHIP_SDF_CORNERS := slow fast
# divider=13 picks the run that plays its cases at both dividers
CHIP_SDF_TESTS   := workload bist faults divider=13
CHIP_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Sign-off's name of each corner, as in its parasitics and figures
CHIP_CORNER_slow := slow_1p08V_125C
CHIP_CORNER_typ  := typ_1p20V_25C
CHIP_CORNER_fast := fast_1p32V_m40C

# Only a synchronizer's first stage may see its input change inside its window.
# Its data checks are taken off the top's SDF, so that such a sample gives the
# old or the new value, as a resolved flop does, and not an unknown that the
# logic behind the synchronizer could hold.
CHIP_SYNC_STAGES := \.stage1(\$$\w*)?$$

# Latest arrival of a reset's clear at a register's output after the pin, in
# ps: the core reset through its synchronizer, the top's reset tree, an
# engine's reset stage and the engine's tree (flat timing of release 2.2 with
# the clear arcs timed, u_engine0's survivor BIST address, 7.59 ns at the
# slow corner and 3.74 ns at the fast one). The judge lengthens the window
# of a register with an asynchronous reset by it.
CHIP_CLEAR_DELAY_slow := 7600
CHIP_CLEAR_DELAY_fast := 3750
CHIP_SYNC_CELLS  := \.stage1\$$

# $(call chip_sdf,TOP,NETLIST,RUN,BLOCK_LIBS,MEMORIES,SDF,CORNER)
chip_sdf = SDF_CORNER=$(7) SDF_TOP=$(1) SDF_NETLIST=$(2) SDF_PARASITICS=$(3)/parasitics/$(CHIP_CORNER_$(7)).spef \
	SDF_BLOCK_LIBS='$(4)' SDF_MEMORIES='$(5)' SDF_OUT=$(6) $(PNR) checks/write_sdf.tcl > $(basename $(6)).log 2>&1 || \
	{ grep -E 'ERROR' $(basename $(6)).log; exit 1; }

# $(call chip_sdf_scopes,SDF_DIR): the engine's SDF in each of its four places
chip_sdf_scopes = tcd_tb.dut.u_chip=$(1)/froe_tcd.sdf \
	$(foreach engine,$(CHECK_ENGINES),tcd_tb.dut.u_chip.$(engine)=$(1)/tcd_engine.sdf)

# $(call bench_run_timed,SDF_DIR,DIR): a timed run, with its list of violations
bench_run_timed = start=$$(date +%s.%N); \
	timeout $(CHIP_TIMEOUT) $(call simulate_timed,tcd_tb,$(2)/files.f,$(2)/sim.log,$(call chip_sdf_scopes,$(1))); \
	echo "$$? $$start $$(date +%s.%N)" > $(2)/status; \
	$(call timing_violations,$(2)/sim.log) > $(2)/violations.txt || rm -f $(2)/violations.txt

# $(call chip_timed_setup,DIR,TOP_RUN,CORNER,TESTS,PLAN_OPTIONS): both SDF files
# of one corner, a place-and-route session each, the wrapper and the runs' file lists.
# The bench changes its inputs at the clock ports, while their budgets are
# counted from the mean clock arrival inside, so the inputs are delayed by
# that corner's arrival.
chip_timed_setup = rm -rf $(1) && mkdir -p $(1) && \
	$(call chip_sdf,tcd_engine,$(CHECK_ENGINE_V),$(CHECK_ENGINE_RUN),,$(CHECK_ENGINE_MEMORIES),$(1)/tcd_engine.sdf,$(3)) && \
	$(call chip_sdf,froe_tcd,$(CHECK_TOP_V),$(2),$(CHIP_ENGINE_LAYOUT)/tcd_engine_$(3).lib,\
	  $(CHECK_TOP_MEMORIES),$(1)/froe_tcd_checked.sdf,$(3)) && \
	python3 checks/sdf_sync_checks.py $(1)/froe_tcd_checked.sdf --instance '$(CHIP_SYNC_CELLS)' \
	  --expect $$(grep -o '\\[^ ]*$(CHIP_SYNC_CELLS)[A-Za-z0-9_]* ' $(CHECK_TOP_V) | sort -u | wc -l) \
	  --out $(1)/froe_tcd.sdf && \
	python3 checks/chip_wrapper.py $(CHECK_TOP_V) --report $(2)/report.json \
	  --figure clock_arrival_core_clk_func_$(CHIP_CORNER_$(3))_ns $(filter --design=%,$(5)) \
	  $(addprefix --keep ,core_clk rx_clk core_rst_n rx_rst_n) --out $(1) && \
	python3 checks/bench_runs.py plan $(1) $(addprefix --test ,$(4))$(if $(5), $(5)) \
	  $(addprefix --file ,$(CHIP_CELL_MODELS) $(sort $(wildcard tb/models/*.v)) $(1)/froe_tcd_routed.v \
	    $(1)/froe_tcd_wrapper.v $(CHECK_ENGINE_V)) --bench-file checks/chip_monitor.sv > /dev/null

# $(call chip_timed_runs,DIR,CORNER): every planned run, then the corner's
# verdict. A corner without a plan fails as having no planned runs.
chip_timed_runs = for test in $$(cat $(1)/plan.txt 2>/dev/null); do $(call bench_run_timed,$(1),$(1)/$$test); done; \
	python3 checks/bench_runs.py judge $(1) --chip --word "TIMED $(2)" --allowed-violations '$(CHIP_SYNC_STAGES)' \
	  --clear-delay $$(case $(2) in slow) echo $(CHIP_CLEAR_DELAY_slow);; fast) echo $(CHIP_CLEAR_DELAY_fast);; esac)

# $(call chip_timed,DIR,TOP_RUN,CORNER,TESTS,PLAN_OPTIONS): one corner alone
chip_timed = $(call chip_timed_setup,$(1),$(2),$(3),$(4),$(5)) && { $(call chip_timed_runs,$(1),$(3)); }

# The SDF files are written one session at a time at full threads. The
# corners' runs then go side by side at SIM_SIDE_THREADS each, with their
# tables printed in turn.
check-chip-sdf:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	$(foreach corner,$(CHIP_SDF_CORNERS),( $(call chip_timed_setup,$(CHIP_SDF_DIR)_$(corner),$(CHECK_TOP_RUN),$(corner),\
	  $(CHIP_SDF_TESTS),$(CHIP_PLAN)) ) || echo "CHIP ERROR: no timed runs at $(corner)";)
	pids=; for corner in $(CHIP_SDF_CORNERS); do \
	  { $(call chip_timed_runs,$(CHIP_SDF_DIR)_$$corner,$$corner); } > $(CHIP_SDF_DIR)_$$corner.txt 2>&1 & \
	  pids="$$pids $$!"; done; \
	set -- $$pids; failed=; for corner in $(CHIP_SDF_CORNERS); do \
	  wait $$1 || failed="$$failed $$corner"; shift; echo "-- $$corner"; cat $(CHIP_SDF_DIR)_$$corner.txt; done; \
	if [ -n "$$failed" ]; then echo "TIMED FAIL:$$failed"; exit 1; fi; echo "TIMED PASS"

# ----------------------------------------------------------------------------
# The bench's runs on the RTL in the simulator
# ----------------------------------------------------------------------------

# The same runs in Verilator, as sign-off makes them, are the reference for
# the decisions checked and the figures.
BENCH_SIM_DIR := $(CHECK_DIR)/bench_sim

bench-sim:
	rm -rf $(BENCH_SIM_DIR) && mkdir -p $(BENCH_SIM_DIR)
	BENCH_BUILD=$(BENCH_SIM_DIR)/reference tb/run_bench.sh > $(BENCH_SIM_DIR)/reference.txt; \
	  cat $(BENCH_SIM_DIR)/reference.txt
	tests=$$(python3 checks/bench_runs.py plan $(BENCH_SIM_DIR)/runs --rtl \
	  $(addprefix --file ,$(sort $(wildcard tb/cells/*.v tb/models/*.v)))) || exit 1; \
	for test in $$tests; do $(call bench_run,$(BENCH_SIM_DIR)/runs/$$test); done; \
	python3 checks/bench_runs.py judge $(BENCH_SIM_DIR)/runs --reference $(BENCH_SIM_DIR)/reference

# ----------------------------------------------------------------------------
# Each check on a copy with one fault, which it must fail
# ----------------------------------------------------------------------------

CHECK_FAULTS := $(CHECK_DIR)/faults

# $(call check_fails,COMMANDS): the commands must end in failure
check_fails = if ( $(1) ); then echo "FAULT MISSED"; exit 1; else echo "FAULT FOUND"; fi

checks-faults: $(CHECK_DIR)/cells/liberty_cells.v chip-netlists peak-engine
	rm -rf $(CHECK_FAULTS) && mkdir -p $(CHECK_FAULTS)

# Scan: a chain cut, and two chains crossed
	python3 checks/faults.py cut-scan $(CHECK_ENGINE_V) $(CHECK_ENGINE_CHAINS) 1 200 $(CHECK_FAULTS)/scan_cut.v
	$(call check_fails,python3 checks/scan_shift.py --top tcd_engine --netlist $(CHECK_FAULTS)/scan_cut.v \
	  --chains $(CHECK_ENGINE_CHAINS) $(CHECK_SCAN_HOLD) \
	  $(addprefix --models ,$(call check_models,$(CHECK_ENGINE_MEMORIES))) --out $(CHECK_FAULTS)/scan_cut && \
	  $(call check_sim,scan_shift_tb,$(CHECK_FAULTS)/scan_cut,SCAN))
	python3 checks/faults.py swap-scan $(CHECK_ENGINE_V) $(CHECK_ENGINE_CHAINS) 0 3 100 $(CHECK_FAULTS)/scan_swap.v
	$(call check_fails,python3 checks/scan_shift.py --top tcd_engine --netlist $(CHECK_FAULTS)/scan_swap.v \
	  --chains $(CHECK_ENGINE_CHAINS) $(CHECK_SCAN_HOLD) \
	  $(addprefix --models ,$(call check_models,$(CHECK_ENGINE_MEMORIES))) --out $(CHECK_FAULTS)/scan_swap && \
	  $(call check_sim,scan_shift_tb,$(CHECK_FAULTS)/scan_swap,SCAN))

# Reset: cfg_in_ready without its reset in the RTL, dec_valid without it in the netlist
	sed '/if (!rst_n) begin/,/end/{/cfg_in_ready *<=/d}' rtl/top/tcd_packet_decoder.sv > $(CHECK_FAULTS)/tcd_packet_decoder.sv
	! cmp -s rtl/top/tcd_packet_decoder.sv $(CHECK_FAULTS)/tcd_packet_decoder.sv
	$(call check_fails,$(call check_list,$(CHECK_FAULTS)/reset_rtl,$(call check_models,$(CHECK_TOP_MEMORIES)) \
	  $(subst rtl/top/tcd_packet_decoder.sv,$(CHECK_FAULTS)/tcd_packet_decoder.sv,$(TOP_RTL)) checks/reset_top_tb.sv) && \
	  $(call check_sim,reset_top_tb,$(CHECK_FAULTS)/reset_rtl,RESET))
	python3 checks/faults.py drop-reset $(CHECK_ENGINE_V) 'u_traceback.dec_valid$$_DFF_PN0_' $(CHECK_FAULTS)/reset.v
	$(call check_fails,$(call check_list,$(CHECK_FAULTS)/reset_engine,$(call check_models,$(CHECK_ENGINE_MEMORIES)) \
	  $(CHECK_FAULTS)/reset.v checks/reset_engine_tb.sv) && \
	  $(call check_sim,reset_engine_tb,$(CHECK_FAULTS)/reset_engine,RESET))

# Flat timing: the root clock net a thousand times heavier, and a missing parasitics file
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  python3 checks/faults.py scale-cap $(CHECK_ENGINE_RUN)/parasitics/$$corner.spef clknet_0_core_clk 1000 \
	    $(CHECK_FAULTS)/parasitics/$$corner.spef || exit 1; done
	$(call check_fails,export FLAT_TOP=tcd_engine FLAT_NETLISTS='$(CHECK_ENGINE_V)' \
	  FLAT_SDC_DIR=constraints/tcd_engine FLAT_MEMORIES='$(CHECK_ENGINE_MEMORIES)' \
	  FLAT_PARASITICS='=$(CHECK_FAULTS)/parasitics/@CORNER@.spef'; $(call check_flat,$(CHECK_FAULTS)/flat_heavy))
	$(call check_fails,export FLAT_TOP=tcd_engine FLAT_NETLISTS='$(CHECK_ENGINE_V)' \
	  FLAT_SDC_DIR=constraints/tcd_engine FLAT_MEMORIES='$(CHECK_ENGINE_MEMORIES)' \
	  FLAT_PARASITICS='=$(CHECK_FAULTS)/missing/@CORNER@.spef'; $(call check_flat,$(CHECK_FAULTS)/flat_missing))

# Current density: every VDD current twenty times over
	mkdir -p $(CHECK_FAULTS)/ir_run/ir
	ln -s $(abspath $(CHECK_ENGINE_RUN))/layout $(abspath $(CHECK_ENGINE_RUN))/report.json $(CHECK_FAULTS)/ir_run/
	cp $(CHECK_ENGINE_RUN)/ir/VDD.voltage.csv $(CHECK_ENGINE_RUN)/ir/VSS.*.csv $(CHECK_FAULTS)/ir_run/ir/
	python3 checks/faults.py scale-current $(CHECK_ENGINE_RUN)/ir/VDD.current.csv 20 $(CHECK_FAULTS)/ir_run/ir/VDD.current.csv
	$(call check_fails,python3 checks/ir_em.py $(CHECK_FAULTS)/ir_run --level engine --tech-lef $(CHECK_TECH_LEF) \
	  --volts $(CHECK_SUPPLY) --peak $(CHECK_DIR)/peak_engine.json --macro-lef $(CHECK_CELL_LEF) \
	  $(foreach memory,$(CHECK_ENGINE_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef))

# Supply taps: the top's middle north VSS tap cut off the grid
	mkdir -p $(CHECK_FAULTS)/ir_tap/ir
	ln -s $(abspath $(CHECK_TOP_RUN))/layout $(abspath $(CHECK_TOP_RUN))/report.json $(CHECK_FAULTS)/ir_tap/
	cp $(CHECK_TOP_RUN)/ir/VDD.*.csv $(CHECK_TOP_RUN)/ir/VSS.voltage.csv $(CHECK_FAULTS)/ir_tap/ir/
	python3 checks/faults.py cut-tap $(CHECK_TOP_RUN)/ir/VSS.current.csv signoff/froe_tcd.toml VSS 7 \
	  $(CHECK_FAULTS)/ir_tap/ir/VSS.current.csv
	$(call check_fails,$(call check_ir_top,$(CHECK_FAULTS)/ir_tap))

# Trunk: the clock rule back to the minimum width on Metal5
	mkdir -p $(CHECK_FAULTS)/trunk_run/layout
	ln -s $(abspath $(CHECK_ENGINE_RUN))/parasitics $(abspath $(CHECK_ENGINE_RUN))/report.json $(CHECK_FAULTS)/trunk_run/
	python3 checks/faults.py rule-width $(CHECK_ENGINE_RUN)/layout/final.def clock_double Metal5 200 \
	  $(CHECK_FAULTS)/trunk_run/layout/final.def
	$(call check_fails,python3 checks/clock_trunk.py $(CHECK_FAULTS)/trunk_run --tech-lef $(CHECK_TECH_LEF) \
	  --levels 2 --cell-lef $(CHECK_CELL_LEF) \
	  $(foreach memory,$(CHECK_ENGINE_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef) --liberty $(CHECK_TYP_LIB))

# Open outputs: one register's output cut from its loads, in the engine's netlist
	python3 checks/faults.py tie-pin $(CHECK_ENGINE_V) 'u_traceback.dec_valid$$_DFF_PN0_' Q fault_open \
	  $(CHECK_FAULTS)/open_output.v
	$(call check_fails,$(call check_spares,$(CHECK_FAULTS)/open_output.v,$(CHECK_ENGINE_CHAINS), \
	  $(foreach memory,$(CHECK_ENGINE_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lef/$(memory).lef),$(CHECK_SPARES_ENGINE),))

# Netlist function: the BIST run on the final netlist failed
	mkdir -p $(CHECK_FAULTS)/netlist_run && ln -s $(abspath $(CHECK_ENGINE_RUN))/gatesim $(CHECK_FAULTS)/netlist_run/
	python3 checks/faults.py fail-item $(CHECK_ENGINE_RUN)/report.json final/test=bist $(CHECK_FAULTS)/netlist_run/report.json
	$(call check_fails,python3 checks/netlist_function.py $(CHECK_FAULTS)/netlist_run)

# Whole chip: engine 3 never offered a block, in the top netlist
	python3 checks/faults.py tie-pin $(CHIP_TOP_V) u_engine3 win_valid "1'b0" $(CHECK_FAULTS)/chip/froe_tcd.v
	$(call check_fails,$(call chip_bench,$(CHECK_FAULTS)/chip,$(CHECK_FAULTS)/chip/froe_tcd.v,$(CHIP_ENGINE_V),--test workload))

	$(MAKE) check-timed-fault
	$(MAKE) check-boundary-fault
	$(MAKE) check-sram-hold-fault
	$(MAKE) check-reset-clear-fault
	$(MAKE) check-antenna-faults
	$(MAKE) check-base-layers-fault
	$(MAKE) check-power-breakdown-fault
	$(MAKE) check-transient-fault
	$(MAKE) peak-faults
	@echo "FAULTS: every check failed on its fault"

# Timed chip: the rx_clk leaf net of rx_count[4] CHECK_TIMED_FAULT_SCALE times heavier,
# in the top's parasitics of the slow corner. The net is found by the register it clocks,
# because the leaf and tap numbers change with each layout. On release 2.2's layout a
# hundred and three hundred times left the run passing.
CHECK_TIMED_FAULT_SCALE := 1000

.PHONY: check-timed-fault
check-timed-fault:
	rm -rf $(CHECK_FAULTS)/timed_run && mkdir -p $(CHECK_FAULTS)/timed_run/parasitics
	ln -s $(abspath $(CHECK_TOP_RUN))/report.json $(CHECK_FAULTS)/timed_run/
	net=$$(grep -A1 'u_rx_count.rx_count\[4\]\$$_DFF_PN0_ ' $(CHECK_TOP_V) | grep -o -m1 'clknet_leaf_[0-9]*_clk_rx_tap[0-9]*') && \
	python3 checks/faults.py scale-cap $(CHECK_TOP_RUN)/parasitics/$(CHIP_CORNER_slow).spef \
	  $$net $(CHECK_TIMED_FAULT_SCALE) $(CHECK_FAULTS)/timed_run/parasitics/$(CHIP_CORNER_slow).spef
	$(call check_fails,$(call chip_timed,$(CHECK_FAULTS)/timed,$(CHECK_FAULTS)/timed_run,slow,workload))

# Engine boundary: the top's net into u_engine0's ctl_enable a hundred times
# heavier, which must put the control inputs over their budget
CHECK_BOUNDARY_FAULT := $(CHECK_FAULTS)/boundary

check-boundary-fault:
	rm -rf $(CHECK_BOUNDARY_FAULT) && mkdir -p $(CHECK_BOUNDARY_FAULT)
	net=$$(awk '/ u_engine0 \(/,/\);/' $(CHECK_TOP_V) | sed -n 's/.*\.ctl_enable(\([^)]*\)).*/\1/p') && \
	python3 checks/faults.py scale-cap $(CHECK_TOP_RUN)/parasitics/slow_1p08V_125C.spef "$$net" 100 \
	  $(CHECK_BOUNDARY_FAULT)/slow_1p08V_125C.spef
	$(call check_fails,export FLAT_TOP=froe_tcd FLAT_NETLISTS='$(CHECK_TOP_V) $(CHECK_ENGINE_V)' \
	  FLAT_SDC_DIR=constraints/froe_tcd FLAT_MEMORIES='$(CHECK_TOP_MEMORIES)' \
	  FLAT_PARASITICS='=$(CHECK_BOUNDARY_FAULT)/@CORNER@.spef $(filter-out =%,$(CHECK_TOP_PARASITICS))' \
	  FLAT_BOUNDARY='$(CHECK_ENGINES)' FLAT_MODE=func FLAT_CORNER=slow FLAT_RESULT=$(CHECK_BOUNDARY_FAULT)/func_slow.txt; \
	  timeout 1800 $(PNR) checks/flat_timing.tcl > $(CHECK_BOUNDARY_FAULT)/func_slow.log 2>&1; \
	  grep '^FLAT' $(CHECK_BOUNDARY_FAULT)/func_slow.log; \
	  ! grep -q '^FLAT FAIL: .*input class control at' $(CHECK_BOUNDARY_FAULT)/func_slow.log)

# Hold into the SRAMs: the clock leaf net of an engine's first survivor macro
# three times heavier at the fast corner, which clocks the macro later and must
# take its inputs' hold under the margin. The net is found by the macro's
# clock pin, because the leaf numbers change with each layout.
CHECK_SRAM_HOLD_FAULT := $(CHECK_FAULTS)/sram_hold

check-sram-hold-fault:
	rm -rf $(CHECK_SRAM_HOLD_FAULT) && mkdir -p $(CHECK_SRAM_HOLD_FAULT)
	net=$$(grep -o -m1 'u_survivor_store\.u_survivor0\.u_macro  *(\.A_CLK([^)]*)' $(CHECK_ENGINE_V) | sed 's/.*A_CLK(//; s/)$$//') && \
	test -n "$$net" && \
	python3 checks/faults.py scale-cap $(CHECK_ENGINE_RUN)/parasitics/fast_1p32V_m40C.spef "$$net" 3 \
	  $(CHECK_SRAM_HOLD_FAULT)/fast_1p32V_m40C.spef
	$(call check_fails,export FLAT_TOP=tcd_engine FLAT_NETLISTS='$(CHECK_ENGINE_V)' \
	  FLAT_SDC_DIR=constraints/tcd_engine FLAT_MEMORIES='$(CHECK_ENGINE_MEMORIES)' \
	  FLAT_PARASITICS='=$(CHECK_SRAM_HOLD_FAULT)/@CORNER@.spef' \
	  FLAT_MODE=func FLAT_CORNER=fast FLAT_RESULT=$(CHECK_SRAM_HOLD_FAULT)/func_fast.txt; \
	  timeout 1800 $(PNR) checks/flat_timing.tcl > $(CHECK_SRAM_HOLD_FAULT)/func_fast.log 2>&1; \
	  grep '^FLAT' $(CHECK_SRAM_HOLD_FAULT)/func_fast.log; \
	  ! grep -q '^FLAT FAIL: .*SRAM hold slack' $(CHECK_SRAM_HOLD_FAULT)/func_fast.log)

# Reset clear: the receive reset's net behind its synchronizer a thousand times
# heavier at the slow corner, which must take the clear at the pcs_ outputs
# past its limit
CHECK_RESET_CLEAR_FAULT := $(CHECK_FAULTS)/reset_clear

check-reset-clear-fault:
	rm -rf $(CHECK_RESET_CLEAR_FAULT) && mkdir -p $(CHECK_RESET_CLEAR_FAULT)
	net=$$(awk '/u_rx_reset\.u_bypass /,/\);/' $(CHECK_TOP_V) | sed -n 's/.*\.X(\([^)]*\)).*/\1/p') && \
	test -n "$$net" && \
	python3 checks/faults.py scale-cap $(CHECK_TOP_RUN)/parasitics/slow_1p08V_125C.spef "$$net" 1000 \
	  $(CHECK_RESET_CLEAR_FAULT)/slow_1p08V_125C.spef
	$(call check_fails,export FLAT_TOP=froe_tcd FLAT_NETLISTS='$(CHECK_TOP_V) $(CHECK_ENGINE_V)' \
	  FLAT_SDC_DIR=constraints/froe_tcd FLAT_MEMORIES='$(CHECK_TOP_MEMORIES)' \
	  FLAT_PARASITICS='=$(CHECK_RESET_CLEAR_FAULT)/@CORNER@.spef $(filter-out =%,$(CHECK_TOP_PARASITICS))' \
	  FLAT_RESET_CLEAR='$(CHECK_FLAT_RESET_CLEAR)' FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_RESULT=$(CHECK_RESET_CLEAR_FAULT)/func_slow.txt; \
	  timeout 1800 $(PNR) checks/flat_timing.tcl > $(CHECK_RESET_CLEAR_FAULT)/func_slow.log 2>&1; \
	  grep '^FLAT' $(CHECK_RESET_CLEAR_FAULT)/func_slow.log; \
	  ! grep -q '^FLAT FAIL: .*reset clear reaches pcs_' $(CHECK_RESET_CLEAR_FAULT)/func_slow.log)

# Antennas: the top's GDS without its antenna diodes
check-antenna-faults:
	rm -rf $(CHECK_FAULTS)/antenna && mkdir -p $(CHECK_FAULTS)/antenna
	python3 checks/faults.py gds-drop-cell $(CHECK_TOP_GDS) sg13g2_antennanp $(CHECK_FAULTS)/antenna/froe_tcd.gds
	$(call check_fails,$(call check_antenna,$(CHECK_FAULTS)/antenna/froe_tcd.gds,$(CHECK_FAULTS)/antenna))

# ----------------------------------------------------------------------------
# Metal revision trial
# ----------------------------------------------------------------------------

# A scratch copy of the final top with one metal revision bit moved to its
# tie-high on Metal2 alone: its GDS against the release's, layer by layer,
# a netlist simulation of the configuration run, which must read the new
# value, and sign-off's LVS of the edited layout. Nothing of it is released.
.PHONY: revision-trial
TRIAL_BIT := 0
TRIAL_DIR := $(TOP_LAYOUT)/trial

revision-trial: $(TOP_GDS) chip-netlists $(CHECK_DIR)/cells/liberty_cells.v
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	TRIAL_BIT=$(TRIAL_BIT) TRIAL_DIR=$(TRIAL_DIR) $(TOP_ENV) $(PNR) flow/froe_tcd/revision_trial.tcl \
	  > $(TRIAL_DIR)/trial.log 2>&1 || { tail -5 $(TRIAL_DIR)/trial.log; exit 1; }
	LAYOUT_FINAL=$(TOP_FINAL) ENGINE_GDS=$(ENGINE_GDS) $(TOP_ENV) LAYOUT_DIR=$(TRIAL_DIR) \
	  $(PNR) flow/froe_tcd/gds.tcl > $(TRIAL_DIR)/gds.log 2>&1 || { tail -5 $(TRIAL_DIR)/gds.log; exit 1; }
	python3 checks/gds_layers.py $(TOP_GDS) $(TRIAL_DIR)/froe_tcd.gds --allow 10/0 > $(TRIAL_DIR)/layers.txt; \
	  status=$$?; cat $(TRIAL_DIR)/layers.txt; exit $$status
	$(call chip_netlist,$(TRIAL_DIR),froe_tcd,$(CHECK_TOP_MEMORIES),$(ENGINE_LAYOUT)/tcd_engine.lef,$(TRIAL_DIR)/froe_tcd.v)
	$(call chip_bench,$(TRIAL_DIR)/bench,$(TRIAL_DIR)/froe_tcd.v,$(CHIP_ENGINE_V), \
	  --test config --plusarg +revision=$$(printf '0x%04x' $$((0x200 | (1 << $(TRIAL_BIT))))))
	grep -h "REVISION read" $(TRIAL_DIR)/bench/*/sim.log | sort | uniq -c
	signoff run signoff/froe_tcd.toml -D layout=$(TRIAL_DIR) --only lvs --out $(TRIAL_DIR)/signoff -j $(THREADS) \
	  > $(TRIAL_DIR)/lvs.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(TRIAL_DIR)/lvs.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS  lvs' $(TRIAL_DIR)/lvs.log

# ----------------------------------------------------------------------------
# Base layers of release 1.3
# ----------------------------------------------------------------------------

include checks/base_layers.mk

# ----------------------------------------------------------------------------
# Speed survey at another core grade
# ----------------------------------------------------------------------------

# The signed-off layouts timed flat with FROE_CORE_PERIOD, whose setup
# uncertainty (3%) and crossing bounds follow the period. This is a survey,
# not a sign-off: its failing endpoints are recorded by class, not enforced.
.PHONY: survey
SURVEY_PERIOD := 6.5
SURVEY_DIR    := $(CHECK_DIR)/survey_$(SURVEY_PERIOD)

survey_flat = mkdir -p $(1) && for mode in func bist; do \
	  FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_RESULT=$(1)/$${mode}_slow.txt FLAT_FAILING=$(1)/$${mode}_failing.txt \
	    FROE_CORE_PERIOD=$(SURVEY_PERIOD) timeout 1800 $(PNR) checks/flat_timing.tcl > $(1)/$${mode}_slow.log 2>&1; \
	  grep '^FLAT' $(1)/$${mode}_slow.log || { echo "SURVEY ERROR: $$mode gave no verdict"; exit 1; }; \
	  test -f $(1)/$${mode}_failing.txt || { echo "SURVEY ERROR: $$mode wrote no endpoint list"; exit 1; }; \
	  test -z "$$FLAT_BOUNDARY" || test -f $(1)/boundary_$${mode}_slow.txt || \
	    { echo "SURVEY ERROR: $$mode wrote no boundary table"; exit 1; }; \
	done

# The speed survey's endpoint classes on the signed-off layouts, in func and
# bist at the slow corner: endpoints, failing endpoints and worst setup slack
CLASSES_DIR := $(CHECK_DIR)/classes

classes:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	mkdir -p $(CLASSES_DIR) && rm -f $(CLASSES_DIR)/*.txt
	export FLAT_TOP=froe_tcd FLAT_NETLISTS='$(CHECK_TOP_V) $(CHECK_ENGINE_V)' FLAT_SDC_DIR=constraints/froe_tcd \
	  FLAT_PARASITICS='$(CHECK_TOP_PARASITICS)' FLAT_MEMORIES='$(CHECK_TOP_MEMORIES)' \
	  FLAT_CLASSES=checks/survey_classes.txt; \
	for mode in func bist; do \
	  FLAT_MODE=$$mode FLAT_CORNER=slow FLAT_RESULT=$(CLASSES_DIR)/$${mode}_slow.txt \
	    timeout 1800 $(PNR) checks/flat_timing.tcl > $(CLASSES_DIR)/$${mode}_slow.log 2>&1; \
	  grep '^FLAT' $(CLASSES_DIR)/$${mode}_slow.log || { echo "CLASSES ERROR: $$mode gave no verdict"; exit 1; }; \
	  test -s $(CLASSES_DIR)/classes_$${mode}_slow.txt || { echo "CLASSES ERROR: $$mode wrote no classes"; exit 1; }; \
	done
	cat $(CLASSES_DIR)/classes_*_slow.txt

survey:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	rm -rf $(SURVEY_DIR)
	export FLAT_TOP=tcd_engine FLAT_NETLISTS='$(CHECK_ENGINE_V)' FLAT_SDC_DIR=constraints/tcd_engine \
	  FLAT_PARASITICS='=$(CHECK_ENGINE_RUN)/parasitics/@CORNER@.spef' \
	  FLAT_MEMORIES='$(CHECK_ENGINE_MEMORIES)'; \
	$(call survey_flat,$(SURVEY_DIR)/engine)
	export FLAT_TOP=froe_tcd FLAT_NETLISTS='$(CHECK_TOP_V) $(CHECK_ENGINE_V)' FLAT_SDC_DIR=constraints/froe_tcd \
	  FLAT_PARASITICS='$(CHECK_TOP_PARASITICS)' FLAT_MEMORIES='$(CHECK_TOP_MEMORIES)' \
	  FLAT_BOUNDARY='$(CHECK_ENGINES)'; \
	$(call survey_flat,$(SURVEY_DIR)/top)
	python3 checks/survey.py $(SURVEY_DIR) > $(SURVEY_DIR)/survey.txt
	cat $(SURVEY_DIR)/survey.txt

# ----------------------------------------------------------------------------
# Workload power by unit, clock gate, cell class and macro
# ----------------------------------------------------------------------------

.PHONY: power-breakdown check-power-breakdown-fault

power-breakdown:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	$(call check_ready,$(CHECK_TOP_RUN))
	python3 checks/power_breakdown.py $(CHECK_ENGINE_RUN) --level engine --liberty $(CHECK_TYP_LIB) \
	  --report $(CHECK_DIR)/power_engine.txt
	python3 checks/power_breakdown.py $(CHECK_TOP_RUN) --level top --liberty $(CHECK_TYP_LIB) \
	  --report $(CHECK_DIR)/power_top.txt

# The engine's run without the power row of one survivor macro, which must put
# the tables' sums off the run's power
CHECK_POWER_FAULT := $(CHECK_FAULTS)/power_run

check-power-breakdown-fault:
	$(call check_ready,$(CHECK_ENGINE_RUN))
	rm -rf $(CHECK_POWER_FAULT) && mkdir -p $(CHECK_POWER_FAULT)/power
	ln -s $(abspath $(CHECK_ENGINE_RUN))/report.json $(abspath $(CHECK_ENGINE_RUN))/activity \
	  $(abspath $(CHECK_ENGINE_RUN))/layout $(CHECK_POWER_FAULT)/
	cp $(CHECK_ENGINE_RUN)/power/power.tcl $(CHECK_ENGINE_RUN)/power/macro*.lib $(CHECK_POWER_FAULT)/power/
	awk -F'\t' '$$2 ~ /^RM_IHPSG13_1P_/ && !dropped++ { next } { print }' \
	  $(CHECK_ENGINE_RUN)/power/instances.tsv > $(CHECK_POWER_FAULT)/power/instances.tsv
	! cmp -s $(CHECK_ENGINE_RUN)/power/instances.tsv $(CHECK_POWER_FAULT)/power/instances.tsv
	$(call check_fails,python3 checks/power_breakdown.py $(CHECK_POWER_FAULT) --level engine \
	  --liberty $(CHECK_TYP_LIB) --report $(CHECK_POWER_FAULT)/power_engine.txt; \
	  ! grep -q '^POWER-BREAKDOWN FAIL: .*table 1 sums to .*table 3 sums to' $(CHECK_POWER_FAULT)/power_engine.txt)

# ----------------------------------------------------------------------------
# Judge of the timed runs: a reset transient beyond its part's own period
# ----------------------------------------------------------------------------

.PHONY: check-transient-fault

# The divider 13 and 15 resets of release 2.0's slow run, with a sample
# buffer check 6.8 ns after an assertion in a 6.5 ns part, which the
# slowest part's 7.5 ns window would have excused. A second copy holds a
# reset register's check 14.6 ns after an assertion in a 6.5 ns part, past
# the clear delay and one period.
CHECK_TRANSIENT_FAULT := $(CHECK_FAULTS)/transient

check-transient-fault:
	rm -rf $(CHECK_TRANSIENT_FAULT) && mkdir -p $(CHECK_TRANSIENT_FAULT)
	run=divider=13,15,test=resets && mkdir $(CHECK_TRANSIENT_FAULT)/$$run && \
	  echo $$run > $(CHECK_TRANSIENT_FAULT)/plan.txt && \
	  echo "0 0 0" > $(CHECK_TRANSIENT_FAULT)/$$run/status && \
	  grep -v -e '^#' -e '^VIOLATION ' checks/transient_fault.txt > $(CHECK_TRANSIENT_FAULT)/$$run/sim.log && \
	  sed -n 's/^VIOLATION //p' checks/transient_fault.txt > $(CHECK_TRANSIENT_FAULT)/$$run/violations.txt
	$(call check_fails,python3 checks/bench_runs.py judge $(CHECK_TRANSIENT_FAULT) --chip --word "TIMED FAULT" \
	  --allowed-violations '$(CHIP_SYNC_STAGES)'; \
	  ! grep -q 'timing check tcd_tb.dut.u_chip.u_engine2.u_sample_ram.u_macro \$$setup$$' $(CHECK_TRANSIENT_FAULT)/summary.txt)
	rm -rf $(CHECK_TRANSIENT_FAULT)_register && cp -r $(CHECK_TRANSIENT_FAULT) $(CHECK_TRANSIENT_FAULT)_register
	echo '38882425 tcd_tb.dut.u_chip.u_input_stage.mature_seen$$_DFF_PN0_ $$setup' \
	  > $(CHECK_TRANSIENT_FAULT)_register/divider=13,15,test=resets/violations.txt
	$(call check_fails,python3 checks/bench_runs.py judge $(CHECK_TRANSIENT_FAULT)_register --chip --word "TIMED FAULT" \
	  --allowed-violations '$(CHIP_SYNC_STAGES)' --clear-delay $(CHIP_CLEAR_DELAY_slow); \
	  ! grep -q 'timing check tcd_tb.dut.u_chip.u_input_stage.mature_seen\$$_DFF_PN0_ \$$setup$$' \
	    $(CHECK_TRANSIENT_FAULT)_register/summary.txt)
