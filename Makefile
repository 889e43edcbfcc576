# anemone-lra build

DESIGN ?= lra_tile
BUILD ?= build
NUM_CORES ?= 4
SIGNOFF ?= signoff

# Level settings
include flow/lra_tile/lra_tile.mk
-include flow/anemone_lra/anemone_lra.mk

include tools/tools.mk
-include scripts/checks.mk

.PHONY: all synth floorplan place equivalence timing early check-floorplan picture picture-final cts grt route finish views signoff ci

all: place

synth: $(SYNTH_STAMP)

floorplan: $(FLOOR_STAMP)

place: $(PLACE_STAMP)

equivalence: $(EQ_STAMP)

cts: $(CTS_STAMP)

grt: $(GRT_STAMP)

route: $(ROUTE_STAMP)

finish: $(FINISH_STAMP)

views: $(VIEWS_STAMP)

# Stages not written yet
signoff:
	@echo "the $@ stage of $(DESIGN) is not written yet"
	@exit 1

# Constraints and taps before routing
# A level that is placed is judged on its placed DEF, another on its
# synthesized netlist.
EARLY_INPUT = $(if $(filter $(DESIGN),$(PLACED_LEVELS)),$(OUT)/$(TOP).placed.def,$(SYNTH_DIR)/$(TOP).v)
EARLY_STAMP = $(if $(filter $(DESIGN),$(PLACED_LEVELS)),$(PLACE_STAMP),$(SYNTH_STAMP))
PLACED_LEVELS := lra_tile

early: $(EARLY_STAMP)
	@echo "== early sign-off of $(DESIGN)"
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_CORES) --early $(EARLY_INPUT) --out $(BUILD)/signoff/$(DESIGN).early

# Floorplan and scan targets of the placed tile
check-floorplan: $(PLACE_STAMP)
	@echo "== floorplan check of $(DESIGN)"
	$($(DESIGN)_CHECK) CHECK_DEF=$(OUT)/$(TOP).placed.def CHECK_CONFIG=$(FLOW_CONFIG) \
	CHECK_LIMITS=signoff/$(DESIGN).limits.toml CHECK_LEFS='$(ALL_LEFS)' \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# Layout picture
picture: $(PLACE_STAMP)
	mkdir -p $(OUT)/images
	PICTURE_LEFS='$(ALL_LEFS)' \
	PICTURE_DEF=$(OUT)/$(TOP).placed.def PICTURE_PNG=$(OUT)/images/$(TOP).placed.png PICTURE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/common/picture.tcl

# Picture of the routed layout
picture-final: $(FINISH_STAMP)
	mkdir -p $(OUT)/images
	PICTURE_LEFS='$(ALL_LEFS)' \
	PICTURE_DEF=$(OUT)/$(TOP).final.def PICTURE_PNG=$(OUT)/images/$(TOP).final.png PICTURE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(OUT)/images/picture_final.log 2>&1 || \
		{ tail -20 $(OUT)/images/picture_final.log; exit 1; }
	@ls -l $(OUT)/images/$(TOP).final.png

# Continuous integration
ci:
	@echo "== sign-off of design, bench and mutants"
	$(SIGNOFF) run signoff/lra_tile.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lra_tile.bench
	$(SIGNOFF) run signoff/anemone_lra.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/anemone_lra.bench
	$(MAKE) DESIGN=lra_tile place equivalence early check-floorplan
	$(MAKE) DESIGN=anemone_lra early
