# ============================================================================
# eco.mk -- release 1.2, a metal-only change on release 1.1's top
# ============================================================================

.PHONY: eco-sources synth-eco eco-start layout-eco gds-eco signoff-eco eco-layers ci-eco picture-eco

# Release 1.1's sources and flow stay as they are, so that make still builds
# 1.1. The change to the RTL, model and testbench is a patch, applied to a
# copy under the build folder, and the layout change is a script on 1.1's
# routed top.
ECO_PATCH   := eco/release_1_2.patch
ECO_DIR     := $(BUILD)/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_LAYOUT  := $(BUILD)/layout_eco
ECO_RECORD  := checks/release_1_1_base_layers.txt
ECO_COPIED  := design.json $(sort $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*'))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The case files are written again by the patched generator
SUM_FILES_eco-sources := $(ECO_COPIED) $(ECO_PATCH) eco/eco_design.py
SUM_TEXT_eco-sources  := $(shell python3 --version)
$(ECO_DESIGN): $(ECO_DIR)/eco-sources.sum
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp --parents $(ECO_COPIED) $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	cd $(ECO_TREE) && python3 model/make_cases.py --quiet
	python3 eco/eco_design.py $(ECO_TREE) > $@

eco-sources: $(ECO_DESIGN)

ECO_TOP_RTL := $(addprefix $(ECO_TREE)/,$(TOP_RTL))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# Its netlist is what the ECO's netlist is proved against; the layout takes
# no cell from it
ECO_NETLIST := $(ECO_DIR)/synth/froe_tcd.v

SUM_FILES_synth-eco := $(ECO_TOP_RTL) $(sort $(wildcard constraints/froe_tcd/*.sdc)) \
                       tools/synth.tcl tools/tools.mk $(KIT_SLOW_LIBS) $(KIT_LEFS)
SUM_TEXT_synth-eco  := $(SYNTH_VERSION)
$(ECO_DIR)/synth-eco.sum: $(ECO_DESIGN)

$(ECO_NETLIST): $(ECO_DIR)/synth-eco.sum
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,froe_tcd,$(@D),constraints/froe_tcd/flow.sdc,$(ECO_TOP_RTL))

synth-eco: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

# The start must be release 1.1's top: every cell's master, place and
# orientation is compared with the record written from 1.1's layout
$(ECO_LAYOUT)/start.txt: $(TOP_LAYOUT)/$(TOP_FINAL).def $(ECO_RECORD) checks/base_layers.py
	mkdir -p $(@D)
	python3 checks/base_layers.py compare --record $(ECO_RECORD) $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

eco-start: $(ECO_LAYOUT)/start.txt

# ----------------------------------------------------------------------------
# Metal ECO
# ----------------------------------------------------------------------------

ECO_ENV := ECO_START=$(TOP_LAYOUT)/$(TOP_FINAL).odb LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_NETLIST=$(ECO_NETLIST) \
           LAYOUT_SDC=$(TOP_SDC) ENGINE_LAYOUT_DIR=$(ENGINE_LAYOUT) LAYOUT_PINS=$(TOP_PINS)

SUM_FILES_eco-layout := $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ECO_LAYOUT)/start.txt $(TOP_SCENES) \
                        flow/froe_tcd/metal_eco.tcl
SUM_TEXT_eco-layout  := $(PNR_SUM_TEXT)
$(ECO_LAYOUT)/eco-layout.sum: $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ECO_LAYOUT)/start.txt

$(ECO_LAYOUT)/eco.odb $(ECO_LAYOUT)/eco.def &: $(ECO_LAYOUT)/eco-layout.sum
	$(ECO_ENV) $(PNR) flow/froe_tcd/metal_eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1

layout-eco: $(ECO_LAYOUT)/eco.odb

ECO_GDS := $(ECO_LAYOUT)/froe_tcd.gds

SUM_FILES_eco-gds := $(ECO_LAYOUT)/eco.odb $(ENGINE_GDS) $(TOP_SETUP) \
                     flow/froe_tcd/gds.tcl flow/froe_tcd/merge_gds.py
SUM_TEXT_eco-gds  := $(PNR_SUM_TEXT) $(shell klayout -v)
$(ECO_LAYOUT)/eco-gds.sum: $(ECO_LAYOUT)/eco.odb $(ENGINE_GDS)

$(ECO_GDS): $(ECO_LAYOUT)/eco-gds.sum
	LAYOUT_FINAL=eco ENGINE_GDS=$(ENGINE_GDS) $(ECO_ENV) $(PNR) flow/froe_tcd/gds.tcl \
	  > $(ECO_LAYOUT)/gds.log 2>&1

gds-eco: $(ECO_GDS)

# Sign-off of the ECO
signoff-eco: $(ECO_GDS) $(ECO_NETLIST)
	signoff run signoff/froe_tcd_eco.toml

# ----------------------------------------------------------------------------
# Mask layers
# ----------------------------------------------------------------------------

# Metal1 to Metal5 and Via1 to Via4 may differ from release 1.1's GDS; the
# cells, the base layers and the top metals may not
ECO_LAYERS := 8/0 19/0 10/0 29/0 30/0 49/0 50/0 66/0 67/0

eco-layers: $(ECO_GDS)
	mkdir -p $(BUILD)/checks_eco
	python3 checks/gds_layers.py $(TOP_GDS) $(ECO_GDS) $(addprefix --allow ,$(ECO_LAYERS)) \
	  > $(BUILD)/checks_eco/layers.txt; status=$$?; cat $(BUILD)/checks_eco/layers.txt; exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-eco: $(ECO_DESIGN)
	signoff run signoff/froe_tcd_eco.toml --only lock,design,bench --out $(CI_OUT)/froe_tcd_eco

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The spine strip of the ECO's top with the macros, the two spare groups in
# use, the metal revision and the register block alone
ECO_PICTURE := runs/pictures/eco_spares.png

SUM_FILES_eco-picture := $(ECO_LAYOUT)/eco.def $(ENGINE_LAYOUT)/tcd_engine.lef flow/picture.tcl $(FLOW_LIB)
$(ECO_LAYOUT)/eco-picture.sum: $(ECO_LAYOUT)/eco.def

$(ECO_PICTURE): $(ECO_LAYOUT)/eco-picture.sum
	mkdir -p $(@D)
	$(call draw_picture,$(ECO_LAYOUT)/eco.def,$@,0,$(TOP_LEFS),$(ENGINE_LAYOUT)/tcd_engine.lef,0.4 0.6,\
	  spare_g00_* spare_g01_* u_metal_revision.* u_packet_decoder.* u_registers.*)

picture-eco: $(ECO_PICTURE)
