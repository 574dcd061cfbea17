# ============================================================================
# layout.mk -- layout stages of both levels
# ============================================================================

.PHONY: place-engine cts-engine route-engine eco-engine gds-engine views-engine signoff-engine \
        place-top check-floorplan check-floorplan-final pictures

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

FLOW_LIB     := $(sort $(wildcard flow/lib/*.tcl))
PNR_SUM_TEXT := $(PNR) $(PNR_VERSION)

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

ENGINE_LAYOUT := $(BUILD)/layout

# The outlines and pin places of release 1.0's abstracts, which the top and
# the chip hold, from their record
PIN_RECORD := checks/release_1_0_outline.json

ENGINE_SDC    := constraints/tcd_engine/flow.sdc
ENGINE_PINS   := $(ENGINE_LAYOUT)/pins.txt
ENGINE_OUTLINE := $(ENGINE_LAYOUT)/outline.txt
ENGINE_ENV    := LAYOUT_DIR=$(ENGINE_LAYOUT) LAYOUT_NETLIST=$(ENGINE_NETLIST) LAYOUT_SDC=$(ENGINE_SDC) \
                 LAYOUT_PINS=$(ENGINE_PINS) LAYOUT_OUTLINE=$(ENGINE_OUTLINE)
ENGINE_SETUP  := $(FLOW_LIB) flow/tcd_engine/setup.tcl tools/tools.mk \
                 $(sort $(wildcard constraints/tcd_engine/*.sdc))
ENGINE_PLACED := $(ENGINE_LAYOUT)/place.odb $(ENGINE_LAYOUT)/place.def \
                 $(ENGINE_LAYOUT)/tcd_engine.v $(ENGINE_LAYOUT)/scan_chains.txt
ENGINE_VIEWS  := $(ENGINE_LAYOUT)/tcd_engine.lef \
                 $(foreach corner,slow typ fast,$(ENGINE_LAYOUT)/tcd_engine_$(corner).lib)

SUM_FILES_engine-floorplan := $(ENGINE_NETLIST) $(ENGINE_SETUP) flow/tcd_engine/floorplan.tcl \
                              $(PIN_RECORD) checks/outline_pins.py
SUM_TEXT_engine-floorplan  := $(PNR_SUM_TEXT)
$(ENGINE_LAYOUT)/engine-floorplan.sum: $(ENGINE_NETLIST)

$(ENGINE_LAYOUT)/floorplan.odb: $(ENGINE_LAYOUT)/engine-floorplan.sum
	python3 checks/outline_pins.py pins --level engine --record $(PIN_RECORD) > $(ENGINE_PINS)
	python3 checks/outline_pins.py outline --level engine --record $(PIN_RECORD) > $(ENGINE_OUTLINE)
	$(ENGINE_ENV) $(PNR) flow/tcd_engine/floorplan.tcl > $(ENGINE_LAYOUT)/floorplan.log 2>&1

SUM_FILES_engine-grid := $(ENGINE_LAYOUT)/floorplan.odb $(ENGINE_SETUP) flow/tcd_engine/grid.tcl
SUM_TEXT_engine-grid  := $(PNR_SUM_TEXT)
$(ENGINE_LAYOUT)/engine-grid.sum: $(ENGINE_LAYOUT)/floorplan.odb

$(ENGINE_LAYOUT)/grid.odb: $(ENGINE_LAYOUT)/engine-grid.sum
	$(ENGINE_ENV) $(PNR) flow/tcd_engine/grid.tcl > $(ENGINE_LAYOUT)/grid.log 2>&1

SUM_FILES_engine-place := $(ENGINE_LAYOUT)/grid.odb $(ENGINE_SETUP) flow/tcd_engine/place.tcl
SUM_TEXT_engine-place  := $(PNR_SUM_TEXT)
$(ENGINE_LAYOUT)/engine-place.sum: $(ENGINE_LAYOUT)/grid.odb

$(ENGINE_PLACED) &: $(ENGINE_LAYOUT)/engine-place.sum
	$(ENGINE_ENV) $(PNR) flow/tcd_engine/place.tcl > $(ENGINE_LAYOUT)/place.log 2>&1

place-engine: $(ENGINE_PLACED)

# Clock tree
SUM_FILES_engine-cts := $(ENGINE_LAYOUT)/place.odb $(ENGINE_SETUP) flow/tcd_engine/clock.tcl
SUM_TEXT_engine-cts  := $(PNR_SUM_TEXT) $(PNR_CTS_ARGS)
$(ENGINE_LAYOUT)/engine-cts.sum: $(ENGINE_LAYOUT)/place.odb

$(ENGINE_LAYOUT)/cts.odb $(ENGINE_LAYOUT)/cts.def &: $(ENGINE_LAYOUT)/engine-cts.sum
	CTS_ARGS='$(PNR_CTS_ARGS)' $(ENGINE_ENV) $(PNR) flow/tcd_engine/clock.tcl > $(ENGINE_LAYOUT)/cts.log 2>&1

cts-engine: $(ENGINE_LAYOUT)/cts.odb

# Routing
SUM_FILES_engine-route := $(ENGINE_LAYOUT)/cts.odb $(ENGINE_SETUP) flow/tcd_engine/route.tcl
SUM_TEXT_engine-route  := $(PNR_SUM_TEXT)
$(ENGINE_LAYOUT)/engine-route.sum: $(ENGINE_LAYOUT)/cts.odb

$(ENGINE_LAYOUT)/route.odb $(ENGINE_LAYOUT)/route.def &: $(ENGINE_LAYOUT)/engine-route.sum
	$(ENGINE_ENV) $(PNR) flow/tcd_engine/route.tcl > $(ENGINE_LAYOUT)/route.log 2>&1

route-engine: $(ENGINE_LAYOUT)/route.odb

# Repair on the routed layout
SUM_FILES_engine-eco := $(ENGINE_LAYOUT)/route.odb $(ENGINE_SETUP) flow/tcd_engine/eco.tcl
SUM_TEXT_engine-eco  := $(PNR_SUM_TEXT)
$(ENGINE_LAYOUT)/engine-eco.sum: $(ENGINE_LAYOUT)/route.odb

$(ENGINE_LAYOUT)/eco.odb $(ENGINE_LAYOUT)/eco.def &: $(ENGINE_LAYOUT)/engine-eco.sum
	$(ENGINE_ENV) $(PNR) flow/tcd_engine/eco.tcl > $(ENGINE_LAYOUT)/eco.log 2>&1

eco-engine: $(ENGINE_LAYOUT)/eco.odb

# GDS, merged with the kit's cells and memories by KLayout
ENGINE_FINAL := eco
ENGINE_GDS   := $(ENGINE_LAYOUT)/tcd_engine.gds

SUM_FILES_engine-gds := $(ENGINE_LAYOUT)/$(ENGINE_FINAL).odb $(ENGINE_SETUP) flow/tcd_engine/finish.tcl
SUM_TEXT_engine-gds  := $(PNR_SUM_TEXT) $(shell klayout -v)
$(ENGINE_LAYOUT)/engine-gds.sum: $(ENGINE_LAYOUT)/$(ENGINE_FINAL).odb

$(ENGINE_GDS): $(ENGINE_LAYOUT)/engine-gds.sum
	FINISH_STEP=gds LAYOUT_FINAL=$(ENGINE_FINAL) $(ENGINE_ENV) $(PNR) flow/tcd_engine/finish.tcl \
	  > $(ENGINE_LAYOUT)/gds.log 2>&1

gds-engine: $(ENGINE_GDS)

# Sign-off's extraction of the final engine, in a run of its own. The
# flow's extraction is nominal at every corner, which put the slow view's
# outputs up to 0.24 ns early against flat timing on these parasitics.
RC_CORNERS    := slow typ fast
RC_slow       := slow_1p08V_125C
RC_typ        := typ_1p20V_25C
RC_fast       := fast_1p32V_m40C
ENGINE_RC     := $(ENGINE_LAYOUT)/rc
ENGINE_RC_SPEF := $(foreach corner,$(RC_CORNERS),$(ENGINE_RC)/parasitics/$(RC_$(corner)).spef)

SUM_FILES_engine-rc := $(ENGINE_LAYOUT)/$(ENGINE_FINAL).def signoff/tcd_engine.toml
SUM_TEXT_engine-rc  := $(shell signoff --version 2>/dev/null)
$(ENGINE_LAYOUT)/engine-rc.sum: $(ENGINE_LAYOUT)/$(ENGINE_FINAL).def

$(ENGINE_RC_SPEF) &: $(ENGINE_LAYOUT)/engine-rc.sum
	signoff run signoff/tcd_engine.toml --only parasitics --out $(ENGINE_RC) -j $(THREADS) \
	  > $(ENGINE_LAYOUT)/rc.log 2>&1 || { tail -20 $(ENGINE_LAYOUT)/rc.log; exit 1; }
	grep -q '^PASS  parasitics' $(ENGINE_LAYOUT)/rc.log

# Views for the top, one session per corner, each on that corner's
# sign-off parasitics
SUM_FILES_engine-views := $(ENGINE_LAYOUT)/$(ENGINE_FINAL).odb $(ENGINE_RC_SPEF) $(ENGINE_SETUP) \
                          flow/tcd_engine/finish.tcl
SUM_TEXT_engine-views  := $(PNR_SUM_TEXT)
$(ENGINE_LAYOUT)/engine-views.sum: $(ENGINE_LAYOUT)/$(ENGINE_FINAL).odb $(ENGINE_RC_SPEF)

$(ENGINE_VIEWS) &: $(ENGINE_LAYOUT)/engine-views.sum
	for corner in $(RC_CORNERS); do \
	  case $$corner in slow) rc=$(RC_slow);; typ) rc=$(RC_typ);; fast) rc=$(RC_fast);; esac; \
	  FINISH_STEP=views LAYOUT_FINAL=$(ENGINE_FINAL) LAYOUT_CORNER=$$corner \
	    VIEWS_SPEF=$(ENGINE_RC)/parasitics/$$rc.spef $(ENGINE_ENV) \
	    $(PNR) flow/tcd_engine/finish.tcl > $(ENGINE_LAYOUT)/views_$$corner.log 2>&1 || exit 1; \
	done

views-engine: $(ENGINE_VIEWS)

# Sign-off of the whole engine
signoff-engine: $(ENGINE_GDS) $(ENGINE_VIEWS)
	signoff run signoff/tcd_engine.toml

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_LAYOUT := $(BUILD)/layout_top
TOP_SDC    := constraints/froe_tcd/flow.sdc
TOP_PINS   := $(TOP_LAYOUT)/pins.txt
TOP_ENV    := LAYOUT_DIR=$(TOP_LAYOUT) LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) \
              ENGINE_LAYOUT_DIR=$(ENGINE_LAYOUT) LAYOUT_PINS=$(TOP_PINS)
TOP_SETUP  := $(FLOW_LIB) flow/froe_tcd/setup.tcl tools/tools.mk $(ENGINE_VIEWS) \
              $(sort $(wildcard constraints/froe_tcd/*.sdc))
TOP_PLACED := $(TOP_LAYOUT)/place.odb $(TOP_LAYOUT)/place.def \
              $(TOP_LAYOUT)/froe_tcd.v $(TOP_LAYOUT)/scan_chains.txt

SUM_FILES_top-floorplan := $(TOP_NETLIST) $(TOP_SETUP) flow/froe_tcd/floorplan.tcl $(PIN_RECORD) checks/outline_pins.py
SUM_TEXT_top-floorplan  := $(PNR_SUM_TEXT)
$(TOP_LAYOUT)/top-floorplan.sum: $(TOP_NETLIST) $(ENGINE_VIEWS)

$(TOP_LAYOUT)/floorplan.odb: $(TOP_LAYOUT)/top-floorplan.sum
	python3 checks/outline_pins.py pins --level top --record $(PIN_RECORD) > $(TOP_PINS)
	$(TOP_ENV) $(PNR) flow/froe_tcd/floorplan.tcl > $(TOP_LAYOUT)/floorplan.log 2>&1

SUM_FILES_top-grid := $(TOP_LAYOUT)/floorplan.odb $(TOP_SETUP) flow/froe_tcd/grid.tcl
SUM_TEXT_top-grid  := $(PNR_SUM_TEXT)
$(TOP_LAYOUT)/top-grid.sum: $(TOP_LAYOUT)/floorplan.odb

$(TOP_LAYOUT)/grid.odb: $(TOP_LAYOUT)/top-grid.sum
	$(TOP_ENV) $(PNR) flow/froe_tcd/grid.tcl > $(TOP_LAYOUT)/grid.log 2>&1

SUM_FILES_top-place := $(TOP_LAYOUT)/grid.odb $(TOP_SETUP) flow/froe_tcd/place.tcl
SUM_TEXT_top-place  := $(PNR_SUM_TEXT)
$(TOP_LAYOUT)/top-place.sum: $(TOP_LAYOUT)/grid.odb

$(TOP_PLACED) &: $(TOP_LAYOUT)/top-place.sum
	$(TOP_ENV) $(PNR) flow/froe_tcd/place.tcl > $(TOP_LAYOUT)/place.log 2>&1

place-top: $(TOP_PLACED)

.PHONY: cts-top route-top eco-top gds-top signoff-top picture-top

TOP_SCENES := $(TOP_SETUP) flow/froe_tcd/scenes.tcl

# Clock trunks and trees
SUM_FILES_top-cts := $(TOP_LAYOUT)/place.odb $(TOP_SCENES) flow/froe_tcd/clock.tcl
SUM_TEXT_top-cts  := $(PNR_SUM_TEXT) $(PNR_TOP_CTS_ARGS)
$(TOP_LAYOUT)/top-cts.sum: $(TOP_LAYOUT)/place.odb

$(TOP_LAYOUT)/cts.odb $(TOP_LAYOUT)/cts.def &: $(TOP_LAYOUT)/top-cts.sum
	CTS_ARGS='$(PNR_TOP_CTS_ARGS)' $(TOP_ENV) $(PNR) flow/froe_tcd/clock.tcl > $(TOP_LAYOUT)/cts.log 2>&1

cts-top: $(TOP_LAYOUT)/cts.odb

# Routing
SUM_FILES_top-route := $(TOP_LAYOUT)/cts.odb $(TOP_SCENES) flow/froe_tcd/route.tcl
SUM_TEXT_top-route  := $(PNR_SUM_TEXT)
$(TOP_LAYOUT)/top-route.sum: $(TOP_LAYOUT)/cts.odb

$(TOP_LAYOUT)/route.odb $(TOP_LAYOUT)/route.def &: $(TOP_LAYOUT)/top-route.sum
	$(TOP_ENV) $(PNR) flow/froe_tcd/route.tcl > $(TOP_LAYOUT)/route.log 2>&1

route-top: $(TOP_LAYOUT)/route.odb

# Repair on the routed layout
SUM_FILES_top-eco := $(TOP_LAYOUT)/route.odb $(TOP_SCENES) flow/froe_tcd/eco.tcl
SUM_TEXT_top-eco  := $(PNR_SUM_TEXT)
$(TOP_LAYOUT)/top-eco.sum: $(TOP_LAYOUT)/route.odb

$(TOP_LAYOUT)/eco.odb $(TOP_LAYOUT)/eco.def &: $(TOP_LAYOUT)/top-eco.sum
	$(TOP_ENV) $(PNR) flow/froe_tcd/eco.tcl > $(TOP_LAYOUT)/eco.log 2>&1

eco-top: $(TOP_LAYOUT)/eco.odb

# GDS, merged with the kit's cells, the reorder macros and the engine's GDS
TOP_FINAL := eco
TOP_GDS   := $(TOP_LAYOUT)/froe_tcd.gds

SUM_FILES_top-gds := $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ENGINE_GDS) $(TOP_SETUP) \
                     flow/froe_tcd/gds.tcl flow/froe_tcd/merge_gds.py
SUM_TEXT_top-gds  := $(PNR_SUM_TEXT) $(shell klayout -v)
$(TOP_LAYOUT)/top-gds.sum: $(TOP_LAYOUT)/$(TOP_FINAL).odb $(ENGINE_GDS)

$(TOP_GDS): $(TOP_LAYOUT)/top-gds.sum
	LAYOUT_FINAL=$(TOP_FINAL) ENGINE_GDS=$(ENGINE_GDS) $(TOP_ENV) $(PNR) flow/froe_tcd/gds.tcl \
	  > $(TOP_LAYOUT)/gds.log 2>&1

gds-top: $(TOP_GDS)

# Sign-off of the whole top
signoff-top: $(TOP_GDS)
	signoff run signoff/froe_tcd.toml

# The routed top
SUM_FILES_top-picture := $(TOP_LAYOUT)/$(TOP_FINAL).def $(ENGINE_LAYOUT)/tcd_engine.lef flow/picture.tcl $(FLOW_LIB)
$(TOP_LAYOUT)/top-picture.sum: $(TOP_LAYOUT)/$(TOP_FINAL).def

# The picture folder and drawing call are set with the other pictures below
runs/pictures/top_route.png: $(TOP_LAYOUT)/top-picture.sum
	mkdir -p $(@D)
	$(call draw_picture,$(TOP_LAYOUT)/$(TOP_FINAL).def,$@,0,$(TOP_LEFS),$(ENGINE_LAYOUT)/tcd_engine.lef)

picture-top: runs/pictures/top_route.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(ENGINE_LAYOUT)/place.odb
	CHECK_LAYOUT=$(ENGINE_LAYOUT)/place.odb $(PNR) flow/check_floorplan.tcl

# The routed engine: utilization at 54%, outline within its goal
check-floorplan-final: $(ENGINE_LAYOUT)/$(ENGINE_FINAL).odb
	CHECK_FINAL=1 CHECK_LAYOUT=$(ENGINE_LAYOUT)/$(ENGINE_FINAL).odb $(PNR) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Drawn by OpenROAD's viewer without a window; the spine picture shows the
# middle fifth of the die, where the top's own cells are
PICTURE_DIR    := runs/pictures
ENGINE_LEFS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_LEFS       := RM_IHPSG13_2P_256x16_c2_bm_bist
PICTURES       := $(PICTURE_DIR)/engine_floorplan.png $(PICTURE_DIR)/engine_grid.png \
                  $(PICTURE_DIR)/engine_place.png $(PICTURE_DIR)/top_grid.png \
                  $(PICTURE_DIR)/top_place.png $(PICTURE_DIR)/top_spine.png

# $(call draw_picture,DEF,PNG,SUPPLY,MEMORIES,LEFS,SPAN,MARK): MARK keeps only
# the macros and the cells whose names match it
draw_picture    = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_SUPPLY=$(3) \
                  PICTURE_MEMORIES='$(4)' PICTURE_LEFS='$(5)' PICTURE_SPAN='$(6)' PICTURE_MARK='$(7)' \
                  QT_QPA_PLATFORM=offscreen \
                  openroad -no_init -exit flow/picture.tcl > $(2:.png=.log) 2>&1 && rm $(2:.png=.log)

SUM_FILES_pictures := $(ENGINE_LAYOUT)/floorplan.def $(ENGINE_LAYOUT)/grid.def $(ENGINE_LAYOUT)/place.def \
                      $(TOP_LAYOUT)/grid.def $(TOP_LAYOUT)/place.def $(ENGINE_LAYOUT)/tcd_engine.lef \
                      flow/picture.tcl $(FLOW_LIB)
$(TOP_LAYOUT)/pictures.sum: $(ENGINE_PLACED) $(TOP_PLACED)

$(PICTURES) &: $(TOP_LAYOUT)/pictures.sum
	mkdir -p $(PICTURE_DIR)
	$(call draw_picture,$(ENGINE_LAYOUT)/floorplan.def,$(PICTURE_DIR)/engine_floorplan.png,1,$(ENGINE_LEFS),)
	$(call draw_picture,$(ENGINE_LAYOUT)/grid.def,$(PICTURE_DIR)/engine_grid.png,1,$(ENGINE_LEFS),)
	$(call draw_picture,$(ENGINE_LAYOUT)/place.def,$(PICTURE_DIR)/engine_place.png,0,$(ENGINE_LEFS),)
	$(call draw_picture,$(TOP_LAYOUT)/grid.def,$(PICTURE_DIR)/top_grid.png,1,$(TOP_LEFS),$(ENGINE_LAYOUT)/tcd_engine.lef)
	$(call draw_picture,$(TOP_LAYOUT)/place.def,$(PICTURE_DIR)/top_place.png,0,$(TOP_LEFS),$(ENGINE_LAYOUT)/tcd_engine.lef)
	$(call draw_picture,$(TOP_LAYOUT)/place.def,$(PICTURE_DIR)/top_spine.png,0,$(TOP_LEFS),$(ENGINE_LAYOUT)/tcd_engine.lef,0.4 0.6)

# The routed engine
SUM_FILES_engine-picture := $(ENGINE_LAYOUT)/$(ENGINE_FINAL).def flow/picture.tcl $(FLOW_LIB)
$(ENGINE_LAYOUT)/engine-picture.sum: $(ENGINE_LAYOUT)/$(ENGINE_FINAL).def

$(PICTURE_DIR)/engine_route.png: $(ENGINE_LAYOUT)/engine-picture.sum
	mkdir -p $(PICTURE_DIR)
	$(call draw_picture,$(ENGINE_LAYOUT)/$(ENGINE_FINAL).def,$@,0,$(ENGINE_LEFS),)

# Spare groups on the final layouts, with the macros and, at the top, the
# metal revision ties, and nothing else
$(PICTURE_DIR)/engine_spares.png: $(ENGINE_LAYOUT)/engine-picture.sum
	mkdir -p $(PICTURE_DIR)
	$(call draw_picture,$(ENGINE_LAYOUT)/$(ENGINE_FINAL).def,$@,0,$(ENGINE_LEFS),,,spare_*)

$(PICTURE_DIR)/top_spares.png: $(TOP_LAYOUT)/top-picture.sum
	mkdir -p $(PICTURE_DIR)
	$(call draw_picture,$(TOP_LAYOUT)/$(TOP_FINAL).def,$@,0,$(TOP_LEFS),$(ENGINE_LAYOUT)/tcd_engine.lef,0.4 0.6,spare_* u_metal_revision.*)

pictures: $(PICTURES) $(PICTURE_DIR)/engine_route.png $(PICTURE_DIR)/engine_spares.png $(PICTURE_DIR)/top_spares.png
