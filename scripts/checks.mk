# Checks of the project beyond sign-off

include tools/checks.mk

.PHONY: report-instances drc-windows check-reset-x check-scan-shift check-slvt check-utilization check-clock-tree check-clock-tile check-flat-timing check-ir check-handoff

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
# SCAN_STAGE=final reads the routed netlists instead of the placed ones.
SCAN_STAGE ?= placed
SCAN_NETLIST ?= $(OUT)/$(TOP).$(SCAN_STAGE).v
SCAN_DEF ?= $(OUT)/$(TOP).$(SCAN_STAGE).def
TILE_SCAN_NETLIST ?= $(BUILD)/lra_tile/lra_tile.$(SCAN_STAGE).v
SCAN_BLOCKS_anemone_lra = --block lra_tile=$(TILE_SCAN_NETLIST) --models $(SRAM_MODELS)
check-scan-shift: $(PLACE_STAMP)
	@echo "== scan shift of $(TOP)"
	OPENROAD='$(OPENROAD)' python3 scripts/check_scan_shift.py --top $(TOP) --netlist $(SCAN_NETLIST) \
		--def $(SCAN_DEF) --lefs $(ALL_LEFS) $(SCAN_BLOCKS_$(DESIGN)) \
		--cells $(CELL_MODELS) --out $(CHECKS_DIR)/scan_shift

# Runs shown as they go
# The log keeps the tools' own messages, and the screen shows the script's.
# Each missed figure is also written to NAME.pending under CHECK_OUT, in the
# form of the pending list.
CHECK_OUT ?= $(BUILD)/checks
CHECK_SHOWN = grep --line-buffered -v -E '^(\[(WARNING|INFO) |read .*generated-by|generated-by|OpenROAD |Features included|This program is licensed|the LICENSE file)'
check_run = CHECK_PENDING=$(CHECK_OUT)/$(1).pending $(2) 2>&1 | tee $(CHECK_OUT)/$(1).log | $(CHECK_SHOWN)
timer_run = $(call check_run,$(1),$(CHECK_TIMER) $(2))

# Passes and failures of all sessions of one target, from their logs
# A session that stopped without its count is one failure.
check_total = passed=0; failed=0; \
	for log in $(CHECK_OUT)/$(1).log; do \
		count=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); set -- $${count:-0 passed, 1 failed}; \
		passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
	done; \
	echo "total: $$passed passed, $$failed failed"

# SLVT share and utilization of the latest layout
# Sign-off's final DEF is taken where it exists, then the flow's final DEF,
# then the placed one.
CHECKED_DEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/$(DESIGN)/layout/final.def $(OUT)/$(TOP).final.def) \
	$(OUT)/$(TOP).placed.def)
check-slvt: SHELL := /bin/bash
check-slvt: .SHELLFLAGS := -o pipefail -c
check-slvt:
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/slvt_$(DESIGN).pending
	@CHECK_DEF=$(CHECKED_DEF) CHECK_LEFS='$(ALL_LEFS)' \
		$(call check_run,slvt_$(DESIGN),$(OPENROAD) -exit -no_splash scripts/check_slvt_share.tcl)

check-utilization: SHELL := /bin/bash
check-utilization: .SHELLFLAGS := -o pipefail -c
check-utilization:
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/utilization_$(DESIGN).pending
	@CHECK_DEF=$(CHECKED_DEF) CHECK_LEFS='$(ALL_LEFS)' \
		$(call check_run,utilization_$(DESIGN),$(OPENROAD) -exit -no_splash scripts/check_utilization.tcl)

# Instances of the latest layout by kind and place
report-instances:
	@REPORT_DEF=$(CHECKED_DEF) REPORT_LEFS='$(ALL_LEFS)' $(OPENROAD) -exit -no_splash scripts/report_instances.tcl

# Share of the die that DRC runs have drawn
# DRC_RUNS names the drc folders of sign-off runs under several seeds, and
# DRC_WINDOWS the die's count of windows from sign-off's note. DRC_BLOCKS,
# a level's DEF and a block's LEF, splits the count between the windows over
# that block's instances and the rest of the die.
PYTHON_EXE ?= python3
drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py --windows $(DRC_WINDOWS) $(if $(DRC_BLOCKS),--blocks $(DRC_BLOCKS)) $(DRC_RUNS)

# Liberty of each corner
# The SRAMs have a typical view only, which serves every corner.
checked_corner_libs = $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ_$(flavor)_$(1)_nldm_220123.lib \
	INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz \
	AO_$(flavor)_$(1)_nldm_211120.lib.gz OA_$(flavor)_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
CHECK_MACRO_LIBS ?= $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib

# Routed views of both levels from sign-off
# CORNER in a parasitics path stands for SS, TT or FF.
CHECK_TOP_NETLIST ?= $(SIGNOFF_OUT)/anemone_lra/layout/final.v
CHECK_TOP_SPEF ?= $(SIGNOFF_OUT)/anemone_lra/parasitics/CORNER.spef
CHECK_TILE_NETLIST ?= $(SIGNOFF_OUT)/lra_tile/layout/final.v
CHECK_TILE_SPEF ?= $(SIGNOFF_OUT)/lra_tile/parasitics/CORNER.spef
CHECK_TILE_INSTANCES ?= u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7

# Insertion and skew across the tiles, flat, at each corner
# Each corner is timed in a session of its own. Insertion has a limit at SS
# alone.
CLOCK_CORNERS ?= SS TT FF
CLOCK_INSERTION_MAX_SS ?= 595
CLOCK_SKEW_MAX ?= 100
# The plan's budget from the port to the tile pins, read at SS without
# derate, and the spread among the tile pins at every corner
CLOCK_TILE_PIN_MAX_SS ?= 300
CLOCK_TILE_PIN_SPREAD_MAX ?= 40
# The stream's port registers, west (matrices in, ready out) and east
# (results out, ready in), within 30 ps of their mean at every corner
CLOCK_PORT_INPUTS ?= mat_valid mat_data[*] mat_tag[*] mat_last res_ready
CLOCK_PORT_OUTPUTS ?= mat_ready res_valid res_data[*] res_last
CLOCK_PORT_BALANCE_MAX ?= 30
check-clock-tree: SHELL := /bin/bash
check-clock-tree: .SHELLFLAGS := -o pipefail -c
check-clock-tree:
	@echo "== clock insertion and skew across the tiles"
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/clock_tree_*.pending $(CHECK_OUT)/clock_tree_*.log
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
		CLOCK_CORNER=$(corner) CLOCK_TOP=anemone_lra CLOCK_LIBS='$(call checked_corner_libs,$(corner)) $(CHECK_MACRO_LIBS)' \
		CLOCK_SDC=constraints/anemone_lra_func.sdc CLOCK_REGISTERS='u_tile_*/*' \
		CLOCK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CLOCK_TOP_SPEF=$(subst CORNER,$(corner),$(CHECK_TOP_SPEF)) \
		CLOCK_BLOCK_NETLIST=$(CHECK_TILE_NETLIST) CLOCK_BLOCK_SPEF=$(subst CORNER,$(corner),$(CHECK_TILE_SPEF)) \
		CLOCK_BLOCK_INSTANCES='$(CHECK_TILE_INSTANCES)' \
		CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX_$(corner)) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
		CLOCK_TILE_PINS='u_tile_*/clk' CLOCK_TILE_PIN_MAX=$(CLOCK_TILE_PIN_MAX_$(corner)) \
		CLOCK_TILE_PIN_SPREAD_MAX=$(CLOCK_TILE_PIN_SPREAD_MAX) \
		CLOCK_PORT_INPUTS='$(CLOCK_PORT_INPUTS)' CLOCK_PORT_OUTPUTS='$(CLOCK_PORT_OUTPUTS)' \
		CLOCK_PORT_BALANCE_MAX=$(CLOCK_PORT_BALANCE_MAX) \
		$(call timer_run,clock_tree_$(corner),scripts/check_clock_tree.tcl) || status=1;) \
	$(call check_total,clock_tree_*); exit $$status

# The same inside one tile, against the tile's own share
TILE_CLOCK_INSERTION_MAX_SS ?= 240
TILE_CLOCK_SKEW_MAX ?= 50
check-clock-tile: SHELL := /bin/bash
check-clock-tile: .SHELLFLAGS := -o pipefail -c
check-clock-tile:
	@echo "== clock insertion and skew inside the tile"
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/clock_tile_*.pending $(CHECK_OUT)/clock_tile_*.log
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
		CLOCK_CORNER=$(corner) CLOCK_TOP=lra_tile CLOCK_LIBS='$(call checked_corner_libs,$(corner))' \
		CLOCK_SDC=constraints/lra_tile_func.sdc CLOCK_REGISTERS='*' \
		CLOCK_TOP_NETLIST=$(CHECK_TILE_NETLIST) CLOCK_TOP_SPEF=$(subst CORNER,$(corner),$(CHECK_TILE_SPEF)) \
		CLOCK_INSERTION_MAX=$(TILE_CLOCK_INSERTION_MAX_$(corner)) CLOCK_SKEW_MAX=$(TILE_CLOCK_SKEW_MAX) \
		$(call timer_run,clock_tile_$(corner),scripts/check_clock_tree.tcl) || status=1;) \
	$(call check_total,clock_tile_*); exit $$status

# Setup and hold, flat across the levels, in each mode at SS and FF
# Each mode and corner is timed in a session of its own. The top's own
# sign-off, which times the tile by its Liberty view, is printed beside each
# figure. FLAT_REPORT=none leaves that out.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_REPORT ?= $(SIGNOFF_OUT)/anemone_lra/report.json
FLAT_ENDPOINTS ?= 20
check-flat-timing: SHELL := /bin/bash
check-flat-timing: .SHELLFLAGS := -o pipefail -c
check-flat-timing:
	@echo "== setup and hold across the levels"
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/flat_*.pending $(CHECK_OUT)/flat_*.log
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
		FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_TOP=anemone_lra \
		FLAT_LIBS='$(call checked_corner_libs,$(corner)) $(CHECK_MACRO_LIBS)' FLAT_SDC=constraints/anemone_lra_$(mode).sdc \
		FLAT_REPORT=$(FLAT_REPORT) FLAT_ENDPOINTS=$(FLAT_ENDPOINTS) \
		FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(corner),$(CHECK_TOP_SPEF)) \
		FLAT_BLOCK_NETLIST=$(CHECK_TILE_NETLIST) FLAT_BLOCK_SPEF=$(subst CORNER,$(corner),$(CHECK_TILE_SPEF)) \
		FLAT_BLOCK_INSTANCES='$(CHECK_TILE_INSTANCES)' \
		$(call timer_run,flat_$(mode)_$(corner),scripts/check_flat_timing.tcl) || status=1;)) \
	$(call check_total,flat_*); exit $$status

# IR drop at the top and at each tile placement, from both levels' sign-off runs
# The tile's report and both DEFs are read beside the ir folders and follow
# them.
IR_TOP_DIR ?= $(SIGNOFF_OUT)/anemone_lra/ir
IR_TILE_DIR ?= $(SIGNOFF_OUT)/lra_tile/ir
IR_TILE_REPORT ?= $(IR_TILE_DIR)/../report.json
IR_TILE_DEF ?= $(IR_TILE_DIR)/../layout/final.def
IR_TOP_DEF ?= $(IR_TOP_DIR)/../layout/final.def
IR_TILE_FEEDS ?= signoff/lra_tile_feeds.toml
check-ir: SHELL := /bin/bash
check-ir: .SHELLFLAGS := -o pipefail -c
check-ir:
	@echo "== IR drop at the top and at each tile placement"
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/ir.pending
	@python3 -u scripts/check_ir_placements.py --top-ir $(IR_TOP_DIR) --tile-ir $(IR_TILE_DIR) \
		--tile-report $(IR_TILE_REPORT) --tile-def $(IR_TILE_DEF) --top-def $(IR_TOP_DEF) \
		--tile-feeds $(IR_TILE_FEEDS) --pending $(CHECK_OUT)/ir.pending 2>&1 | tee $(CHECK_OUT)/ir.log

# Hand-off SDC of each level and mode in a plain timer, against sign-off
# Setup is compared at SS and hold at FF, one session each. The top reads the
# tile's hand-off Liberty of the corner and the SRAMs' views.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_MODES ?= func shift
HANDOFF_TOLERANCE ?= 1.0
HANDOFF_TIMER ?= $(STA) -no_splash -no_init -threads $(CHECK_THREADS) -exit
HANDOFF_SHOWN = grep --line-buffered -v -E '^Warning [0-9]+: '
handoff_kind_SS := setup
handoff_kind_FF := hold
handoff_view_SS := slow
handoff_view_FF := fast
handoff_macro_libs_anemone_lra = $(CHECK_MACRO_LIBS) $(HANDOFF_DIR)/lra_tile/lra_tile_$(handoff_view_$(1)).lib
check-handoff: SHELL := /bin/bash
check-handoff: .SHELLFLAGS := -o pipefail -c
check-handoff:
	@echo "== hand-off SDC against sign-off's slack"
	@mkdir -p $(CHECK_OUT) && rm -f $(CHECK_OUT)/handoff_*.pending $(CHECK_OUT)/handoff_*.log
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
		HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_KIND=$(handoff_kind_$(corner)) \
		HANDOFF_LIBS='$(call checked_corner_libs,$(corner)) $(call handoff_macro_libs_$(level),$(corner))' \
		HANDOFF_NETLIST=$(SIGNOFF_OUT)/$(level)/layout/final.v \
		HANDOFF_SPEF=$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef \
		HANDOFF_SDC=$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc \
		HANDOFF_REPORT=$(SIGNOFF_OUT)/$(level)/report.json HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		CHECK_PENDING=$(CHECK_OUT)/handoff_$(level)_$(mode)_$(corner).pending \
		$(HANDOFF_TIMER) scripts/check_handoff.tcl 2>&1 | tee $(CHECK_OUT)/handoff_$(level)_$(mode)_$(corner).log | \
		$(HANDOFF_SHOWN) || status=1;))) \
	$(call check_total,handoff_*); exit $$status
