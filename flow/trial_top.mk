# TRIAL TOP
# Two instances of the abstract in a top of their own, every block pin joined
# to a top pin and routed. It takes the hand-off abstract of the build folder
# unless TRIAL_LEF names another, and fails on a router marker or an open net.
# TRIAL_OFFSET is the distance between the instances' origins in um.
TRIAL_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
TRIAL_DIR ?= $(BUILD_DIR)/trial_top
TRIAL_OFFSET ?= 281.232
TRIAL_LOG  = $(LOG_DIR)/$(notdir $(TRIAL_DIR))
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
trial_top  = TRIAL_LEF=$(1) TRIAL_DIR=$(2) TRIAL_OFFSET=$(TRIAL_OFFSET) $(call pnr_run,$(3),flow/trial_top.tcl)
check_abstract = scripts/abstract_cutouts.py --tech $(TECH_LEF) --macro $(DESIGN) --check

trial-top:
	@test -f $(TRIAL_LEF) || { echo "TRIAL TOP FAILED: no abstract $(TRIAL_LEF)"; exit 1; }
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR) $(LOG_DIR)
	$(call trial_top,$(TRIAL_LEF),$(TRIAL_DIR),$(TRIAL_LOG)) \
	  || { cat $(TRIAL_DIR)/trial_top.rpt; grep -o "DRT-0073.\{0,80\}\|[0-9]* pins have none" $(TRIAL_LOG).log; \
	       grep "TRIAL TOP FAILED" $(TRIAL_LOG).log; exit 1; }
	cat $(TRIAL_DIR)/trial_top.rpt

# The abstract check must refuse an obstruction over phy_rddata[5], and the
# cut-out step a pin moved 1 um into the die. The trial top must fail on an
# abstract whose phy_rddata[5] lies on phy_rddata[4], at an offset on the M5
# tracks so that nothing else stops it.
ABSTRACT_TESTS := $(BUILD_DIR)/tests/abstract

$(ABSTRACT_TESTS)/covered_pin.lef: $(TRIAL_LEF)
	mkdir -p $(@D)
	awk '/^  PIN phy_rddata\[5\]$$/ { pin = 1 } pin && /^ *RECT / { rect = $$0; pin = 0 } \
	  { print } /^  OBS$$/ { obs = 1 } obs && /^    LAYER M5 ;$$/ { print rect; obs = 0 }' $< > $@

$(ABSTRACT_TESTS)/shorted_pins.lef: $(TRIAL_LEF)
	mkdir -p $(@D)
	awk 'NR == FNR { if (/^  PIN phy_rddata\[4\]$$/) pin = 1; else if (pin && /^ *RECT /) { rect = $$0; pin = 0 } next } \
	  /^  PIN phy_rddata\[5\]$$/ { moved = 1 } moved && /^ *RECT / { $$0 = rect; moved = 0 } { print }' $< $< > $@

test-abstract-check: $(ABSTRACT_TESTS)/covered_pin.lef
	if $(check_abstract) $< > $(LOG_DIR)/abstract_covered_pin.log 2>&1; then \
	  echo "the abstract check passed an obstruction over phy_rddata[5]"; exit 1; fi
	grep -q "ABSTRACT CHECK FAILED: pin phy_rddata.5. is within 0.072 um of the M5 obstruction" $(LOG_DIR)/abstract_covered_pin.log
	awk '/^  PIN phy_rddata\[5\]$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 1; $$5 += 1; pin = 0 } { print }' \
	  $(BUILD_DIR)/abstract_bloated.lef > $(ABSTRACT_TESTS)/moved_pin.lef
	if scripts/abstract_cutouts.py --tech $(TECH_LEF) --macro $(DESIGN) $(ABSTRACT_TESTS)/moved_pin.lef \
	    $(ABSTRACT_TESTS)/moved_pin_cut.lef > $(LOG_DIR)/abstract_moved_pin.log 2>&1; then \
	  echo "the cut-out step passed a pin off the die edge"; exit 1; fi
	grep -q "ABSTRACT FAILED: pin phy_rddata.5. does not reach the die edge" $(LOG_DIR)/abstract_moved_pin.log

test-trial-top: TRIAL_OFFSET = 281.232
test-trial-top: $(ABSTRACT_TESTS)/shorted_pins.lef
	mkdir -p $(ABSTRACT_TESTS)/trial_top
	if $(call trial_top,$<,$(ABSTRACT_TESTS)/trial_top,$(LOG_DIR)/trial_top_shorted_pins); then \
	  echo "the trial top passed an abstract with phy_rddata[5] on phy_rddata[4]"; exit 1; fi
	grep "TRIAL TOP FAILED" $(LOG_DIR)/trial_top_shorted_pins.log

.PHONY: trial-top test-abstract-check test-trial-top
