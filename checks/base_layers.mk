# ============================================================================
# base_layers.mk -- the ECO start's base layers against release 1.1
# ============================================================================

.PHONY: base-layers-record check-base-layers-start check-base-layers-fault

BASE_LAYERS_RECORD := checks/release_1_1_base_layers.txt
BASE_LAYERS_SOURCE  = $(or $(BUILD),build)/layout_top/eco.def
BASE_LAYERS_DEF    ?= $(BASE_LAYERS_SOURCE)
BASE_LAYERS_LOG     = $(or $(BUILD),build)/checks/base_layers_start.txt
BASE_LAYERS_FAULT   = $(or $(BUILD),build)/checks/faults/base_layers

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# The record is of release 1.1, so it is rewritten only while the build holds
# 1.1's routed top. A failed run leaves the committed record as it was.
base-layers-record:
	python3 checks/base_layers.py write $(BASE_LAYERS_SOURCE) > $(BASE_LAYERS_RECORD).new || \
	  { rm -f $(BASE_LAYERS_RECORD).new; exit 1; }
	mv $(BASE_LAYERS_RECORD).new $(BASE_LAYERS_RECORD)
	wc -lc $(BASE_LAYERS_RECORD)

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

check-base-layers-start:
	mkdir -p $(dir $(BASE_LAYERS_LOG))
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD) $(BASE_LAYERS_DEF) \
	  > $(BASE_LAYERS_LOG); status=$$?; cat $(BASE_LAYERS_LOG); exit $$status

# ----------------------------------------------------------------------------
# One standard cell moved by a site, which the comparison must find
# ----------------------------------------------------------------------------

# The copy is taken from a DEF that matches the record, so that the move is
# the only difference. The comparison must end in DIFFER and name the row of
# the moved cell, since an ERROR would not show that a move is found.
check-base-layers-fault:
	rm -rf $(BASE_LAYERS_FAULT) && mkdir -p $(BASE_LAYERS_FAULT)
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD) $(BASE_LAYERS_SOURCE)
	awk '!moved && /^ *- / && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_fill_/ && / PLACED \( / { \
	    for (i = 4; i < NF; i++) if ($$i == "(") { \
	      print $$2, $$(i + 1), $$(i + 2) > "$(BASE_LAYERS_FAULT)/moved.txt"; $$(i + 1) += 480; moved = 1; break } } \
	  { print }' $(BASE_LAYERS_SOURCE) > $(BASE_LAYERS_FAULT)/moved.def
	test -s $(BASE_LAYERS_FAULT)/moved.txt
	! cmp -s $(BASE_LAYERS_SOURCE) $(BASE_LAYERS_FAULT)/moved.def
	read name x y < $(BASE_LAYERS_FAULT)/moved.txt; echo "moved $$name from x $$x by 480 on row $$y"; \
	python3 checks/base_layers.py compare --record $(BASE_LAYERS_RECORD) $(BASE_LAYERS_FAULT)/moved.def \
	  > $(BASE_LAYERS_FAULT)/compare.txt; status=$$?; cat $(BASE_LAYERS_FAULT)/compare.txt; \
	if [ $$status -eq 1 ] && grep -q '^BASE LAYERS DIFFER' $(BASE_LAYERS_FAULT)/compare.txt && \
	   grep -q "^row $$y " $(BASE_LAYERS_FAULT)/compare.txt; then echo "FAULT FOUND"; \
	else echo "FAULT MISSED"; exit 1; fi
