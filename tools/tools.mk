# SYNTHESIS
SYNTH        := gatesyn
SYNTH_EFFORT ?= medium
synth_run = $(SYNTH) --run-record $(1).record.json tools/synth.tcl > $(1).log 2>&1

# PLACE AND ROUTE
PNR       := laypnr
HOOKS_DIR := tools/hooks
pnr_run = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(1).log $(2) > /dev/null

# EQUIVALENCE
EQUIV := eqcheck
equiv_ref = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out \
  --findings $(3).findings -o $(3) $(4)
equiv_run = cd $(1) && $(EQUIV) --config $(2)

# SIMULATION
# Cell models run without their specify blocks, so with zero delay and no timing checks.
SIM      := poppy
SIM_SEED ?= 1
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify \
  --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1

export HOOKS_DIR SYNTH_EFFORT

# EQUIVALENCE JOB
# The reference keeps scan_out off, the netlist gets a copy without it, and
# scan_en is held low. The checker refuses linked paths and inputs in its own
# folder, so it runs in the resolved build folder with the inputs one below.
# EQUIV_RENAMES gives an instance of the netlist the name of the RTL register
# that it holds (a spare flop that a metal revision put to use), since the
# checker pairs registers by name first and otherwise has to search for a
# partner within a share of time. EQUIV_HINTS lists the hint folders; each
# declares its middle netlists as cells, adders and mapped, so two of them
# clash and their ladder is not taken.
EQUIV_HINTS ?= in/stages

define equiv_prepare
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_ref,$(DESIGN),$(STD_LIBS) $(MACRO_LIBS),$(EQUIV_DIR)/in/ref.v,$(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	scripts/strip_port.py $(EQUIV_NETLIST) $(DESIGN) scan_out $(EQUIV_DIR)/in/net.v $(foreach pair,$(EQUIV_RENAMES),--rename '$(pair)')
	$(if $(filter in/stages,$(EQUIV_HINTS)),cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(STD_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  $(if $(strip $(EQUIV_HINTS)),echo "hints: [$(subst $(space),$(comma) ,$(foreach hint,$(strip $(EQUIV_HINTS)),'$(hint)'))]";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
endef

define equiv_recipe
	$(equiv_prepare)
	$(call equiv_run,$(EQUIV_DIR),job.yaml)
endef

# A refusal test passes only where the checker finds a difference (exit 1)
# at the named output, not where it gives no answer.
define equiv_refusal
	$(equiv_prepare)
	$(call equiv_run,$(EQUIV_DIR),job.yaml) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the equivalence job ended with exit $$status, not with a difference"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_DIR)/eqcheck.log
	grep -qF '"why":"the designs differ at $(1) ' $(EQUIV_DIR)/report.json
endef
