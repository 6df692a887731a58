# IR ESTIMATE
# The estimate prices the macros from the locked limits, so a change there
# must run it again.
IR_INPUTS += signoff/$(DESIGN).limits.toml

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
