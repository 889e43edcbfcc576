# anemone_lra make settings

anemone_lra_JSON := design.json
anemone_lra_FLOW_SDC := flow/anemone_lra/flow.sdc
anemone_lra_SDC_SOURCES := constraints/anemone_lra_common.sdc
anemone_lra_MODE_SDC := constraints/anemone_lra_func.sdc constraints/anemone_lra_shift.sdc
anemone_lra_MACRO_LIBS = $(TILE_LIB) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
anemone_lra_MACRO_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
anemone_lra_SLOW_MACRO_LIBS = $(TILE_SLOW_LIB) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
anemone_lra_TYPICAL_MACRO_LIBS = $(TILE_TYPICAL_LIB) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
anemone_lra_FAST_MACRO_LIBS = $(TILE_FAST_LIB) $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
anemone_lra_MACRO_GDS = $(TILE_GDS)

ifeq ($(DESIGN),anemone_lra)

# The tile is a macro
SYNTH_BLACKBOXES := lra_tile

# Tile views
# The tile's own abstract, timing views and GDS come from its routed layout
# (make DESIGN=lra_tile finish views). Where they do not exist, a stand-in
# is made from its port list: the tile's own floorplan, pin and grid scripts
# on a netlist with ports only, and a Liberty view whose arcs are those of
# registers behind the tile's planned clock insertion. Make remakes the
# included stamp first, so the stand-in exists before any step reads it, and
# again when the tile's floorplan changes. The stages count the views by
# content, so a new routed tile redoes the top from synthesis.
TILE_VIEW_DIR ?= $(BUILD)/lra_tile/views
TILE_STUB_DIR := $(BUILD)/anemone_lra/tile_stub
TILE_FLOW_DIR := flow/lra_tile
TILE_DIE := $(shell sed -n 's/^export DIE_AREA *?*= *//p' $(TILE_FLOW_DIR)/config.mk)
ifneq ($(wildcard $(TILE_VIEW_DIR)/lra_tile.lef),)
TILE_LEF ?= $(abspath $(TILE_VIEW_DIR)/lra_tile.lef)
TILE_LIB ?= $(abspath $(TILE_VIEW_DIR)/lra_tile_slow.lib)
TILE_SLOW_LIB ?= $(abspath $(TILE_VIEW_DIR)/lra_tile_slow.lib)
TILE_TYPICAL_LIB ?= $(abspath $(TILE_VIEW_DIR)/lra_tile_typical.lib)
TILE_FAST_LIB ?= $(abspath $(TILE_VIEW_DIR)/lra_tile_fast.lib)
TILE_GDS ?= $(abspath $(wildcard $(BUILD)/lra_tile/lra_tile.gds))
endif
TILE_LEF ?= $(abspath $(TILE_STUB_DIR)/lra_tile.lef)
TILE_LIB ?= $(abspath $(TILE_STUB_DIR)/lra_tile_stub.lib)
TILE_SLOW_LIB ?= $(TILE_LIB)
TILE_TYPICAL_LIB ?= $(TILE_LIB)
TILE_FAST_LIB ?= $(TILE_LIB)
TILE_GDS ?=
export TILE_LEF TILE_LIB TILE_SLOW_LIB TILE_FAST_LIB TILE_GDS

ifeq ($(TILE_LEF),$(abspath $(TILE_STUB_DIR)/lra_tile.lef))
-include $(TILE_STUB_DIR)/views.mk
endif

$(TILE_STUB_DIR)/views.mk: flow/anemone_lra/tile_stub.py flow/anemone_lra/tile_stub.tcl \
		$(TILE_FLOW_DIR)/config.mk $(TILE_FLOW_DIR)/pins.tcl $(TILE_FLOW_DIR)/pdn.tcl
	@echo "== stand-in views of lra_tile, die $(TILE_DIE)"
	mkdir -p $(TILE_STUB_DIR)
	python3 flow/anemone_lra/tile_stub.py --out $(TILE_STUB_DIR) --width $(word 3,$(TILE_DIE)) --height $(word 4,$(TILE_DIE))
	TILE_STUB_DIR=$(TILE_STUB_DIR) TILE_FLOW_DIR=$(TILE_FLOW_DIR) \
		$(LAYOUT_SHELL) -exit -no_splash flow/anemone_lra/tile_stub.tcl > $(TILE_STUB_DIR)/stub.log 2>&1 || \
		{ tail -20 $(TILE_STUB_DIR)/stub.log; exit 1; }
	echo "TILE_STUB_DIE := $(TILE_DIE)" > $@

endif

# Floorplan numbers of the top
.PHONY: anemone_lra-geometry
anemone_lra-geometry:
	TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/anemone_lra/geometry.tcl summary

# Placed timing and the spine's global route
.PHONY: anemone_lra-placed-report
anemone_lra-placed-report:
	@echo "== placed timing and spine congestion of $(TOP)"
	@test -f $(RESULTS)/3_6_place_repair_timing.odb || { echo "$(TOP) is not placed: make DESIGN=$(DESIGN) place"; exit 1; }
	REPORT_DIR=$(OUT)/placed_report REPORT_DB=$(RESULTS)/3_6_place_repair_timing.odb REPORT_SDC=$(RESULTS)/3_place.sdc \
	REPORT_LIBS='$(foreach flavor,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)) $(anemone_lra_MACRO_LIBS)' \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(LAYOUT_SHELL) -exit -no_splash flow/anemone_lra/placed_report.tcl > $(OUT)/placed_report.log 2>&1 || \
		{ tail -20 $(OUT)/placed_report.log; exit 1; }
	cat $(OUT)/placed_report/wns.txt $(OUT)/placed_report/spine.txt

# Picture of the placed top, shrunk to 1350 pixels across
.PHONY: anemone_lra-picture
anemone_lra-picture:
	@test -f $(OUT)/$(TOP).placed.def || { echo "$(TOP) is not placed: make DESIGN=$(DESIGN) place"; exit 1; }
	mkdir -p $(OUT)/images
	PICTURE_LEFS='$(ALL_LEFS)' PICTURE_DEF=$(OUT)/$(TOP).placed.def \
	PICTURE_PNG=$(OUT)/images/$(TOP).placed_full.png PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/anemone_lra/picture.tcl > $(OUT)/picture.log 2>&1 || \
		{ tail -20 $(OUT)/picture.log; exit 1; }
	convert $(OUT)/images/$(TOP).placed_full.png -resize 1350x -colors 16 $(OUT)/images/$(TOP).placed.png
	@ls -l $(OUT)/images/$(TOP).placed.png

# Picture of the routed top, shrunk in the same way
.PHONY: anemone_lra-picture-final
anemone_lra-picture-final:
	@test -f $(OUT)/$(TOP).final.def || { echo "$(TOP) is not routed: make DESIGN=$(DESIGN) finish"; exit 1; }
	mkdir -p $(OUT)/images
	PICTURE_LEFS='$(ALL_LEFS)' PICTURE_DEF=$(OUT)/$(TOP).final.def \
	PICTURE_PNG=$(OUT)/images/$(TOP).final_full.png PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/anemone_lra/picture.tcl > $(OUT)/picture_final.log 2>&1 || \
		{ tail -20 $(OUT)/picture_final.log; exit 1; }
	convert $(OUT)/images/$(TOP).final_full.png -resize 1350x -colors 16 $(OUT)/images/$(TOP).final.png
	@ls -l $(OUT)/images/$(TOP).final.png

# Floorplan check of the placed top
.PHONY: anemone_lra-check-floorplan
anemone_lra-check-floorplan:
	@echo "== floorplan check of $(TOP)"
	@test -f $(OUT)/$(TOP).placed.def || { echo "$(TOP) is not placed: make DESIGN=$(DESIGN) place"; exit 1; }
	CHECK_DEF=$(or $(CHECK_DEF),$(OUT)/$(TOP).placed.def) CHECK_LEFS='$(ALL_LEFS)' \
	$(OPENROAD) -exit -no_splash flow/anemone_lra/check_floorplan.tcl
