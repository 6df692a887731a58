# COMPACT DERIVATIVE INPUTS
# The derivative's pin table is release 1.1's, carried to the smaller die
# with each pin on its edge and in its order. It is committed, and this
# check holds it to its source.
COMPACT_PINS      := flow/pins_compact.csv
COMPACT_PINS_ARGS := flow/pins_release_1_1.csv --old-die 257.688 129.060 --new-die 236.520 118.260 --margin 2.16 \
                     --source "the pin table of release 1.1"

pin-table-compact:
	scripts/scale_pins.py $(COMPACT_PINS_ARGS) --out $(COMPACT_PINS)

check-pin-table-compact:
	scripts/scale_pins.py $(COMPACT_PINS_ARGS) --out $(COMPACT_PINS) --check

# It must refuse a copy in which two neighbouring pins of the south edge
# have changed places.
COMPACT_TESTS := $(BUILD_DIR)/tests/compact

test-pin-table-compact:
	mkdir -p $(COMPACT_TESTS)
	awk -F, -v OFS=, '$$1 == "phy_rddata[0]" { a = NR } $$1 == "phy_rddata[1]" { b = NR } { line[NR] = $$0; key[NR] = $$1 } \
	  END { for (i = 1; i <= NR; i++) { if (i == a) { split(line[b], f, ","); $$0 = line[a]; split($$0, g, ","); \
	  print g[1], g[2], f[3], f[4], f[5], f[6] } else if (i == b) { split(line[a], f, ","); split(line[b], g, ","); \
	  print g[1], g[2], f[3], f[4], f[5], f[6] } else print line[i] } }' $(COMPACT_PINS) > $(COMPACT_TESTS)/pins_swapped.csv
	if scripts/scale_pins.py $(COMPACT_PINS_ARGS) --out $(COMPACT_TESTS)/pins_swapped.csv --check \
	    > $(COMPACT_TESTS)/pins_swapped.log 2>&1; then \
	  echo "the pin table check passed two south pins in swapped places"; exit 1; fi
	grep -q "PIN SCALING FAILED: $(COMPACT_TESTS)/pins_swapped.csv is not the table" $(COMPACT_TESTS)/pins_swapped.log
	@echo "the pin table check refused the swapped pins"

.PHONY: pin-table-compact check-pin-table-compact test-pin-table-compact

# SUPPLY SOURCES
# Sign-off reads the pad points of the derivative's die from
# signoff/power_sources_compact.toml, a copy of what the IR estimate writes.
COMPACT_SOURCES := signoff/power_sources_compact.toml

check-power-sources-compact: $(BUILD_DIR)/ir_estimate.done
	cmp $(BUILD_DIR)/power_sources.toml $(COMPACT_SOURCES) \
	  || { echo "SOURCES DIFFER: $(COMPACT_SOURCES) is not the estimate's $(BUILD_DIR)/power_sources.toml"; exit 1; }
	@echo "$(COMPACT_SOURCES) matches the estimate's sources"

.PHONY: check-power-sources-compact

# AGAINST RELEASE 1.2
# The derivative presents release 1.2's pins, directions and uses, each on
# the same edge and in the same order, on its own die. Its timing changes
# are listed whatever their size. The views are taken as they stand, so a
# missing view stops these checks.
COMPACT_DIE := 236.520 118.260
ifeq ($(VARIANT),compact)
TRIAL_OFFSET := 241.056
endif

check-abstract-compact: $(RELEASE_1_2_DIR)/release.done
	scripts/compare_abstract.py --top $(DESIGN) --edges $(COMPACT_DIE) $(RELEASE_1_2_VIEWS)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef

# It must refuse an abstract in which phy_rddata[0] and phy_rddata[1] have
# changed places on the south edge.
test-check-abstract-compact: $(RELEASE_1_2_DIR)/release.done
	mkdir -p $(COMPACT_TESTS)
	awk 'NR == FNR { if (/^  PIN phy_rddata\[[01]\]$$/) pin = $$2; else if (pin != "" && /^ *RECT /) { rect[pin] = $$0; pin = "" } next } \
	  /^  PIN phy_rddata\[[01]\]$$/ { pin = $$2 } pin != "" && /^ *RECT / { $$0 = rect[pin == "phy_rddata[0]" ? "phy_rddata[1]" : "phy_rddata[0]"]; pin = "" } \
	  { print }' $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef > $(COMPACT_TESTS)/rddata_swapped.lef
	if scripts/compare_abstract.py --top $(DESIGN) --edges $(COMPACT_DIE) $(RELEASE_1_2_VIEWS)/$(DESIGN).lef \
	    $(COMPACT_TESTS)/rddata_swapped.lef > $(COMPACT_TESTS)/rddata_swapped.log 2>&1; then \
	  echo "the abstract check passed phy_rddata[0] and [1] in swapped places"; exit 1; fi
	grep -q "ABSTRACT CHECK FAILED: pin order on the south edge differs" $(COMPACT_TESTS)/rddata_swapped.log
	@echo "the abstract check refused the swapped pins"

compare-views-compact: $(RELEASE_1_2_DIR)/release.done
	for corner in $(VIEW_CORNERS); do \
	  report=$(BUILD_DIR)/view_changes_1_2_$$corner.rpt; \
	  scripts/compare_views.py --interface --first $(RELEASE_1_2_VIEWS)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    > $$report || exit 1; \
	  scripts/compare_arrivals.py $(RELEASE_1_2_VIEWS)/clock_arrivals_$$corner.tsv \
	    $(HANDOFF_DIR)/clock_arrivals_$$corner.tsv >> $$report || exit 1; \
	  echo "$$corner:"; sed -n '/^pins:/q;p' $$report | head -12; sed -n '/^pins:/,$$p' $$report | head -8; \
	done

.PHONY: check-abstract-compact test-check-abstract-compact compare-views-compact

# It must refuse a copy with one VSS point moved by 1 um.
test-power-sources-compact: $(BUILD_DIR)/ir_estimate.done
	mkdir -p $(COMPACT_TESTS)
	awk '/^sources.VSS/ { vss = 1; print; next } vss && !done && /"M9"/ { split($$0, f, ","); \
	  $$0 = f[1] ", " sprintf("%.3f", f[2] + 1) "," f[3]; done = 1 } { print }' $(COMPACT_SOURCES) \
	  > $(COMPACT_TESTS)/sources_moved.toml
	if cmp -s $(BUILD_DIR)/power_sources.toml $(COMPACT_TESTS)/sources_moved.toml; then \
	  echo "the sources check passed a moved VSS point"; exit 1; fi
	@echo "the sources check refused the moved VSS point"

.PHONY: test-power-sources-compact
