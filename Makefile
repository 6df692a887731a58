DESIGN       := host_layer
BUILD_DIR    ?= build/$(DESIGN)
THREADS      := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
MACROS       := fakeram7_128x64 fakeregfile_128x64

# Packages first, then the rest in name order, unless a file list is given.
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*.v)))

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
STD_LIBS   := $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

SYNTH_DIR  := $(BUILD_DIR)/synth
LOG_DIR    := $(BUILD_DIR)/logs
EQUIV_DIR   = $(realpath $(BUILD_DIR))/equivalence
EQUIV_NETLIST = $(BUILD_DIR)/place.v

empty :=
space := $(empty) $(empty)
comma := ,

export DESIGN BUILD_DIR THREADS PLATFORM_DIR SDC_FILE SHIFT_SDC MACROS
export TOP := $(DESIGN)

include tools/tools.mk
-include model/model.mk

.PHONY: all synth floorplan pdn place ir-estimate equivalence check-floorplan \
        test-check-floorplan test-ci-flow ci-flow images clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# STAGE STAMPS
# A stage runs again only when the content of its inputs changes. Each
# .inputs file holds their hashes and is rewritten only on a change; the
# .done file copies it once the stage has passed.
define hash_inputs
	@mkdir -p $(@D) $(LOG_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl Makefile tools/tools.mk $(wildcard $(HOOKS_DIR)/*.tcl)

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC_FILE) Makefile tools/tools.mk

$(BUILD_DIR)/synth.inputs: FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL in rtl/"; exit 1; }
	$(call hash_inputs,$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.done: $(BUILD_DIR)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.list
	SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(SYNTH_DIR)/rtl.list SYNTH_SDC=$(SDC_FILE) SYNTH_DONT_USE= \
	  $(call synth_run,$(LOG_DIR)/synth)
	cat $(SYNTH_DIR)/summary.rpt
	cp $< $@

synth: $(BUILD_DIR)/synth.done

# LAYOUT STAGES
FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILE) $(BUILD_DIR)/synth.done
PDN_INPUTS       = flow/pdn.tcl $(FLOW_COMMON) $(BUILD_DIR)/floorplan.done
PLACE_INPUTS     = flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(SDC_FILE) $(BUILD_DIR)/pdn.done
IR_INPUTS        = flow/ir_estimate.tcl flow/bumps.tcl $(FLOW_COMMON) $(BUILD_DIR)/pdn.done

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/floorplan.done FORCE
	$(call hash_inputs,$(PDN_INPUTS))
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/pdn.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))
$(BUILD_DIR)/ir_estimate.inputs: $(BUILD_DIR)/pdn.done FORCE
	$(call hash_inputs,$(IR_INPUTS))

$(BUILD_DIR)/floorplan.done: export NETLIST = $(SYNTH_DIR)/$(DESIGN).v
$(BUILD_DIR)/%.done: $(BUILD_DIR)/%.inputs
	$(call pnr_run,$(LOG_DIR)/$*,flow/$*.tcl)
	cp $< $@

floorplan: $(BUILD_DIR)/floorplan.done
pdn: $(BUILD_DIR)/pdn.done
place: $(BUILD_DIR)/place.done
ir-estimate: $(BUILD_DIR)/ir_estimate.done
	cat $(BUILD_DIR)/ir_estimate.rpt

# CHECKS
$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.done
	$(call pnr_run,$(LOG_DIR)/netlist,flow/netlist.tcl)

equivalence: $(BUILD_DIR)/place.v $(BUILD_DIR)/synth.done
	$(equiv_recipe)

check-floorplan: $(BUILD_DIR)/place.done
	$(call pnr_run,$(LOG_DIR)/check_floorplan,scripts/check_floorplan.tcl)

# Each checker must refuse a known bad input: a PHY pin moved to the west
# edge, signal routing allowed up to M9, and a constraint on a missing port.
test-check-floorplan: $(BUILD_DIR)/place.done
	mkdir -p $(BUILD_DIR)/tests
	scripts/move_pin.py $(BUILD_DIR)/place.def 'phy_rddata[5]' left $(BUILD_DIR)/tests/moved_pin.def
	if CHECK_DEF=$(BUILD_DIR)/tests/moved_pin.def $(call pnr_run,$(LOG_DIR)/check_moved_pin,scripts/check_floorplan.tcl); then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -q "FLOORPLAN CHECK FAILED: pin phy_rddata.5. is on the left edge" $(LOG_DIR)/check_moved_pin.log
	if CHECK_SETTINGS=tests/cases/signal_layers_m9.tcl $(call pnr_run,$(LOG_DIR)/check_layers,scripts/check_floorplan.tcl); then \
	  echo "check_floorplan passed signal routing on M9"; exit 1; fi
	grep -q "FLOORPLAN CHECK FAILED: signal_layers reaches M9" $(LOG_DIR)/check_layers.log

test-ci-flow: $(BUILD_DIR)/place.done
	if CI_MODE=tests/cases/unmatched_port.sdc $(call pnr_run,$(LOG_DIR)/ci_unmatched_port,flow/ci_check.tcl); then \
	  echo "the flow check passed a constraint on a missing port"; exit 1; fi
	grep -q "CI FLOW FAILED: get_ports phy_cmd_vald matches nothing" $(LOG_DIR)/ci_unmatched_port.log

ci-flow: $(BUILD_DIR)/place.done
	for mode in flow $(SDC_FILE) $(SHIFT_SDC); do \
	  CI_MODE=$$mode $(call pnr_run,$(LOG_DIR)/ci_flow_$$(basename $$mode .sdc),flow/ci_check.tcl) || exit 1; \
	done
	$(MAKE) check-floorplan

# PICTURES
images: $(BUILD_DIR)/place.done
	for stage in floorplan pdn place; do \
	  IMAGE_DEF=$(BUILD_DIR)/$$stage.def IMAGE_PNG=$(BUILD_DIR)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/image.tcl > $(LOG_DIR)/image_$$stage.log 2>&1 || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD_DIR)
