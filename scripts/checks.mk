# Checks of the project beyond sign-off

include tools/checks.mk

.PHONY: check-reset-x check-scan-shift check-slvt check-utilization check-clock-tree check-ir

CHECKS_DIR = $(OUT)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := tb/models/fakeram7_256x256.v tb/models/fakeram_256x128.v
TILE_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(lra_tile_JSON))

# Reset in four states, RTL and synthesized netlist
# The top's netlist has the tile as a black box, so the tile's RTL fills it.
RESET_X_MODELS_lra_tile := tb/models/ICGx1_ASAP7_75t_R.v
RESET_X_MODELS_anemone_lra := tb/models/ICGx1_ASAP7_75t_R.v $(SRAM_MODELS)
RESET_X_NETLIST_MODELS_anemone_lra = $(SRAM_MODELS) $(TILE_RTL)
check-reset-x: $(SYNTH_STAMP)
	@echo "== reset check of $(TOP)"
	python3 scripts/check_reset_x.py --top $(TOP) --rtl $(RTL_FILES) --models $(RESET_X_MODELS_$(DESIGN)) \
		--netlist $(SYNTH_DIR)/$(TOP).v --netlist-models $(RESET_X_NETLIST_MODELS_$(DESIGN)) \
		--cells $(CELL_MODELS) --out $(CHECKS_DIR)/reset_x

# Scan shift through the stitched netlist
# The top's chains run through the tiles, so the tile's stitched netlist is
# read with it.
SCAN_NETLIST ?= $(OUT)/$(TOP).placed.v
TILE_SCAN_NETLIST ?= $(BUILD)/lra_tile/lra_tile.placed.v
SCAN_BLOCKS_anemone_lra = --block lra_tile=$(TILE_SCAN_NETLIST) --models $(SRAM_MODELS)
check-scan-shift: $(PLACE_STAMP)
	@echo "== scan shift of $(TOP)"
	OPENROAD='$(OPENROAD)' python3 scripts/check_scan_shift.py --top $(TOP) --netlist $(SCAN_NETLIST) \
		--def $(OUT)/$(TOP).placed.def --lefs $(ALL_LEFS) $(SCAN_BLOCKS_$(DESIGN)) \
		--cells $(CELL_MODELS) --out $(CHECKS_DIR)/scan_shift

# SLVT share and utilization of the latest layout
CHECKED_DEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/$(DESIGN)/layout/final.def) $(OUT)/$(TOP).placed.def)
check-slvt: $(PLACE_STAMP)
	@echo "== SLVT share of $(TOP)"
	CHECK_DEF=$(CHECKED_DEF) CHECK_LEFS='$(ALL_LEFS)' $(OPENROAD) -exit -no_splash scripts/check_slvt_share.tcl

check-utilization: $(PLACE_STAMP)
	@echo "== utilization of $(TOP)"
	CHECK_DEF=$(CHECKED_DEF) CHECK_LEFS='$(ALL_LEFS)' $(OPENROAD) -exit -no_splash scripts/check_utilization.tcl

# Insertion and skew, flat across the levels, at SS and FF
# Each corner is read in a session of its own. The layout and parasitics are
# those that sign-off writes after a whole run of each level.
corner_libs = $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ_$(flavor)_$(1)_nldm_220123.lib \
	INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz \
	AO_$(flavor)_$(1)_nldm_211120.lib.gz OA_$(flavor)_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
CLOCK_TOP ?= anemone_lra
CLOCK_TOP_NETLIST ?= $(SIGNOFF_OUT)/anemone_lra/layout/final.v
CLOCK_TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/anemone_lra/parasitics
CLOCK_BLOCK_NETLIST ?= $(SIGNOFF_OUT)/lra_tile/layout/final.v
CLOCK_BLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/lra_tile/parasitics
CLOCK_BLOCK_INSTANCES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
CLOCK_REGISTERS ?= u_tile_*/*
CLOCK_SDC ?= constraints/anemone_lra_func.sdc
CLOCK_MACRO_LIBS ?= $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib
check-clock-tree:
	@echo "== clock insertion and skew of $(CLOCK_TOP)"
	mkdir -p $(BUILD)/$(CLOCK_TOP)/checks
	status=0; \
	for corner in SS FF; do \
		CLOCK_CORNER=$$corner CLOCK_TOP=$(CLOCK_TOP) CLOCK_SDC=$(CLOCK_SDC) CLOCK_REGISTERS='$(CLOCK_REGISTERS)' \
		CLOCK_LIBS="$$(test $$corner = SS && echo '$(call corner_libs,SS)' || echo '$(call corner_libs,FF)') $(CLOCK_MACRO_LIBS)" \
		CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF_DIR)/$$corner.spef \
		CLOCK_BLOCK_NETLIST=$(CLOCK_BLOCK_NETLIST) CLOCK_BLOCK_SPEF=$(CLOCK_BLOCK_SPEF_DIR)/$$corner.spef \
		CLOCK_BLOCK_INSTANCES='$(CLOCK_BLOCK_INSTANCES)' CLOCK_INSERTION_MAX=$$(test $$corner = SS && echo 595) \
		$(CHECK_TIMER) scripts/check_clock_tree.tcl > $(BUILD)/$(CLOCK_TOP)/checks/clock_tree_$$corner.log 2>&1 || status=1; \
		grep -E '^(==|FIGURE|FAIL|ok|latest|earliest|[0-9]+ passed)' $(BUILD)/$(CLOCK_TOP)/checks/clock_tree_$$corner.log; \
	done; \
	exit $$status

# IR drop at each tile placement, from both levels' sign-off runs
check-ir:
	@echo "== IR drop at each tile placement"
	python3 scripts/check_ir_placements.py --top-ir $(SIGNOFF_OUT)/anemone_lra/ir --tile-ir $(SIGNOFF_OUT)/lra_tile/ir
