# Equivalence of a mutant of the tile with the tile's RTL

# A mutant is a patch in tb/mutants, applied to a copy of the RTL and
# synthesized as the tile is. eqcheck then compares that netlist with the
# unchanged RTL from a reset, with scan_en and test_mode held low, which is
# the function mode of the specification. The top's mutants of the tile are
# proved on the tile, since the top holds both test inputs low in that mode.
MUTANT ?= tile_8
PROOF_BUDGET_S ?= 900
PROOF_DIR = $(realpath $(BUILD))/proofs/$(MUTANT)
PROOF_RTL = $(patsubst rtl/%,$(PROOF_DIR)/rtl/%,$(RTL_FILES))
PROOF_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

.PHONY: mutant-proof
mutant-proof:
	@test -f tb/mutants/$(MUTANT).patch || { echo "tb/mutants/$(MUTANT).patch is missing"; exit 1; }
	@echo "== mutant $(MUTANT) against the RTL of $(TOP)"
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/check/in
	cp -r rtl $(PROOF_DIR)/rtl
	cd $(PROOF_DIR) && patch -s -p1 < $(CURDIR)/tb/mutants/$(MUTANT).patch
	$(MAKE) --no-print-directory synth DESIGN=$(DESIGN) BUILD=$(PROOF_DIR)/build $(DESIGN)_RTL='$(PROOF_RTL)'
	python3 tools/drop_output.py scan_out $(PROOF_DIR)/build/$(DESIGN)/synth/$(TOP).v $(PROOF_DIR)/check/in/net.v
	cp -r $(PROOF_DIR)/build/$(DESIGN)/synth/stages $(PROOF_DIR)/check/in/stages
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(PROOF_DIR)/check/in/ref.found -o $(PROOF_DIR)/check/in/ref.v $(RTL_FILES) > $(PROOF_DIR)/ref.log 2>&1 || \
		{ tail -20 $(PROOF_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(PROOF_LIBS)]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(PROOF_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; } > $(PROOF_DIR)/check/job.yaml
	cd $(PROOF_DIR)/check && $(EQ_RUN)
