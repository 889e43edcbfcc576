# anemone-lra build

DESIGN ?= lra_tile
BUILD ?= build
NUM_CORES ?= 4
SIGNOFF ?= signoff
# Jobs of the sign-off command in make signoff; the layout steps keep
# NUM_CORES, at which their runs repeat exactly
SIGNOFF_JOBS ?= $(NUM_CORES)
# Further options of the whole sign-off runs in make signoff: --record
# renews the levels' rows of runs/signoff.csv after a change that moves them
SIGNOFF_ARGS ?=

# Level settings
include flow/lra_tile/lra_tile.mk
-include flow/anemone_lra/anemone_lra.mk

include tools/tools.mk
-include scripts/checks.mk

.PHONY: all synth floorplan place equivalence timing early check-floorplan picture picture-final cts grt route finish views tile-feeds signoff handoff ci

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

# Feed points of the tile's supplies, at the crossings of the top's M7 straps
# The tile's sign-off reads them from a committed file, written here from the
# routed tile and the top's floorplan numbers.
TILE_GEOMETRY = TILE_LEF=$(BUILD)/lra_tile/views/lra_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/anemone_lra/geometry.tcl summary
tile-feeds:
	@test -f $(BUILD)/lra_tile/lra_tile.final.def || { echo "the tile is not routed: make DESIGN=lra_tile finish"; exit 1; }
	python3 scripts/tile_feed_points.py --def $(BUILD)/lra_tile/lra_tile.final.def \
		--pair $$($(TILE_GEOMETRY) | awk '$$1 == "m7_pair_pitch" {print $$2}') \
		--tile-x0 $$($(TILE_GEOMETRY) | awk '$$1 == "tile_x0" {print $$2}') \
		--width $$($(TILE_GEOMETRY) | awk '$$1 == "tile" && NF == 3 {print $$2}') \
		--out signoff/lra_tile_feeds.toml

# Sign-off of every level, the tile first, then the project's own checks
# Every step runs even when one before it fails, and the target fails at the
# end if any did. The utilization target is the tile's alone.
LEVEL_CHECKS := check-clock-tile check-clock-tree check-flat-timing check-ir
signoff:
	@status=0; \
	$(MAKE) DESIGN=lra_tile finish views || status=1; \
	$(MAKE) tile-feeds && git diff --exit-code --stat signoff/lra_tile_feeds.toml || status=1; \
	$(SIGNOFF) run signoff/lra_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) DESIGN=anemone_lra finish views || status=1; \
	$(SIGNOFF) run signoff/anemone_lra.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for level in lra_tile anemone_lra; do \
		for check in check-scan-shift check-slvt; do \
			$(MAKE) DESIGN=$$level SCAN_STAGE=final $$check || status=1; \
		done; \
	done; \
	$(MAKE) DESIGN=lra_tile check-utilization || status=1; \
	for check in $(LEVEL_CHECKS); do $(MAKE) $$check || status=1; done; \
	test $$status -eq 0 || { echo "make signoff: some step failed, see above"; exit 1; }

# Proof of a tile mutant with the open tools: an invariant of the unchanged
# tile, and one step of both tiles from every state in which it holds. A
# relation beside the invariant names registers that may differ.
MUTANT_PATCH ?= tb/mutants/$(MUTANT).patch
MUTANT_INVARIANT ?= tb/proofs/$(MUTANT).sv
MUTANT_RELATION ?= $(wildcard tb/proofs/$(MUTANT).relation)
# A mutant that shows at the tile's ports is proved on the tile together with
# the logic of the top that reads them.
MUTANT_HARNESS_top_95 := tb/proofs/tile_collect.sv rtl/lra_collect.v
MUTANT_HARNESS ?= $(MUTANT_HARNESS_$(MUTANT))
.PHONY: mutant-induction
mutant-induction:
	PROOF_HARNESS='$(MUTANT_HARNESS)' tb/proofs/prove.sh $(MUTANT) $(MUTANT_PATCH) $(MUTANT_INVARIANT) $(abspath $(BUILD))/formal/$(MUTANT) $(MUTANT_RELATION)

# Hand-off views of every level from the last sign-off runs
# Each mode's SDC is the one that sign-off read at SS, which the timer writes
# again in the kit's units.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := lra_tile anemone_lra
HANDOFF_SRAM_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
STA ?= sta
handoff:
	@python3 -u scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --levels $(HANDOFF_LEVELS) \
		--cell-libs $(call corner_libs,SS) --macro-libs $(HANDOFF_SRAM_LIBS) \
		--timer '$(STA) -no_splash -no_init -exit' --sdc-script scripts/handoff_sdc.tcl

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
	@echo "== sign-off of design, bench, coverage and mutants"
	$(SIGNOFF) run signoff/lra_tile.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/lra_tile.bench
	$(SIGNOFF) run signoff/anemone_lra.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/anemone_lra.bench
	$(MAKE) DESIGN=lra_tile place equivalence early check-floorplan
	$(MAKE) DESIGN=lra_tile finish views
	$(MAKE) DESIGN=anemone_lra early
