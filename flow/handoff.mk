# HAND-OFF VIEWS
# The abstract and netlist come from one session on the final database, the
# constraints of each mode and the timing model and parasitics of each corner
# from a session of their own. The clock arrivals are timed as the views are,
# one corner a session on its SPEF, without driving cell or derate.
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_INPUTS   = flow/handoff.tcl flow/handoff_mode.tcl flow/handoff_corner.tcl flow/handoff_clocks.tcl \
                   scripts/clock_groups.py scripts/abstract_cutouts.py $(SHIFT_SDC) $(LATE_COMMON) $(FINAL_DONE)
check_handoff    = scripts/check_handoff.py --top $(DESIGN) --handoff $(HANDOFF_DIR) --final $(FINAL_DIR) \
                   --sdc $(SDC_FILE) --platform $(PLATFORM_DIR) --work $(BUILD_DIR)/handoff_check

$(BUILD_DIR)/handoff.inputs: $(FINAL_DONE) FORCE
	$(call hash_inputs,$(HANDOFF_INPUTS))

$(BUILD_DIR)/handoff.done: $(BUILD_DIR)/handoff.inputs
	rm -rf $(HANDOFF_DIR)
	$(call pnr_run,$(LOG_DIR)/handoff,flow/handoff.tcl)
	HANDOFF_MODE=func HANDOFF_SDC=$(SDC_FILE) $(call pnr_run,$(LOG_DIR)/handoff_func,flow/handoff_mode.tcl)
	HANDOFF_MODE=shift HANDOFF_SDC=$(SHIFT_SDC) $(call pnr_run,$(LOG_DIR)/handoff_shift,flow/handoff_mode.tcl)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(call pnr_run,$(LOG_DIR)/handoff_$$corner,flow/handoff_corner.tcl) || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(call pnr_run,$(LOG_DIR)/handoff_clocks_$$corner,flow/handoff_clocks.tcl) \
	    || { grep "HANDOFF CLOCKS FAILED" $(LOG_DIR)/handoff_clocks_$$corner.log; exit 1; }; \
	done
	scripts/clock_groups.py --folder $(HANDOFF_DIR) --sdc $(BUILD_DIR)/handoff_views.sdc --out $(HANDOFF_DIR)/clock_groups.rpt
	cp $(FINAL_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	cp $< $@

handoff: $(BUILD_DIR)/handoff.done
	ls -l $(HANDOFF_DIR)
	cat $(HANDOFF_DIR)/clock_groups.rpt

check-handoff: $(BUILD_DIR)/handoff.done
	$(check_handoff)

# The check must refuse a LEF without one of its pins, a fast view that
# carries the slow corner's timing, a slow view with one clock-to-output
# arc 20 ps late, and a clock report whose FF listing is 20 ps late on clk
# and whose SS reference of clk is 20 ps off its listing.
test-check-handoff: $(BUILD_DIR)/handoff.done
	mkdir -p $(BUILD_DIR)/tests
	awk '/^  PIN phy_rddata\[5\]$$/, /^  END phy_rddata\[5\]$$/ { next } { print }' \
	  $(HANDOFF_DIR)/$(DESIGN).lef > $(BUILD_DIR)/tests/missing_pin.lef
	if $(check_handoff) --work $(BUILD_DIR)/tests/missing_pin --replace $(DESIGN).lef=$(BUILD_DIR)/tests/missing_pin.lef \
	    > $(LOG_DIR)/check_handoff_missing_pin.log 2>&1; then \
	  echo "check_handoff passed a LEF without phy_rddata[5]"; exit 1; fi
	grep -q "HANDOFF CHECK FAILED: pin phy_rddata.5. is missing from the LEF" $(LOG_DIR)/check_handoff_missing_pin.log
	if $(check_handoff) --work $(BUILD_DIR)/tests/slow_ff --replace $(DESIGN)_ff.lib=$(HANDOFF_DIR)/$(DESIGN)_ss.lib \
	    > $(LOG_DIR)/check_handoff_slow_ff.log 2>&1; then \
	  echo "check_handoff passed a fast view with the slow timing"; exit 1; fi
	grep -q "HANDOFF CHECK FAILED: clock-to-output clk to .* at FF" $(LOG_DIR)/check_handoff_slow_ff.log
	scripts/shift_liberty_arc.py --pin 'phy_rddata[5]' --ps 20 $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(BUILD_DIR)/tests/shifted_arc_ss.lib
	if $(check_handoff) --work $(BUILD_DIR)/tests/shifted_arc --replace $(DESIGN)_ss.lib=$(BUILD_DIR)/tests/shifted_arc_ss.lib \
	    > $(LOG_DIR)/check_handoff_shifted_arc.log 2>&1; then \
	  echo "check_handoff passed a slow view with a clock-to-output arc 20 ps late"; exit 1; fi
	grep -q "HANDOFF CHECK FAILED: phy_rddata.5. setup slack at SS is .* ps apart" $(LOG_DIR)/check_handoff_shifted_arc.log
	awk 'BEGIN { FS = OFS = "\t" } NR > 1 && $$1 == "clk" { $$5 = sprintf("%.2f", $$5 + 20); $$6 = sprintf("%.2f", $$6 + 20) } { print }' \
	  $(HANDOFF_DIR)/clock_arrivals_ff.tsv > $(BUILD_DIR)/tests/late_clock_ff.tsv
	awk '$$1 == "SS" && $$2 == "clk" && NF == 3 { $$3 = sprintf("%.1f", $$3 + 20) } { print }' \
	  $(HANDOFF_DIR)/clock_groups.rpt > $(BUILD_DIR)/tests/late_clock_groups.rpt
	if $(check_handoff) --work $(BUILD_DIR)/tests/late_clock --replace clock_arrivals_ff.tsv=$(BUILD_DIR)/tests/late_clock_ff.tsv \
	    --replace clock_groups.rpt=$(BUILD_DIR)/tests/late_clock_groups.rpt > $(LOG_DIR)/check_handoff_late_clock.log 2>&1; then \
	  echo "check_handoff passed a clock report 20 ps off the views"; exit 1; fi
	grep -q "HANDOFF CHECK FAILED: clk port registers at FF arrive [0-9.]* ps later in clock_arrivals_ff.tsv than in the views" \
	  $(LOG_DIR)/check_handoff_late_clock.log
	grep -q "HANDOFF CHECK FAILED: clock_groups.rpt gives the clk reference at SS as .* ps, its listing as .* ps" \
	  $(LOG_DIR)/check_handoff_late_clock.log

.PHONY: handoff check-handoff test-check-handoff
