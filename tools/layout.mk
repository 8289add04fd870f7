# =============================================================
# layout.mk  Scan swap, grid and picture stages of the layout
# =============================================================

SCAN_DIR := $(BUILD)/scan
SCAN_ODB := $(SCAN_DIR)/$(TOP).odb
PDN_DIR  := $(BUILD)/pdn
PDN_ODB  := $(PDN_DIR)/$(TOP).odb
PLACED_PICTURE := doc/placed.png

.PHONY: picture

# The floorplan target takes in the scan swap and the grid, and placement
# starts from the grid's checkpoint.
floorplan: $(PDN_ODB)

$(PLACED_DEF) $(PLACE_DIR)/inputs.sha256: $(PDN_ODB)

$(SCAN_ODB): $(FLOORPLAN_DEF)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) $(call layout_run,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log) > /dev/null
	test -s $@

$(PDN_ODB): $(SCAN_ODB)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) $(call layout_run,flow/pdn.tcl,$(PDN_DIR)/pdn.log) > /dev/null
	test -s $@ && test -s signoff/$(TOP).power.toml

# OpenROAD draws the placed DEF large enough to show the cells, and the
# picture is then scaled down to a small file.
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$(PLACE_DIR)/placed.png \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || \
	    { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	magick $(PLACE_DIR)/placed.png -resize 1400x -colors 32 $(PLACED_PICTURE)
	test -s $(PLACED_PICTURE)
