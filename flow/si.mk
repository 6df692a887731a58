# CROSSTALK
# Both modes of a routed layout under the crosstalk bound, and the glitch
# screen of the functional mode's couplings. XTALK_DB names another build's
# layout, with its grade's mode files given on the command line.
XTALK_DB    ?= $(BUILD_DIR)/final/$(DESIGN).odb
XTALK_DIR   ?= $(BUILD_DIR)/xtalk
XTALK_LABEL ?= $(NAME)
TT_LIBS     := $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)

# Ties hold constant nets and are not screened. The macros' views give no
# drive strength, so their outputs are taken as the input ports' driver.
GLITCH_DRIVERS := $(foreach vt,R L SL,--skip-cell TIEHIx1_ASAP7_75t_$(vt) --skip-cell TIELOx1_ASAP7_75t_$(vt)) \
                  $(foreach macro,$(MACROS),--stand-in $(macro)=BUFx4_ASAP7_75t_R:Y)

COMMIT_ID := $(shell git rev-parse --short HEAD 2>/dev/null)

xtalk_mode = COMMIT=$(COMMIT_ID) XTALK_MODE=$(1) XTALK_SDC=$(2) XTALK_DB=$(XTALK_DB) XTALK_DIR=$(XTALK_DIR) \
  $(call pnr_run,$(XTALK_DIR)/$(1),flow/xtalk.tcl)

xtalk:
	@test -f $(XTALK_DB) || { echo "XTALK FAILED: no routed layout $(XTALK_DB)"; exit 1; }
	rm -rf $(XTALK_DIR) && mkdir -p $(XTALK_DIR)
	status=0; \
	$(call xtalk_mode,func,$(SDC_FILE)) || status=1; \
	$(call xtalk_mode,shift,$(SHIFT_SDC)) || status=1; \
	for mode in func shift; do \
	  test -f $(XTALK_DIR)/$$mode.rpt || { echo "XTALK FAILED: mode $$mode wrote no report"; status=1; }; \
	  cat $(XTALK_DIR)/$$mode.rpt $(XTALK_DIR)/$$mode.log | grep -E "^[a-z_]+ +-?[0-9.]+$$|XTALK FAILED" || true; \
	done; \
	scripts/couplings.py nets $(XTALK_DIR)/func_coupled.spef --out $(XTALK_DIR)/nets.csv || status=1; \
	scripts/couplings.py glitch $(XTALK_DIR)/nets.csv $(foreach lib,$(TT_LIBS),--liberty $(lib)) \
	  --pin-caps $(XTALK_DIR)/func_pin_caps.csv --port-cell BUFx4_ASAP7_75t_R:Y $(GLITCH_DRIVERS) --edge-ps 10 --vdd 0.70 --top 10 --spef $(XTALK_DIR)/func_coupled.spef \
	  --out $(XTALK_DIR)/glitch.rpt --csv $(XTALK_DIR)/glitch.csv || status=1; \
	rm -f $(XTALK_DIR)/*_coupled.spef $(XTALK_DIR)/*_folded.spef; \
	exit $$status

# It must refuse the functional mode with every coupling counted eight
# times for setup, with the folded SPEF at 1.5 against the timer's 2, and
# with the coupled SPEF read at 1.5 where it must match the lumped one.
XTALK_REFUSALS := setup:XTALK_SETUP_FACTOR=8 fold:XTALK_FOLD_FACTOR=1.5 one:XTALK_ONE_FACTOR=1.5

test-xtalk:
	@test -f $(XTALK_DB) || { echo "XTALK FAILED: no routed layout $(XTALK_DB)"; exit 1; }
	rm -rf $(XTALK_DIR)/refusal && mkdir -p $(XTALK_DIR)/refusal
	for item in $(XTALK_REFUSALS); do \
	  name=$${item%%:*}; setting=$${item#*:}; \
	  mkdir -p $(XTALK_DIR)/refusal/$$name; \
	  if env $$setting COMMIT=$(COMMIT_ID) XTALK_MODE=func XTALK_SDC=$(SDC_FILE) XTALK_DB=$(XTALK_DB) \
	      XTALK_DIR=$(XTALK_DIR)/refusal/$$name $(call pnr_run,$(XTALK_DIR)/refusal/$$name/func,flow/xtalk.tcl); then \
	    echo "the crosstalk stage passed $$setting"; exit 1; fi; \
	  rm -f $(XTALK_DIR)/refusal/$$name/*.spef; \
	done
	grep -q "^setup_factor *8$$" $(XTALK_DIR)/refusal/setup/func.rpt
	grep -q "XTALK FAILED: mode func under the bound: setup" $(XTALK_DIR)/refusal/setup/func.log
	grep -q "XTALK FAILED: the folded SPEF parts from" $(XTALK_DIR)/refusal/fold/func.log
	grep -q "XTALK FAILED: the coupled extraction at a factor of one parts from" $(XTALK_DIR)/refusal/one/func.log
	@echo "the crosstalk stage refused the eightfold coupling, the wrong fold and the wrong factor of one"

# COUPLING SUMMARY
# A hand-written SPEF whose sums are known, and a twin with a wrong total.
test-couplings:
	scripts/check_couplings.py case --work $(BUILD_DIR)/tests/couplings \
	  --liberty $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	  --liberty $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz

# DYNAMIC DROP
# The grid, loads and current pulses of a routed layout, solved in time on
# both rails with and without the macros' own decoupling, side by side, and
# at steady state against the drop estimate's solver.
DYNAMIC_DB    ?= $(BUILD_DIR)/final/$(DESIGN).odb
DYNAMIC_DIR   ?= $(BUILD_DIR)/dynamic_ir
DYNAMIC_LABEL ?= $(NAME)
POWER_SOURCES ?= $(if $(filter compact,$(VARIANT)),signoff/power_sources_compact.toml,signoff/power_sources.toml)
DYNAMIC_STEP  := $(shell awk '$$2 == "noise_step_ps" { print $$3 }' flow/settings.tcl)
DYNAMIC_BUDGET := $(shell awk '$$2 == "noise_budget_mv" { print $$3 }' flow/settings.tcl)

# The solver's linear algebra takes the flow's thread count, so that runs
# repeat and do not crowd each other.
dynamic_solve = OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) \
  scripts/dynamic_ir.py $(or $(4),$(DYNAMIC_DIR)/inputs) --out $(DYNAMIC_DIR)/$(1) \
  --period-ps $$(awk '$$1 == "period_ps" { print $$2 }' $(DYNAMIC_DIR)/inputs.rpt) --step-ps $(DYNAMIC_STEP) \
  --vdd 0.70 --budget-mv $(DYNAMIC_BUDGET) --label "$(DYNAMIC_LABEL) $(2)" $(3)

dynamic-ir:
	@test -f $(DYNAMIC_DB) || { echo "DYNAMIC IR FAILED: no routed layout $(DYNAMIC_DB)"; exit 1; }
	rm -rf $(DYNAMIC_DIR) && mkdir -p $(DYNAMIC_DIR)
	COMMIT=$(COMMIT_ID) DYNAMIC_DIR=$(DYNAMIC_DIR) DYNAMIC_DB=$(DYNAMIC_DB) POWER_SOURCES=$(POWER_SOURCES) LIMITS_FILE=signoff/$(NAME).limits.toml \
	  $(call pnr_run,$(DYNAMIC_DIR)/inputs,flow/dynamic_inputs.tcl)
	$(call dynamic_solve,static,static,--static) > $(DYNAMIC_DIR)/static.log 2>&1 || { cat $(DYNAMIC_DIR)/static.log; exit 1; }
	DYNAMIC_DIR=$(DYNAMIC_DIR) DYNAMIC_DB=$(DYNAMIC_DB) $(call pnr_run,$(DYNAMIC_DIR)/estimate_solver,flow/dynamic_static.tcl)
	status=0; \
	scripts/compare_static.py --solve $(DYNAMIC_DIR)/static --estimate $(DYNAMIC_DIR)/estimate_solver \
	  --out $(DYNAMIC_DIR)/static_compare.rpt > $(DYNAMIC_DIR)/static_compare.log 2>&1 || status=1; \
	$(call dynamic_solve,bare,without macro decoupling,--no-macro-cap) > $(DYNAMIC_DIR)/bare.log 2>&1 & \
	$(call dynamic_solve,judged,with macro decoupling) > $(DYNAMIC_DIR)/judged.log 2>&1 || status=1; \
	wait; \
	grep -q "^verdict" $(DYNAMIC_DIR)/bare/dynamic_ir.rpt || { echo "DYNAMIC IR FAILED: the solve without macro decoupling gave no verdict"; status=1; }; \
	cat $(DYNAMIC_DIR)/inputs.rpt $(DYNAMIC_DIR)/static_compare.rpt $(DYNAMIC_DIR)/judged/dynamic_ir.rpt; \
	grep -h "DYNAMIC IR FAILED\|STATIC COMPARE FAILED" $(DYNAMIC_DIR)/static_compare.log $(DYNAMIC_DIR)/judged.log $(DYNAMIC_DIR)/bare.log || true; \
	exit $$status

# The picture of the judged solve for the run records, on a palette of 32
# colours like the layout pictures.
DYNAMIC_PICTURE ?= runs/$(NAME)_dynamic_ir.png

dynamic-picture:
	@test -f $(DYNAMIC_DIR)/judged/dynamic_ir.png || { echo "no dynamic drop picture in $(DYNAMIC_DIR)"; exit 1; }
	convert $(DYNAMIC_DIR)/judged/dynamic_ir.png -colors 32 PNG8:$(DYNAMIC_PICTURE)

# The comparison must refuse a steady state solved with M8 and M9 at twice
# their resistance. It reads the estimate solver's voltages of the last
# make dynamic-ir.
test-static-compare:
	@test -d $(DYNAMIC_DIR)/estimate_solver || { echo "STATIC COMPARE FAILED: no make dynamic-ir in $(DYNAMIC_DIR)"; exit 1; }
	rm -rf $(DYNAMIC_DIR)/tests && mkdir -p $(DYNAMIC_DIR)/tests/inputs
	for table in wires vias pads loads pulses; do ln -s $(abspath $(DYNAMIC_DIR))/inputs/$$table.csv $(DYNAMIC_DIR)/tests/inputs/; done
	awk -F, -v OFS=, '$$1 == "M8" || $$1 == "M9" { $$3 = 2 * $$3 } { print }' $(DYNAMIC_DIR)/inputs/layers.csv \
	  > $(DYNAMIC_DIR)/tests/inputs/layers.csv
	$(call dynamic_solve,tests/static,mesh at twice its resistance,--static,$(DYNAMIC_DIR)/tests/inputs) \
	  > $(DYNAMIC_DIR)/tests/static.log 2>&1
	if scripts/compare_static.py --solve $(DYNAMIC_DIR)/tests/static --estimate $(DYNAMIC_DIR)/estimate_solver \
	    --out $(DYNAMIC_DIR)/tests/static_compare.rpt > $(DYNAMIC_DIR)/tests/compare.log 2>&1; then \
	  echo "the static comparison passed M8 and M9 at twice their resistance"; exit 1; fi
	grep -q "STATIC COMPARE FAILED: the solves part by more than" $(DYNAMIC_DIR)/tests/compare.log
	@echo "the static comparison refused the mesh at twice its resistance"

# The solver must pass a small mesh, refuse it over the budget with a strap
# cut or a pad removed, and refuse it with a rail that reaches no pad. The hand case must match its closed form and its wrong twin must
# not.
DYNAMIC_TESTS := $(BUILD_DIR)/tests/dynamic_ir

test-dynamic-ir:
	rm -rf $(DYNAMIC_TESTS) && mkdir -p $(DYNAMIC_TESTS)
	scripts/dynamic_ir.py tests/cases/dynamic_ir_mesh --out $(DYNAMIC_TESTS)/mesh > $(DYNAMIC_TESTS)/mesh.log 2>&1 \
	  || { cat $(DYNAMIC_TESTS)/mesh.log; echo "the solver refused the sound mesh"; exit 1; }
	for fault in cut pad float; do \
	  if scripts/dynamic_ir.py tests/cases/dynamic_ir_mesh_$$fault --out $(DYNAMIC_TESTS)/$$fault > $(DYNAMIC_TESTS)/$$fault.log 2>&1; then \
	    echo "the solver passed the mesh with its $$fault fault"; exit 1; fi; \
	  grep -q "DYNAMIC IR FAILED" $(DYNAMIC_TESTS)/$$fault.log || { cat $(DYNAMIC_TESTS)/$$fault.log; exit 1; }; \
	done
	grep -q "DYNAMIC IR FAILED: .* over the 70 mV budget" $(DYNAMIC_TESTS)/cut.log
	grep -q "DYNAMIC IR FAILED: .* over the 70 mV budget" $(DYNAMIC_TESTS)/pad.log
	grep -q "DYNAMIC IR FAILED: .* VDD nodes have no path to a VDD pad" $(DYNAMIC_TESTS)/float.log
	scripts/check_dynamic_hand.py tests/cases/dynamic_ir_hand --work $(DYNAMIC_TESTS)/hand
	if scripts/check_dynamic_hand.py tests/cases/dynamic_ir_hand_wrong --work $(DYNAMIC_TESTS)/hand_wrong \
	    > $(DYNAMIC_TESTS)/hand_wrong.log 2>&1; then \
	  echo "the hand check passed a wrong expected drop"; exit 1; fi
	@echo "the solver refused the cut strap and the missing pad, and the hand check its wrong twin"

.PHONY: xtalk test-xtalk test-couplings dynamic-ir test-dynamic-ir test-static-compare dynamic-picture

# RELEASED LAYOUTS
# The analyses of the layouts that make release-1.2, release-2.0 and
# release-3.0 build again, each with its own grade's limits and the
# mode files and pad points of its own commit. Their reports go beside
# each release build.
release_analyses = $(MAKE) -k xtalk dynamic-ir $(1) XTALK_DB=$(2)/final/$(DESIGN).odb DYNAMIC_DB=$(2)/final/$(DESIGN).odb \
  SDC_FILE=$(3)/src/constraints/$(5).sdc SHIFT_SDC=$(3)/src/constraints/shift.sdc \
  POWER_SOURCES=$(3)/src/signoff/$(6).toml \
  XTALK_DIR=$(3)/xtalk DYNAMIC_DIR=$(3)/dynamic_ir XTALK_LABEL="$(4)" DYNAMIC_LABEL="$(4)"

analyses-1.2: $(RELEASE_1_2_DIR)/release.done
	$(call release_analyses,GRADE=7200 VARIANT=,$(RELEASE_1_2_BUILD),$(RELEASE_1_2_DIR),release 1.2,func,power_sources)

analyses-2.0: $(RELEASE_2_0_DIR)/release.done
	$(call release_analyses,GRADE=8000 VARIANT=,$(RELEASE_2_0_BUILD),$(RELEASE_2_0_DIR),release 2.0,func_8000,power_sources)

analyses-3.0: $(RELEASE_3_0_DIR)/release.done
	$(call release_analyses,GRADE=7200 VARIANT=compact,$(RELEASE_3_0_BUILD),$(RELEASE_3_0_DIR),release 3.0,func,power_sources_compact)

.PHONY: analyses-1.2 analyses-2.0 analyses-3.0
