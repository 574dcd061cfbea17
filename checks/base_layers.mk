# ============================================================================
# base_layers.mk -- routed layouts against release 2.2's base layers
# ============================================================================

.PHONY: base-layers-record check-base-layers check-base-layers-fault

BASE_LAYERS_LEVELS        := engine top
BASE_LAYERS_RECORD_engine := checks/release_2_2_engine_base_layers.txt
BASE_LAYERS_RECORD_top    := checks/release_2_2_top_base_layers.txt
BASE_LAYERS_SOURCE_engine  = $(or $(BUILD),build)/layout/eco.def
BASE_LAYERS_SOURCE_top     = $(or $(BUILD),build)/layout_top/eco.def
BASE_LAYERS_LOG            = $(or $(BUILD),build)/checks/base_layers_$(1).txt
BASE_LAYERS_FAULT          = $(or $(BUILD),build)/checks/faults/base_layers

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# The records are of release 2.2, so they are rewritten only while the build
# holds 2.2's routed layouts. A failed run leaves the committed record as it was.
base-layers-record:
	for level in $(BASE_LAYERS_LEVELS); do \
	  case $$level in engine) source=$(BASE_LAYERS_SOURCE_engine); record=$(BASE_LAYERS_RECORD_engine);; \
	                  top) source=$(BASE_LAYERS_SOURCE_top); record=$(BASE_LAYERS_RECORD_top);; esac; \
	  python3 checks/base_layers.py write $$source > $$record.new || { rm -f $$record.new; exit 1; }; \
	  mv $$record.new $$record; wc -lc $$record; \
	done

# ----------------------------------------------------------------------------
# Rebuilt layouts against the records
# ----------------------------------------------------------------------------

# A later metal change starts from a layout that matches these records
check-base-layers: $(BASE_LAYERS_SOURCE_engine) $(BASE_LAYERS_SOURCE_top)
	mkdir -p $(dir $(call BASE_LAYERS_LOG,engine))
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD_engine) $(BASE_LAYERS_SOURCE_engine) \
	  > $(call BASE_LAYERS_LOG,engine); engine=$$?; cat $(call BASE_LAYERS_LOG,engine); \
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD_top) $(BASE_LAYERS_SOURCE_top) \
	  > $(call BASE_LAYERS_LOG,top); top=$$?; cat $(call BASE_LAYERS_LOG,top); \
	exit $$((engine | top))

# ----------------------------------------------------------------------------
# One standard cell moved by a site, which the comparison must find
# ----------------------------------------------------------------------------

# The copy is taken from a DEF that matches the record, so that the move is
# the only difference. The comparison must end in DIFFER and name the row of
# the moved cell, since an ERROR would not show that a move is found.
check-base-layers-fault:
	rm -rf $(BASE_LAYERS_FAULT) && mkdir -p $(BASE_LAYERS_FAULT)
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD_top) $(BASE_LAYERS_SOURCE_top)
	awk '!moved && /^ *- / && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_fill_/ && / PLACED \( / { \
	    for (i = 4; i < NF; i++) if ($$i == "(") { \
	      print $$2, $$(i + 1), $$(i + 2) > "$(BASE_LAYERS_FAULT)/moved.txt"; $$(i + 1) += 480; moved = 1; break } } \
	  { print }' $(BASE_LAYERS_SOURCE_top) > $(BASE_LAYERS_FAULT)/moved.def
	test -s $(BASE_LAYERS_FAULT)/moved.txt
	! cmp -s $(BASE_LAYERS_SOURCE_top) $(BASE_LAYERS_FAULT)/moved.def
	read name x y < $(BASE_LAYERS_FAULT)/moved.txt; echo "moved $$name from x $$x by 480 on row $$y"; \
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD_top) $(BASE_LAYERS_FAULT)/moved.def \
	  > $(BASE_LAYERS_FAULT)/compare.txt; status=$$?; cat $(BASE_LAYERS_FAULT)/compare.txt; \
	if [ $$status -eq 1 ] && grep -q '^BASE LAYERS DIFFER' $(BASE_LAYERS_FAULT)/compare.txt && \
	   grep -q "^row $$y " $(BASE_LAYERS_FAULT)/compare.txt; then echo "FAULT FOUND"; \
	else echo "FAULT MISSED"; exit 1; fi
