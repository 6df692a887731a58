# METAL REVISION OF RELEASE 1.2
# Release 1.2 patched the release 1.1 layout on its spare cells. The current
# RTL is laid out afresh, so these rules are not part of the build. They run
# at commit 9c3e24f, which make release-1.2 builds again, and with the RTL of
# that commit only.
FINAL_DONE      := $(BUILD_DIR)/patch.done
PDN_DONE        := $(BUILD_DIR)/patch.done
FINAL_STAGE     := patch
FLOORPLAN_CHECK := check-floorplan-final

# The spare flop that release 1.2 put to use, and the RTL register it holds
SPARE_REGISTERS  := spare_register_file_sdfhx1_0=u_register_file.uncorrected_irq_enable
CENSUS_REGISTERS := $(addprefix --register ,$(SPARE_REGISTERS))

# EQUIVALENCE OF THE REVISION
# The patched netlist is the base's synthesis of the old RTL with spare cells
# reconnected, so no synthesis stages lead to it and the job takes no hints.
# The spare flop stands under the name of the RTL register that it holds.
equivalence-final: EQUIV_HINTS =
equivalence-final: EQUIV_RENAMES = $(SPARE_REGISTERS)

# The job must find the difference in a patched netlist whose ID bits 24 and
# 25 keep their release 1.1 data pins.
EQUIV_REFUSAL_DIR = $(realpath $(BUILD_DIR))/tests/equivalence_id_unswapped
test-equivalence-final: EQUIV_HINTS =
test-equivalence-final: EQUIV_RENAMES = $(SPARE_REGISTERS)
test-equivalence-final: EQUIV_NETLIST = $(BUILD_DIR)/tests/id_unswapped.v
test-equivalence-final: EQUIV_DIR = $(EQUIV_REFUSAL_DIR)
test-equivalence-final: $(FINAL_DONE) $(BUILD_DIR)/synth.done
	mkdir -p $(BUILD_DIR)/tests
	scripts/swap_pin_nets.py $(BUILD_DIR)/final/$(DESIGN).v 'u_register_file.rdata[24]$$_SDFF_PP0_' \
	  'u_register_file.rdata[25]$$_DFF_P_' D $(BUILD_DIR)/tests/id_unswapped.v
	$(call equiv_refusal,reg_rdata[24])
	@echo "the equivalence job refused the patched netlist with ID bits 24 and 25 unswapped"

# METAL REVISION
# The edits reconnect spare cells on the base's routed database. Only the
# changed nets are routed again, with every other net held, and their
# wiring is spliced into the patched DEF.
PATCH_INPUTS = flow/patch.tcl flow/patch_route.tcl flow/patch_merge.tcl flow/patch_finish.tcl \
               scripts/splice_nets.py flow/merge_gds.py $(LATE_COMMON)
PATCH_BASE_FILES := floorplan.odb floorplan.def floorplan.rpt pdn.odb pdn.def place.odb place.def \
                    place.rpt decap.rpt eco_changes.rpt

$(BUILD_DIR)/patch.inputs: $(BASE_DIR)/base.done FORCE
	$(call hash_inputs,$(PATCH_INPUTS) $(BASE_DIR)/base.done)

$(BUILD_DIR)/patch.done: $(BUILD_DIR)/patch.inputs
	rm -rf $(BUILD_DIR)/patch $(BUILD_DIR)/final
	for file in $(PATCH_BASE_FILES); do cp $(BASE_BUILD)/$$file $(BUILD_DIR)/$$file || exit 1; done
	BASE_BUILD=$(BASE_BUILD) $(call pnr_run,$(LOG_DIR)/patch,flow/patch.tcl)
	$(call pnr_run,$(LOG_DIR)/patch_route,flow/patch_route.tcl)
	scripts/splice_nets.py $(BUILD_DIR)/patch/edited.def $(BUILD_DIR)/patch/routed.def \
	  $(BUILD_DIR)/patch/changed_nets.txt $(BUILD_DIR)/patch/branch_nets.txt $(BUILD_DIR)/patch/spliced.def
	$(call pnr_run,$(LOG_DIR)/patch_merge,flow/patch_merge.tcl)
	$(call pnr_run,$(LOG_DIR)/patch_finish,flow/patch_finish.tcl)
	$(merge_gds)
	cat $(BUILD_DIR)/final.rpt
	cp $< $@

patch: $(BUILD_DIR)/patch.done

# The floorplan rules and chains of the revised layout, read from its DEF.
check-floorplan-final: $(FINAL_DONE)
	CHECK_DEF=$(BUILD_DIR)/final/$(DESIGN).def $(call pnr_run,$(LOG_DIR)/check_floorplan_final,scripts/check_floorplan.tcl)

.PHONY: patch check-floorplan-final test-equivalence-final

# ABSTRACT
# The revised block must present the abstract of release 1.1: the same size,
# pins and obstructions. Both are written by this project's hand-off script,
# the base's from its own final database.
BASE_ABSTRACT_DIR := $(BASE_DIR)/abstract

$(BASE_ABSTRACT_DIR)/handoff/$(DESIGN).lef: $(BASE_DIR)/base.done flow/handoff.tcl scripts/abstract_cutouts.py
	rm -rf $(BASE_ABSTRACT_DIR) && mkdir -p $(BASE_ABSTRACT_DIR)/logs
	ln -s $(abspath $(BASE_BUILD))/final $(BASE_ABSTRACT_DIR)/final
	BUILD_DIR=$(BASE_ABSTRACT_DIR) $(call pnr_run,$(BASE_ABSTRACT_DIR)/logs/handoff,flow/handoff.tcl)

check-abstract: $(BASE_ABSTRACT_DIR)/handoff/$(DESIGN).lef $(BUILD_DIR)/handoff.done
	scripts/compare_abstract.py --top $(DESIGN) $< $(HANDOFF_DIR)/$(DESIGN).lef

# It must refuse an abstract with one pin moved by one track.
test-check-abstract: $(BASE_ABSTRACT_DIR)/handoff/$(DESIGN).lef
	mkdir -p $(BUILD_DIR)/tests $(LOG_DIR)
	awk '/^  PIN phy_rddata\[5\]$$/ { inside = 1 } inside && /RECT/ && !done { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); done = 1 } { print }' \
	  $< > $(BUILD_DIR)/tests/moved_pin.lef
	if scripts/compare_abstract.py --top $(DESIGN) $< $(BUILD_DIR)/tests/moved_pin.lef \
	    > $(LOG_DIR)/check_abstract_moved_pin.log 2>&1; then \
	  echo "the abstract check passed a pin moved by one track"; exit 1; fi
	grep -q "ABSTRACT CHECK FAILED: pin phy_rddata.5. differs" $(LOG_DIR)/check_abstract_moved_pin.log

.PHONY: check-abstract test-check-abstract

# TIMING VIEWS
# The arcs and clock arrivals of the revised views that moved against the
# base's, per corner, for the integration notes. The base's views come from
# its own commit.
$(BASE_DIR)/handoff.done: $(BASE_DIR)/base.done
	$(MAKE) -C $(BASE_DIR)/src handoff BUILD_DIR=build/$(DESIGN)
	touch $@

compare-views: $(BASE_DIR)/handoff.done $(BUILD_DIR)/handoff.done
	for corner in ss tt ff; do \
	  scripts/compare_views.py $(BASE_BUILD)/handoff/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    > $(BUILD_DIR)/view_changes_$$corner.rpt || exit 1; \
	  scripts/compare_arrivals.py $(BASE_BUILD)/handoff/clock_arrivals_$$corner.tsv \
	    $(HANDOFF_DIR)/clock_arrivals_$$corner.tsv >> $(BUILD_DIR)/view_changes_$$corner.rpt || exit 1; \
	  echo "$$corner:"; head -24 $(BUILD_DIR)/view_changes_$$corner.rpt; \
	done

.PHONY: compare-views
