# GRADE INPUTS
# The DDR5-8000 grade's constraints are generated from the 900 MHz grade's,
# and its pin table from the final DEF of release 1.1. Both are committed, and
# these checks hold them to their sources.
GRADE_SDC_ARGS := constraints/func.sdc --grade 8000 --period-ps 1000 --out constraints/func_8000.sdc
PIN_TABLE      := flow/pins_release_1_1.csv
PIN_TABLE_ARGS := --source "the final DEF of release 1.1 (commit ed287c0)" --out $(PIN_TABLE)

grade-sdc:
	scripts/grade_sdc.py $(GRADE_SDC_ARGS)

check-grade-sdc:
	scripts/grade_sdc.py $(GRADE_SDC_ARGS) --check

pin-table: $(BASE_DIR)/base.done
	scripts/pin_table.py $(BASE_BUILD)/final/$(DESIGN).def $(PIN_TABLE_ARGS)

check-pin-table: $(BASE_DIR)/base.done
	scripts/pin_table.py $(BASE_BUILD)/final/$(DESIGN).def $(PIN_TABLE_ARGS) --check

# Both must refuse a copy whose clk period or one pin differs.
GRADE_TESTS := $(BUILD_DIR)/tests/grade

test-grade-inputs: $(BASE_DIR)/base.done
	mkdir -p $(GRADE_TESTS)
	sed 's/^set clk_period_ps 1000$$/set clk_period_ps 1010/' constraints/func_8000.sdc > $(GRADE_TESTS)/func_8000.sdc
	if scripts/grade_sdc.py constraints/func.sdc --grade 8000 --period-ps 1000 --out $(GRADE_TESTS)/func_8000.sdc --check \
	    > $(GRADE_TESTS)/sdc.log 2>&1; then \
	  echo "the constraint check passed a period of 1010 ps"; exit 1; fi
	grep -q "GRADE SDC STALE: $(GRADE_TESTS)/func_8000.sdc is not the file" $(GRADE_TESTS)/sdc.log
	sed 's/^clk,M5,128.832,/clk,M5,128.880,/' $(PIN_TABLE) > $(GRADE_TESTS)/pins.csv
	if scripts/pin_table.py $(BASE_BUILD)/final/$(DESIGN).def --source "the final DEF of release 1.1 (commit ed287c0)" \
	    --out $(GRADE_TESTS)/pins.csv --check > $(GRADE_TESTS)/pins.log 2>&1; then \
	  echo "the pin table check passed clk moved by one track"; exit 1; fi
	grep -q "PIN TABLE FAILED: $(GRADE_TESTS)/pins.csv is not the table" $(GRADE_TESTS)/pins.log
	@echo "the grade input checks refused both copies"

.PHONY: grade-sdc check-grade-sdc pin-table check-pin-table test-grade-inputs
