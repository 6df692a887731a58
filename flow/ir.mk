# IR ESTIMATE
# The estimate prices the macros from the locked limits, so a change there
# must run it again.
IR_INPUTS += signoff/$(NAME).limits.toml

# The estimate must refuse pads 80 um apart (four VDD and three VSS), which
# leave the read tag table 2.8% down on VDD. It runs in a folder of its own,
# so that the sign-off sources of the real array are not overwritten.
IR_TEST_DIR := $(BUILD_DIR)/tests/ir_wide_bumps

test-ir-estimate: $(BUILD_DIR)/pdn.done
	mkdir -p $(IR_TEST_DIR)
	ln -sf $(abspath $(BUILD_DIR))/pdn.odb $(IR_TEST_DIR)/pdn.odb
	if BUILD_DIR=$(IR_TEST_DIR) IR_SETTINGS=tests/cases/wide_bump_pitch.tcl \
	  $(call pnr_run,$(LOG_DIR)/ir_wide_bumps,flow/ir_estimate.tcl); then \
	  echo "the IR estimate passed pads 80 um apart"; exit 1; fi
	grep -q "IR ESTIMATE FAILED: VDD drop .* is over the budget" $(LOG_DIR)/ir_wide_bumps.log
	@echo "the IR estimate refused pads 80 um apart"

.PHONY: test-ir-estimate

# IR COMPARISON
# After a sign-off run (SIGNOFF_OUT), the estimate must stand within its
# tolerance of sign-off's worst drop on each rail. The estimate's solver also
# solves the final layout at sign-off's instance powers, to tell a difference
# of the solvers from one of load and placement.
IR_COMPARE_DIR := $(BUILD_DIR)/ir_compare

ir-compare: $(BUILD_DIR)/ir_estimate.done $(FINAL_DONE)
	rm -rf $(IR_COMPARE_DIR)
	SIGNOFF_OUT=$(SIGNOFF_OUT) $(call pnr_run,$(LOG_DIR)/ir_compare,flow/ir_compare.tcl)
	scripts/ir_compare.py --estimate $(BUILD_DIR)/ir_estimate.rpt --signoff $(SIGNOFF_OUT) \
	  --solve $(IR_COMPARE_DIR) --out $(BUILD_DIR)/ir_compare.rpt

# It must refuse an estimate 15% under sign-off's drop on VDD.
IR_COMPARE_CASE := tests/cases/ir_compare_far

test-ir-compare:
	mkdir -p $(LOG_DIR) $(BUILD_DIR)/tests/ir_compare
	if scripts/ir_compare.py --estimate $(IR_COMPARE_CASE)/ir_estimate.rpt --signoff $(IR_COMPARE_CASE) \
	    --out $(BUILD_DIR)/tests/ir_compare/ir_compare.rpt > $(LOG_DIR)/ir_compare_far.log 2>&1; then \
	  echo "the IR comparison passed an estimate 15% under sign-off"; exit 1; fi
	grep -q "IR COMPARE FAILED: VDD estimate .* off sign-off" $(LOG_DIR)/ir_compare_far.log
	@echo "the IR comparison refused an estimate 15% under sign-off"

.PHONY: ir-compare test-ir-compare
