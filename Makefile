DESIGN       := host_layer
THREADS      := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE     := constraints/func.sdc

# GRADES
# The 900 MHz grade (DDR5-7200) is the default. GRADE=8000 builds the
# DDR5-8000 grade, clk at 1000 MHz. Both run every stage on the current RTL,
# with the outline and pins of release 1.1, each in a build folder of its own.
GRADE ?= 7200
ifeq ($(GRADE),7200)
NAME         := $(DESIGN)
GRADE_INPUTS := flow/settings_7200.tcl flow/pins_release_1_1.csv
GRADE_CHECKS := check-pin-table release-1.1 test-release-1.1 release-1.2 test-release-1.2 \
                check-abstract-1.2 test-check-abstract-1.2 compare-views-1.2 test-compare-views-1.2
else ifeq ($(GRADE),8000)
NAME         := $(DESIGN)_8000
SDC_FILE     := constraints/func_8000.sdc
GRADE_INPUTS := flow/settings_8000.tcl flow/pins_release_1_1.csv
RELEASE_FIGURES := runs/release_figures_8000.csv
GRADE_CHECKS := check-grade-sdc check-pin-table test-grade-inputs release-1.2 test-release-1.2 \
                check-abstract-1.2 test-check-abstract-1.2 compare-views-1.2 test-compare-views-1.2
else
$(error GRADE is 7200 or 8000, not $(GRADE))
endif

# VARIANTS
# VARIANT=compact builds the compact derivative: the 900 MHz grade on a
# smaller die with the same ports and pin order per edge, every stage on the
# current RTL, with the floorplan, pin, grid and decap settings of
# flow/settings_compact.tcl, in a build folder of its own.
VARIANT ?=
ifeq ($(VARIANT),compact)
ifneq ($(GRADE),7200)
$(error VARIANT=compact is a derivative of the 900 MHz grade, not of GRADE=$(GRADE))
endif
NAME         := $(DESIGN)_compact
GRADE_INPUTS := flow/settings_7200.tcl flow/settings_compact.tcl flow/pins_compact.csv
RELEASE_FIGURES := runs/release_figures_compact.csv
# check-pin-table builds release 1.1 again, whose final DEF is both the
# source of the pin table and the start of sign-off's frozen check.
GRADE_CHECKS := check-pin-table check-pin-table-compact test-pin-table-compact check-power-sources-compact test-power-sources-compact check-abstract-compact test-check-abstract-compact \
                compare-views-compact release-1.2 test-release-1.2 release-2.0 test-release-2.0 release-3.0 test-release-3.0 \
                release-3.1 test-release-3.1 xtalk test-xtalk test-couplings test-windows dynamic-ir test-static-compare test-dynamic-ir
else ifneq ($(VARIANT),)
$(error VARIANT is compact or empty, not $(VARIANT))
endif
BUILD_DIR ?= build/$(NAME)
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

# LAYOUT
FINAL_DONE      := $(BUILD_DIR)/finish.done
PDN_DONE        := $(BUILD_DIR)/pdn.done
FINAL_STAGE     := eco
FLOORPLAN_CHECK := check-floorplan

export DESIGN NAME GRADE VARIANT BUILD_DIR THREADS PLATFORM_DIR SDC_FILE SHIFT_SDC MACROS
export TOP := $(DESIGN)

# PYTHON PACKAGES
# A make call from the shell stops here, before any stage, when the scripts'
# Python cannot import a package that they import. Without it a missing
# package showed only at the checks after the whole flow. Nested calls skip
# it, since their parent has checked.
ifeq ($(MAKELEVEL),0)
ifneq ($(filter-out clean-flow,$(or $(MAKECMDGOALS),all)),)
PACKAGE_CHECK := $(shell scripts/check_packages.py >&2; echo $$?)
ifneq ($(PACKAGE_CHECK),0)
$(error Python packages are missing, see above)
endif
endif
endif

include tools/tools.mk
-include model/model.mk
include tests/tests.mk

.PHONY: all synth floorplan pdn place ir-estimate equivalence check-floorplan signoff own-checks check-targets test-check-targets release-figures test-release-figures test-prerequisites \
        test-check-floorplan test-ci-flow ci-flow images clean-flow FORCE \
        cts global-route route eco finish clock-report test-clock-report pictures \
        equivalence-final path-classes
.DELETE_ON_ERROR:

all: finish

# STAGE STAMPS
# A stage runs again only when the content of its inputs changes. Each
# .inputs file holds their hashes and is rewritten only on a change; the
# .done file copies it once the stage has passed.
define hash_inputs
	@mkdir -p $(@D) $(LOG_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_INPUTS) tools/tools.mk $(wildcard $(HOOKS_DIR)/*.tcl)

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC_FILE) tools/tools.mk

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
PLACE_INPUTS     = flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC_FILE) $(BUILD_DIR)/pdn.done
IR_INPUTS        = flow/ir_estimate.tcl flow/bumps.tcl $(FLOW_COMMON) $(PDN_DONE)
LATE_COMMON      = flow/corners.tcl flow/metrics.tcl $(FLOW_COMMON) $(SDC_FILE)
CTS_INPUTS       = flow/cts.tcl $(LATE_COMMON) $(BUILD_DIR)/place.done
GROUTE_INPUTS    = flow/global_route.tcl $(LATE_COMMON) $(BUILD_DIR)/cts.done
ROUTE_INPUTS     = flow/route.tcl flow/decap.tcl $(LATE_COMMON) $(BUILD_DIR)/global_route.done
ECO_INPUTS       = flow/eco.tcl $(LATE_COMMON) $(BUILD_DIR)/route.done
FINISH_INPUTS    = flow/finish.tcl flow/merge_gds.py $(LATE_COMMON) $(BUILD_DIR)/eco.done

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/floorplan.done FORCE
	$(call hash_inputs,$(PDN_INPUTS))
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/pdn.done FORCE
	$(call hash_inputs,$(PLACE_INPUTS))
$(BUILD_DIR)/ir_estimate.inputs: $(PDN_DONE) FORCE
	$(call hash_inputs,$(IR_INPUTS))
$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.done FORCE
	$(call hash_inputs,$(CTS_INPUTS))
$(BUILD_DIR)/global_route.inputs: $(BUILD_DIR)/cts.done FORCE
	$(call hash_inputs,$(GROUTE_INPUTS))
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/global_route.done FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))
$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/route.done FORCE
	$(call hash_inputs,$(ECO_INPUTS))
$(BUILD_DIR)/finish.inputs: $(BUILD_DIR)/eco.done FORCE
	$(call hash_inputs,$(FINISH_INPUTS))

$(BUILD_DIR)/floorplan.done: export NETLIST = $(SYNTH_DIR)/$(DESIGN).v
$(BUILD_DIR)/%.done: $(BUILD_DIR)/%.inputs
	$(call pnr_run,$(LOG_DIR)/$*,flow/$*.tcl)
	cp $< $@

# The last stage adds the cell layouts to the routed DEF in a GDS. Cells
# without a layout (the fakeram and fakeregfile macros) stay empty.
FINAL_DIR   := $(BUILD_DIR)/final
GDS_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY   := fake.*

define merge_gds
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DIR)/$(DESIGN).def \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lef_files=$(GDS_LEFS)" \
	  -rd "gds_files=$(GDS_CELLS)" -rd "allow_empty=$(GDS_EMPTY)" \
	  -rd out_file=$(FINAL_DIR)/$(DESIGN).gds > $(LOG_DIR)/merge_gds.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/merge_gds.log; exit 1; }
endef

$(BUILD_DIR)/finish.done: $(BUILD_DIR)/finish.inputs
	$(call pnr_run,$(LOG_DIR)/finish,flow/finish.tcl)
	$(merge_gds)
	cp $< $@

floorplan: $(BUILD_DIR)/floorplan.done
pdn: $(BUILD_DIR)/pdn.done
place: $(BUILD_DIR)/place.done
cts: $(BUILD_DIR)/cts.done
	cat $(BUILD_DIR)/cts.rpt
global-route: $(BUILD_DIR)/global_route.done
	cat $(BUILD_DIR)/global_route.rpt
route: $(BUILD_DIR)/route.done
	cat $(BUILD_DIR)/route.rpt
eco: $(BUILD_DIR)/eco.done
	cat $(BUILD_DIR)/eco_changes.rpt
finish: $(BUILD_DIR)/finish.done
	cat $(BUILD_DIR)/final.rpt
ir-estimate: $(BUILD_DIR)/ir_estimate.done
	cat $(BUILD_DIR)/ir_estimate.rpt

# DECAP CHECK
# The route stage must refuse a decap target of 400 pF, more than the free
# rows hold, and a table master that the design does not use. Both runs stop
# before detailed routing, in a folder of their own.
DECAP_TEST_DIR := $(BUILD_DIR)/tests/decap
decap_test = BUILD_DIR=$(DECAP_TEST_DIR) DECAP_SETTINGS=tests/cases/$(1).tcl $(call pnr_run,$(LOG_DIR)/$(1),flow/route.tcl)

test-decap: $(BUILD_DIR)/global_route.done
	mkdir -p $(DECAP_TEST_DIR)
	ln -sf $(abspath $(BUILD_DIR))/global_route.odb $(DECAP_TEST_DIR)/global_route.odb
	cp $(BUILD_DIR)/global_route.rpt $(DECAP_TEST_DIR)/global_route.rpt
	if $(call decap_test,decap_over_rows); then echo "the route stage passed a decap target of 400 pF"; exit 1; fi
	grep -q "DECAP FAILED: placed .* pF of the 400.00 pF target" $(LOG_DIR)/decap_over_rows.log
	if $(call decap_test,decap_no_table); then echo "the route stage passed a design without tables"; exit 1; fi
	grep -q "DECAP FAILED: no fakeregfile_64x64 in the design" $(LOG_DIR)/decap_no_table.log
	@echo "the route stage refused both decap cases"

.PHONY: test-decap

# CHECKS
$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.done
	$(call pnr_run,$(LOG_DIR)/netlist,flow/netlist.tcl)

equivalence: $(BUILD_DIR)/place.v $(BUILD_DIR)/synth.done
	$(equiv_recipe)

# The final netlist against the RTL, as for the placed one.
equivalence-final: EQUIV_NETLIST = $(BUILD_DIR)/final/$(DESIGN).v
equivalence-final: EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence_final
equivalence-final: $(FINAL_DONE) $(BUILD_DIR)/synth.done
	$(equiv_recipe)

check-floorplan: $(BUILD_DIR)/place.done
	$(call pnr_run,$(LOG_DIR)/check_floorplan,scripts/check_floorplan.tcl)

# Each checker must refuse a known bad input: a PHY pin moved to the west
# edge, signal routing allowed up to M9, a spare flop linked into chain 0,
# and a constraint on a missing port.
test-check-floorplan: $(BUILD_DIR)/place.done
	mkdir -p $(BUILD_DIR)/tests
	scripts/move_pin.py $(BUILD_DIR)/place.def 'phy_rddata[5]' left $(BUILD_DIR)/tests/moved_pin.def
	if CHECK_DEF=$(BUILD_DIR)/tests/moved_pin.def $(call pnr_run,$(LOG_DIR)/check_moved_pin,scripts/check_floorplan.tcl); then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -q "FLOORPLAN CHECK FAILED: pin phy_rddata.5. is on the left edge" $(LOG_DIR)/check_moved_pin.log
	if CHECK_SETTINGS=tests/cases/signal_layers_m9.tcl $(call pnr_run,$(LOG_DIR)/check_layers,scripts/check_floorplan.tcl); then \
	  echo "check_floorplan passed signal routing on M9"; exit 1; fi
	grep -q "FLOORPLAN CHECK FAILED: signal_layers reaches M9" $(LOG_DIR)/check_layers.log
	scripts/spare_on_chain.py $(BUILD_DIR)/place.def 0 $(BUILD_DIR)/tests/spare_on_chain.def
	if CHECK_DEF=$(BUILD_DIR)/tests/spare_on_chain.def $(call pnr_run,$(LOG_DIR)/check_spare_on_chain,scripts/check_floorplan.tcl); then \
	  echo "check_floorplan passed a spare flop on chain 0"; exit 1; fi
	grep -q "FLOORPLAN CHECK FAILED: chains hold [0-9]* of [0-9]* scan flops" $(LOG_DIR)/check_spare_on_chain.log

test-ci-flow: $(BUILD_DIR)/place.done
	if CI_MODE=tests/cases/unmatched_port.sdc $(call pnr_run,$(LOG_DIR)/ci_unmatched_port,flow/ci_check.tcl); then \
	  echo "the flow check passed a constraint on a missing port"; exit 1; fi
	grep -q "CI FLOW FAILED: get_ports phy_cmd_vald matches nothing" $(LOG_DIR)/ci_unmatched_port.log
	mkdir -p $(BUILD_DIR)/tests
	UNTIE_IN=$(BUILD_DIR)/place.odb UNTIE_OUT=$(BUILD_DIR)/tests/untied_spare.odb \
	  $(call pnr_run,$(LOG_DIR)/untie_spare_clock,tests/cases/untie_spare_clock.tcl)
	if CI_MODE=flow CI_DB=$(BUILD_DIR)/tests/untied_spare.odb $(call pnr_run,$(LOG_DIR)/ci_untied_spare,flow/ci_check.tcl); then \
	  echo "the flow check passed a spare flop whose clock is not tied low"; exit 1; fi
	grep -q "^Warning: There are 1 unclocked register/latch pins" $(LOG_DIR)/ci_untied_spare.log

ci-flow: $(BUILD_DIR)/place.done
	for mode in flow $(SDC_FILE) $(SHIFT_SDC); do \
	  CI_MODE=$$mode $(call pnr_run,$(LOG_DIR)/ci_flow_$$(basename $$mode .sdc),flow/ci_check.tcl) || exit 1; \
	done
	$(MAKE) check-floorplan

# CLOCK REPORT
# Arrival at every flop and macro clock pin, one corner a run. It fails on
# insertion over 350 ps, flop skew over 80 ps, or clock pin slew over 60 ps
# at TT.
CLOCK_STAGE ?= $(FINAL_STAGE)
clock_report = CLOCK_STAGE=$(1) CLOCK_CORNER=$(2) $(call pnr_run,$(LOG_DIR)/clock_report_$(1)_$(2),flow/clock_report.tcl)

clock-report: $(BUILD_DIR)/$(CLOCK_STAGE).done
	for corner in SS FF TT; do \
	  $(call clock_report,$(CLOCK_STAGE),$$corner) || { grep "CLOCK REPORT FAILED" $(LOG_DIR)/clock_report_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,ss ff tt,$(BUILD_DIR)/clock_$(CLOCK_STAGE)_$(corner).rpt)

# The report must refuse a skew limit that the tree cannot meet.
test-clock-report: $(BUILD_DIR)/cts.done
	if CLOCK_SKEW_LIMIT=5 $(call clock_report,cts,SS); then \
	  echo "the clock report passed a 5 ps skew limit"; exit 1; fi
	grep -q "CLOCK REPORT FAILED: clk flop skew .* over 5.0 ps" $(LOG_DIR)/clock_report_cts_SS.log

# PICTURES
images: $(BUILD_DIR)/place.done
	for stage in floorplan pdn place; do \
	  IMAGE_DEF=$(BUILD_DIR)/$$stage.def IMAGE_PNG=$(BUILD_DIR)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/image.tcl > $(LOG_DIR)/image_$$stage.log 2>&1 || exit 1; \
	done

# Pictures of the placed and the routed block for the run records, without
# the supply grid. A palette of 32 colours keeps each under a few hundred kB.
pictures: $(FINAL_DONE)
	for view in place:placed final/$(DESIGN):routed; do \
	  png=runs/$(NAME)_$${view##*:}.png; \
	  IMAGE_DEF=$(BUILD_DIR)/$${view%%:*}.def IMAGE_PNG=$$png IMAGE_RESOLUTION=0.2 IMAGE_SIGNALS_ONLY=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(LOG_DIR)/image_$${view##*:}.log 2>&1 || exit 1; \
	  convert $$png -colors 32 PNG8:$$png || exit 1; \
	done

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Hold-buffer area, SLVT share and the outline of the routed block.
check-targets: $(FINAL_DONE)
	scripts/check_targets.py $(BUILD_DIR)/final.rpt $(BUILD_DIR)/floorplan.rpt

test-check-targets: $(FINAL_DONE)
	if scripts/check_targets.py tests/cases/final_hold_over.rpt $(BUILD_DIR)/floorplan.rpt; then \
	  echo "the target check passed 11.4% of hold buffers"; exit 1; fi

# SIGN-OFF
# From an empty build folder this runs the whole flow to GDS, the project's
# own checks, the hand-off views, the checks against earlier releases,
# the sign-off command and then the comparison of the IR estimate with
# sign-off's drop. All parts always run, and the target fails if any of them
# fails.
SIGNOFF_OUT   ?= build/signoff/$(NAME)
SIGNOFF_FLAGS ?= --record
FINAL_NETLIST = $(BUILD_DIR)/final/$(DESIGN).v
FINAL_CHAINS = $(BUILD_DIR)/final/scan_chains.txt
OWN_CHECKS   := equivalence-final clock-report $(FLOORPLAN_CHECK) check-targets reset-x reset-x-final ir-estimate path-classes

own-checks: $(FINAL_DONE)
	status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target || { echo "OWN CHECK FAILED: $$target"; status=1; }; \
	done; \
	$(MAKE) scan-flush SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FINAL_CHAINS) || { echo "OWN CHECK FAILED: scan-flush"; status=1; }; \
	exit $$status

signoff: $(FINAL_DONE)
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-handoff || { echo "OWN CHECK FAILED: check-handoff"; status=1; }; \
	for target in $(GRADE_CHECKS); do \
	  $(MAKE) $$target || { echo "OWN CHECK FAILED: $$target"; status=1; }; \
	done; \
	$(MAKE) trial-top || { echo "OWN CHECK FAILED: trial-top"; status=1; }; \
	signoff run signoff/$(NAME).toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) ir-compare || { echo "OWN CHECK FAILED: ir-compare"; status=1; }; \
	exit $$status

# RELEASE FIGURES
# The figures of a release build that sign-off does not record (hold at SS,
# shift setup, hold buffers, clock, decap, spare cells, IR estimate, trial
# top) go with the verdict into one generated table under runs/.
RELEASE_FIGURES ?= runs/release_figures.csv
release_figures = scripts/release_figures.py --build $(BUILD_DIR) --signoff $(1) \
                  --clock-stage $(CLOCK_STAGE) --commit $$(git rev-parse --short HEAD) --out $(2)

release-figures:
	$(call release_figures,$(SIGNOFF_OUT),$(RELEASE_FIGURES))

# It must refuse a final report with a line that is no key and value.
test-release-figures:
	mkdir -p $(BUILD_DIR)/tests/figures $(LOG_DIR)
	if scripts/release_figures.py --build $(BUILD_DIR) --signoff $(SIGNOFF_OUT) --clock-stage $(CLOCK_STAGE) --commit test \
	    --final tests/cases/final_unparsed.rpt --out $(BUILD_DIR)/tests/figures/figures.csv \
	    > $(LOG_DIR)/release_figures_unparsed.log 2>&1; then \
	  echo "the release figures passed a final report with an unparsed line"; exit 1; fi
	grep -q "RELEASE FIGURES FAILED: tests/cases/final_unparsed.rpt line 3 is not a key and a value" \
	  $(LOG_DIR)/release_figures_unparsed.log

# The package check must refuse a list with a module that is not installed,
# and give the install line that README.rst and .ci/run give.
PACKAGES_TEST_DIR := $(BUILD_DIR)/tests/packages

test-prerequisites:
	mkdir -p $(PACKAGES_TEST_DIR)
	if scripts/check_packages.py --packages tests/cases/python_packages_missing.txt > $(PACKAGES_TEST_DIR)/missing.log 2>&1; then \
	  echo "the package check passed a module that is not installed"; exit 1; fi
	grep "^PYTHON PACKAGES MISSING: .* cannot import supply_mesh_solver " $(PACKAGES_TEST_DIR)/missing.log
	grep -x "    python3 -m pip install numpy scipy supply_mesh_solver" $(PACKAGES_TEST_DIR)/missing.log
	line=$$(scripts/check_packages.py --install-line) && \
	  for file in README.rst .ci/run; do \
	    grep -q "^ *$$line\( >/dev/null\)\?$$" $$file || { echo "$$file does not give the install line: $$line"; exit 1; }; \
	  done
	@echo "the package check refused the missing module"

# Worst path of each class (ports, SRAMs, registers) by clock at SS and FF.
path-classes: $(FINAL_DONE)
	CLASS_STAGE=final/$(DESIGN) $(call pnr_run,$(LOG_DIR)/path_classes,flow/path_classes.tcl)
	cat $(BUILD_DIR)/path_classes_$(DESIGN).rpt

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/revision.mk
include flow/release_1_2.mk
include flow/release_2_0.mk
include flow/release_3_0.mk
include flow/release_3_1.mk
include flow/grade.mk
include flow/compact.mk
include flow/analysis.mk
include flow/handoff.mk
include flow/ir.mk
include flow/si.mk
include flow/trial_top.mk
