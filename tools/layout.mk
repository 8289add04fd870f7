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

$(PLACED_DEF): $(PDN_ODB)

$(SCAN_ODB): $(FLOORPLAN_DEF) $(wildcard flow/*.tcl)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) $(call layout_run,flow/scan_swap.tcl,$(SCAN_DIR)/scan_swap.log) > /dev/null
	test -s $@

$(PDN_ODB): $(SCAN_ODB)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) $(call layout_run,flow/pdn.tcl,$(PDN_DIR)/pdn.log) > /dev/null
	test -s $@ && test -s signoff/$(TOP).power.toml

# The picture is drawn by OpenROAD itself, which reads the placed DEF.
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_PICTURE=$(PLACED_PICTURE) \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || \
	    { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	test -s $(PLACED_PICTURE)
