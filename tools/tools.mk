# Tool steps of the build

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Layout tool under a neutral name, for the level fragments outside this folder
LAYOUT_SHELL ?= $(LAYPNR)
EQCHECK ?= eqcheck
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1; $(LAYPNR) -version 2>&1; $(EQCHECK) --version 2>&1)

# Kit files
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach group,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
	SEQ_RVT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
ALL_LEFS = $(KIT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $($(DESIGN)_MACRO_LEFS)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and the RVT library is read only for the clock
# gate that the RTL instantiates: left free, timing-driven placement turned
# 31,000 cells to RVT, latest paths included.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# Level settings, with defaults
TOP := $(or $($(DESIGN)_TOP),$(DESIGN))
RTL_FILES := $(or $($(DESIGN)_RTL),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $($(DESIGN)_JSON) 2>/dev/null))
FLOW_SDC := $(or $($(DESIGN)_FLOW_SDC),flow/$(DESIGN)/flow.sdc)
SDC_FILES := $(FLOW_SDC) $($(DESIGN)_SDC_SOURCES)
SDC_DIRS := /opt/signoff $(sort $(dir $(SDC_FILES)))
FLOW_CONFIG := $(or $($(DESIGN)_CONFIG),flow/$(DESIGN)/config.mk)
FLOW_FILES := $(FLOW_CONFIG) $(wildcard flow/common/*.tcl flow/common/*.mk flow/$(DESIGN)/*.tcl)
SYNTH_LIBS ?= $(SS_LIBS) $($(DESIGN)_MACRO_LIBS)
SYNTH_LEFS ?= $(KIT_LEFS) $($(DESIGN)_MACRO_LEFS)
SYNTH_BLACKBOXES ?=
SYNTH_EFFORT ?= high

# Folders
OUT := $(BUILD)/$(DESIGN)
STAMPS := $(OUT)/stamps
SYNTH_DIR := $(OUT)/synth
ORFS_DIR := $(OUT)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/$(DESIGN)/base
LOGS := $(ORFS_DIR)/logs/asap7/$(DESIGN)/base
EQ_DIR := $(OUT)/equivalence

# Content hashes of the stages
content_hash = $(shell { for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } 2>&1 | sha256sum | cut -c1-16)
# A level's macro views count by content, so that the top is redone when the
# tile's routed views change.
MACRO_VIEWS = $($(DESIGN)_MACRO_LEFS) $($(DESIGN)_MACRO_LIBS)
CORNER_MACRO_VIEWS = $($(DESIGN)_SLOW_MACRO_LIBS) $($(DESIGN)_FAST_MACRO_LIBS)
SYNTH_HASH := $(call content_hash,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(MACRO_VIEWS),$(TOP) $(TOOL_VERSIONS) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES) $(SYNTH_EFFORT) $($(DESIGN)_KEEP))
FLOOR_HASH := $(call content_hash,$(FLOW_FILES) $(SDC_FILES),$(SYNTH_HASH) $(FLOW_DONT_USE))
PLACE_HASH := $(call content_hash,$(FLOW_FILES),$(FLOOR_HASH))
EQ_HASH := $(call content_hash,$(RTL_FILES) tools/drop_output.py,$(PLACE_HASH))

SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_HASH)
FLOOR_STAMP := $(STAMPS)/floorplan-$(FLOOR_HASH)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_HASH)
EQ_STAMP := $(STAMPS)/equivalence-$(EQ_HASH)

# Synthesis
$(SYNTH_STAMP):
	@echo "== synthesis of $(TOP)"
	@test -f flow/$(DESIGN)/$(DESIGN).mk || { echo "flow/$(DESIGN)/$(DESIGN).mk is missing: $(DESIGN) has no synthesis yet"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "no RTL files for $(DESIGN)"; exit 1; }
	rm -rf $(STAMPS)/synth-* $(SYNTH_DIR)
	mkdir -p $(STAMPS) $(SYNTH_DIR)
	SYNTH_TOP='$(TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(NUM_CORES)' SYNTH_INCLUDES='$($(DESIGN)_INCLUDES)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_FILES='$(RTL_FILES)' SYNTH_WIRES='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_SDC='$(FLOW_SDC)' SYNTH_SDC_DIRS='$(SDC_DIRS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_KEEP='$($(DESIGN)_KEEP)' \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	touch $@

# Layout steps through the flow scripts, run by the router's own binary
ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(ORFS_DIR)) FLOW_VARIANT=base \
	PROJECT_ROOT=$(CURDIR) FLOW_COMMON=$(CURDIR)/flow/common \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SKIP_REPORT_METRICS=1
ORFS = $(call ORFS_AT,$(FLOW_CONFIG))

# Floorplan, from the synthesized netlist
# The flow reads the SDC through a one-line copy that sources the committed
# file from the project's root, so that its own sources resolve.
$(FLOOR_STAMP): $(SYNTH_STAMP)
	@echo "== floorplan of $(TOP)"
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-*
	rm -rf $(ORFS_DIR)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/$(FLOW_SDC)' > $(RESULTS)/1_2_yosys.sdc
	cd $(CURDIR) && $(ORFS) do-1_synth
	@! grep -E 'STA-0(363|364|365|366|367|368|471)' $(LOGS)/1_synth.log || \
		{ echo "a constraint of $(FLOW_SDC) matches nothing"; exit 1; }
	$(ORFS) do-floorplan
	touch $@

# Placement, through timing repair after detailed placement and the checks
$(PLACE_STAMP): $(FLOOR_STAMP)
	@echo "== placement of $(TOP)"
	rm -f $(STAMPS)/place-*
	$(ORFS) do-place do-3_6_place_repair_timing
	# The clock tree starts from the flow's 3_place.odb, which is the layout
	# before the repair: it takes the repaired one.
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	EXPORT_DB=$(RESULTS)/3_6_place_repair_timing.odb EXPORT_DEF=$(OUT)/$(TOP).placed.def \
	EXPORT_NETLIST=$(OUT)/$(TOP).placed.v EXPORT_EQ_NETLIST=$(OUT)/$(TOP).placed_eq.v \
	$(LAYPNR) -exit -no_splash flow/common/export.tcl > $(OUT)/export.log 2>&1 || \
		{ tail -20 $(OUT)/export.log; exit 1; }
	touch $@

# Stages from the clock tree to the GDS
# A level keeps the settings of each stage in flow/LEVEL/closure/STAGE.mk,
# which includes the stage before, and the shared hooks lie in
# flow/common/closure/. A stage is redone when its own files or an earlier
# stage change.
CLOSURE_DIR := flow/$(DESIGN)/closure
stage_files = $(sort $(wildcard flow/common/closure/$(1)*.tcl flow/common/closure/$(1).mk $(CLOSURE_DIR)/$(1).mk $(CLOSURE_DIR)/$(1)*.tcl))
CTS_HASH := $(call content_hash,$(call stage_files,cts) tools/cts.mk $(SDC_FILES) $(CORNER_MACRO_VIEWS),$(PLACE_HASH))
GRT_HASH := $(call content_hash,$(call stage_files,grt) $(wildcard tools/grt.*),$(CTS_HASH))
ECO_SETTINGS := $(wildcard $(CLOSURE_DIR)/eco.mk)
ROUTE_HASH := $(call content_hash,$(call stage_files,route) $(if $(ECO_SETTINGS),$(ECO_SETTINGS) tools/eco.tcl tools/eco.mk tools/eco_port_balance.tcl $(wildcard $(CLOSURE_DIR)/eco*.sdc flow/common/closure/eco*.tcl)),$(GRT_HASH))
FINISH_HASH := $(call content_hash,$(call stage_files,finish) $($(DESIGN)_MACRO_GDS),$(ROUTE_HASH))
CTS_STAMP := $(STAMPS)/cts-$(CTS_HASH)
GRT_STAMP := $(STAMPS)/grt-$(GRT_HASH)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_HASH)
FINISH_STAMP := $(STAMPS)/finish-$(FINISH_HASH)

# Clock tree, with timing repaired at both corners on the propagated clocks
$(CTS_STAMP): $(PLACE_STAMP)
	@echo "== clock tree of $(TOP)"
	@test -f $(CLOSURE_DIR)/cts.mk || { echo "$(CLOSURE_DIR)/cts.mk is missing"; exit 1; }
	rm -f $(STAMPS)/cts-* $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/finish-*
	cd $(CURDIR) && $(call ORFS_AT,$(CLOSURE_DIR)/cts.mk) do-cts
	touch $@

# Global route, with repair on its parasitics
$(GRT_STAMP): $(CTS_STAMP)
	@echo "== global route of $(TOP)"
	rm -f $(STAMPS)/grt-* $(STAMPS)/route-* $(STAMPS)/finish-*
	cd $(CURDIR) && $(call ORFS_AT,$(CLOSURE_DIR)/grt.mk) do-5_1_grt
	touch $@

# Detailed route, timing repair on the routed database and filler cells
# A level with flow/LEVEL/closure/eco.mk gets the repair; its margins are set
# there. The routed database before the repair is kept beside it.
$(ROUTE_STAMP): $(GRT_STAMP)
	@echo "== detailed route of $(TOP)"
	rm -f $(STAMPS)/route-* $(STAMPS)/finish-*
	cd $(CURDIR) && $(call ORFS_AT,$(CLOSURE_DIR)/route.mk) do-5_2_route
ifneq ($(ECO_SETTINGS),)
	@echo "== timing repair of the routed $(TOP)"
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_before_eco.odb
	$(MAKE) --no-print-directory -f $(ECO_SETTINGS) -f tools/eco.mk eco \
		ECO_DB=$(RESULTS)/5_2_route.odb ECO_SDC=$(FLOW_SDC) ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
		ECO_RCX=$(PLATFORM_DIR)/rcx_patterns.rules ECO_THREADS=$(NUM_CORES) ECO_DONT_USE='$(FLOW_DONT_USE)' \
		ECO_SLOW_LIBS='$(call corner_libs,SS) $($(DESIGN)_SLOW_MACRO_LIBS)' \
		ECO_FAST_LIBS='$(call corner_libs,FF) $($(DESIGN)_FAST_MACRO_LIBS)' \
		LAYPNR=$(LAYPNR) ECO_LOG=$(LOGS)/5_2_eco.log
endif
	cd $(CURDIR) && $(call ORFS_AT,$(CLOSURE_DIR)/route.mk) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill, final report, GDS and the routed views that sign-off reads
$(FINISH_STAMP): $(ROUTE_STAMP)
	@echo "== finishing of $(TOP)"
	rm -f $(STAMPS)/finish-*
	cd $(CURDIR) && $(call ORFS_AT,$(CLOSURE_DIR)/finish.mk) do-finish do-gds
	EXPORT_DB=$(RESULTS)/6_final.odb EXPORT_DEF=$(OUT)/$(TOP).final.def \
	EXPORT_NETLIST=$(OUT)/$(TOP).final.v EXPORT_EQ_NETLIST=$(OUT)/$(TOP).final_eq.v \
	$(LAYPNR) -exit -no_splash flow/common/export.tcl > $(OUT)/export_final.log 2>&1 || \
		{ tail -20 $(OUT)/export_final.log; exit 1; }
	cp $(RESULTS)/6_final.gds $(OUT)/$(TOP).gds
	touch $@

# Timing views and abstract of a routed partition
# Each corner's view is written in a session of its own: with several corners
# loaded, every view took the slow corner's clock to output. A level with
# macros reads their views of the same corner, and its views are redone when
# those change.
VIEW_DIR := $(OUT)/views
VIEW_SDC := $(firstword $($(DESIGN)_MODE_SDC))
VIEW_MACRO_LIBS = $($(DESIGN)_SLOW_MACRO_LIBS) $($(DESIGN)_TYPICAL_MACRO_LIBS) $($(DESIGN)_FAST_MACRO_LIBS)
VIEWS_HASH := $(call content_hash,flow/common/closure/views.tcl $(SDC_FILES) $($(DESIGN)_MODE_SDC) $(VIEW_MACRO_LIBS),$(FINISH_HASH))
VIEWS_STAMP := $(STAMPS)/views-$(VIEWS_HASH)
corner_libs = $(wildcard $(foreach flavor,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_*_$(flavor)_$(1)_nldm_2[12]*.lib*))
view_run = VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(VIEW_SDC) \
	VIEW_LIBS='$(strip $(call corner_libs,$(2)) $(3))' VIEW_NAME=$(TOP)_$(1) VIEW_LIB=$(VIEW_DIR)/$(TOP)_$(1).lib $(4) \
	$(LAYPNR) -exit -no_splash -threads $(NUM_CORES) flow/common/closure/views.tcl > $(VIEW_DIR)/$(1).log 2>&1 || \
		{ tail -20 $(VIEW_DIR)/$(1).log; exit 1; }

$(VIEWS_STAMP): $(FINISH_STAMP)
	@echo "== timing views and abstract of $(TOP)"
	rm -rf $(STAMPS)/views-* $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(call view_run,slow,SS,$($(DESIGN)_SLOW_MACRO_LIBS),VIEW_LEF=$(VIEW_DIR)/$(TOP).lef)
	$(call view_run,typical,TT,$($(DESIGN)_TYPICAL_MACRO_LIBS))
	$(call view_run,fast,FF,$($(DESIGN)_FAST_MACRO_LIBS))
	touch $@

# Equivalence of the placed netlist with the RTL, in two steps
# The synthesized netlist is proved against the RTL with the stages of
# synthesis as hints, and the placed netlist against the synthesized one,
# register by register, which takes seconds. The checker refuses paths
# through links and inputs in its own folder, so each step runs in the real
# folder with its inputs one level below. scan_en is held low and scan_out is
# left out of all three. Where the RTL can read an x (a read past the end of
# an array), the netlist may take any value there: the first step then lets
# the x stand for any value and lists the places. Both steps leave the glitch
# rule off, since it took the synchronous reset's register for a control that
# could pulse.
EQ_REAL = $(realpath $(OUT))/equivalence
EQ_JOB = { echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; }
EQ_RUN = { $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; \
	tail -1 check.log | cut -c1-400; test $$status -eq 0 || { echo "equivalence check failed, exit $$status"; exit 1; }; }
$(EQ_STAMP): $(PLACE_STAMP)
	@echo "== equivalence of $(TOP) after placement"
	rm -rf $(STAMPS)/equivalence-* $(EQ_DIR)
	mkdir -p $(EQ_DIR)/rtl/in $(EQ_DIR)/layout/in
	python3 tools/drop_output.py scan_out $(SYNTH_DIR)/$(TOP).v $(EQ_DIR)/rtl/in/net.v
	cp $(EQ_DIR)/rtl/in/net.v $(EQ_DIR)/layout/in/golden.v
	cp $(OUT)/$(TOP).placed_eq.v $(EQ_DIR)/layout/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "mode: strict"; \
	  $(EQ_JOB); } > $(EQ_DIR)/layout/job.yaml
	@echo "== placed netlist against the synthesized netlist"
	cd $(EQ_REAL)/layout && $(EQ_RUN)
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQ_DIR)/rtl/in/ref.found -o $(EQ_DIR)/rtl/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || \
		{ tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/rtl/in/stages
	@! grep '^x ' $(EQ_DIR)/rtl/in/ref.found || echo "the RTL above reads x, which the check takes as any value"
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "mode: replace"; \
	  if grep -q '^x ' $(EQ_DIR)/rtl/in/ref.found; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  $(EQ_JOB); } > $(EQ_DIR)/rtl/job.yaml
	@echo "== synthesized netlist against the RTL"
	cd $(EQ_REAL)/rtl && $(EQ_RUN)
	touch $@

# Timing report of the placed layout at SS in the function mode
timing: $(PLACE_STAMP)
	REPORT_LIBS='$(EQ_LIBS)' REPORT_DB=$(RESULTS)/3_6_place_repair_timing.odb REPORT_SDC=$(firstword $($(DESIGN)_MODE_SDC)) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit -no_splash -threads $(NUM_CORES) flow/common/report_timing.tcl \
		> $(OUT)/timing.txt 2>&1 || { tail -20 $(OUT)/timing.txt; exit 1; }
	grep -E '^(worst slack|tns|Design area)' $(OUT)/timing.txt

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS = $(SYNTH_LIBS) $(foreach group,SEQ_SLVT_SS_nldm_220123.lib INVBUF_SLVT_SS_nldm_220122.lib.gz \
	SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz \
	INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))

# Tools that the build needs
.PHONY: tools-present
tools-present:
	@for tool in signoff $(GATESYN) $(LAYPNR) $(EQCHECK) poppy $(OPENROAD); do \
		command -v "$$tool" > /dev/null || { echo "the tool $$tool is not installed"; exit 1; }; \
	done
	@echo "every tool of the build is installed"

include tools/proofs.mk
