# RELEASE 1.2
# Release 1.2 is built again from its own commit in a folder of its own: the
# release 1.1 base, the metal revision on it, its hand-off views and the
# clock reports of the patch stage.
RELEASE_1_2_COMMIT := 9c3e24f
RELEASE_1_2_DIR    := build/release_$(RELEASE_1_2_COMMIT)
RELEASE_1_2_BUILD  := $(RELEASE_1_2_DIR)/src/build/$(DESIGN)

# The figures of release 1.2 were recorded after its commit. At 9c3e24f the
# table still holds release 1.1's, so the record is read from 62ad694.
RELEASE_1_2_RECORD := 62ad694

# The nested make must run on its own settings. The grade and synthesis
# variables that this make exports, and every variable set on its command
# line, are kept out of the nested environment and MAKEFLAGS. Its git archive
# of the base commit reads this repository, since the archived tree has none.
RELEASE_1_2_UNSET := NAME GRADE VARIANT SDC_FILE SYNTH_EFFORT \
                     $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

$(RELEASE_1_2_DIR)/release.done: MAKEOVERRIDES :=
$(RELEASE_1_2_DIR)/release.done:
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR)/src
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR)/src
	env $(addprefix -u ,$(sort $(RELEASE_1_2_UNSET))) GIT_DIR=$$(git rev-parse --absolute-git-dir) \
	  $(MAKE) -C $(RELEASE_1_2_DIR)/src patch handoff clock-report BUILD_DIR=build/$(DESIGN)
	echo $(RELEASE_1_2_COMMIT) > $@

$(RELEASE_1_2_DIR)/recorded_figures.csv: $(RELEASE_1_2_DIR)/release.done
	git show $(RELEASE_1_2_RECORD):runs/release_figures.csv > $@.new
	grep -q "from the build of commit $(RELEASE_1_2_COMMIT)\." $@.new \
	  || { echo "the record at $(RELEASE_1_2_RECORD) is not from a build of $(RELEASE_1_2_COMMIT)"; exit 1; }
	mv $@.new $@

# The rebuilt revision must give the figures that release 1.2 recorded.
release-1.2: $(RELEASE_1_2_DIR)/recorded_figures.csv
	scripts/compare_figures.py --clock-stage patch $< $(RELEASE_1_2_BUILD)

# It must refuse a build whose hold WNS after the patch, or whose clk flop
# spread at TT, differs from the record by 1 ps.
RELEASE_1_2_TESTS := $(RELEASE_1_2_DIR)/tests

test-release-1.2: $(RELEASE_1_2_DIR)/recorded_figures.csv
	mkdir -p $(RELEASE_1_2_TESTS)
	sed 's/^final.rpt,patch_hold_ff_ps,.*/final.rpt,patch_hold_ff_ps,22.1/' $< > $(RELEASE_1_2_TESTS)/hold_moved.csv
	if scripts/compare_figures.py --clock-stage patch $(RELEASE_1_2_TESTS)/hold_moved.csv $(RELEASE_1_2_BUILD) \
	    > $(RELEASE_1_2_TESTS)/hold_moved.log 2>&1; then \
	  echo "the figure comparison passed a patch hold WNS moved by 1 ps"; exit 1; fi
	grep -q "FIGURES DIFFER: final.rpt patch_hold_ff_ps: recorded 22.1, built 21.1" $(RELEASE_1_2_TESTS)/hold_moved.log
	sed 's/^clock_patch_tt.rpt,clk_flop_spread_ps,.*/clock_patch_tt.rpt,clk_flop_spread_ps,43.6/' $< \
	  > $(RELEASE_1_2_TESTS)/spread_moved.csv
	if scripts/compare_figures.py --clock-stage patch $(RELEASE_1_2_TESTS)/spread_moved.csv $(RELEASE_1_2_BUILD) \
	    > $(RELEASE_1_2_TESTS)/spread_moved.log 2>&1; then \
	  echo "the figure comparison passed a clk flop spread moved by 1 ps"; exit 1; fi
	grep -q "FIGURES DIFFER: clock_patch_tt.rpt clk_flop_spread_ps: recorded 43.6, built 42.6" $(RELEASE_1_2_TESTS)/spread_moved.log
	@echo "the figure comparison refused both moved figures"

.PHONY: release-1.2 test-release-1.2

# GRADE AGAINST RELEASE 1.2
# A grade must present release 1.2's outline, pins and pin directions. It is
# a layout of its own, so its obstructions are not compared and its timing
# changes are listed whatever their size. The grade's views are taken as
# they stand, so these checks never start a build of the grade, and a missing
# view stops them (make handoff writes it).
RELEASE_1_2_VIEWS := $(RELEASE_1_2_BUILD)/handoff

check-abstract-1.2: $(RELEASE_1_2_DIR)/release.done
	scripts/compare_abstract.py --top $(DESIGN) --no-obstructions $(RELEASE_1_2_VIEWS)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef

# It must refuse an abstract whose clk pin stands after all others.
test-check-abstract-1.2: $(RELEASE_1_2_DIR)/release.done
	mkdir -p $(RELEASE_1_2_TESTS)
	awk '/^  PIN clk$$/ { moving = 1 } moving { held = held $$0 "\n"; if ($$0 ~ /^  END clk$$/) moving = 0; next } /^  OBS$$/ { printf "%s", held } { print }' \
	  $(RELEASE_1_2_VIEWS)/$(DESIGN).lef > $(RELEASE_1_2_TESTS)/clk_last.lef
	if scripts/compare_abstract.py --top $(DESIGN) --no-obstructions $(RELEASE_1_2_VIEWS)/$(DESIGN).lef \
	    $(RELEASE_1_2_TESTS)/clk_last.lef > $(RELEASE_1_2_TESTS)/clk_last.log 2>&1; then \
	  echo "the abstract check passed the clk pin out of order"; exit 1; fi
	grep -q "ABSTRACT CHECK FAILED: pin order differs at position 0 (media_req_addr.0. against clk)" $(RELEASE_1_2_TESTS)/clk_last.log

VIEW_CORNERS := ss tt ff

compare-views-1.2: $(RELEASE_1_2_DIR)/release.done
	for corner in $(VIEW_CORNERS); do \
	  report=$(BUILD_DIR)/view_changes_1_2_$$corner.rpt; \
	  scripts/compare_views.py --interface --first $(RELEASE_1_2_VIEWS)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    > $$report || exit 1; \
	  scripts/compare_arrivals.py $(RELEASE_1_2_VIEWS)/clock_arrivals_$$corner.tsv \
	    $(HANDOFF_DIR)/clock_arrivals_$$corner.tsv >> $$report || exit 1; \
	  echo "$$corner:"; sed -n '/^pins:/q;p' $$report | head -12; sed -n '/^pins:/,$$p' $$report | head -8; \
	done

# It must refuse a slow view with phy_rddata[5] turned into an input.
test-compare-views-1.2: $(RELEASE_1_2_DIR)/release.done
	mkdir -p $(RELEASE_1_2_TESTS)
	awk '/pin\("phy_rddata\[5\]"\)/ { inside = 1 } inside && /direction :/ { sub(/output/, "input"); inside = 0 } { print }' \
	  $(RELEASE_1_2_VIEWS)/$(DESIGN)_ss.lib > $(RELEASE_1_2_TESTS)/rddata_input_ss.lib
	if scripts/compare_views.py --interface $(RELEASE_1_2_VIEWS)/$(DESIGN)_ss.lib $(RELEASE_1_2_TESTS)/rddata_input_ss.lib \
	    > $(RELEASE_1_2_TESTS)/rddata_input.log 2>&1; then \
	  echo "the view comparison passed phy_rddata[5] as an input"; exit 1; fi
	grep -q "VIEW COMPARE FAILED: pin phy_rddata.5. is input, output in" $(RELEASE_1_2_TESTS)/rddata_input.log

.PHONY: check-abstract-1.2 test-check-abstract-1.2 compare-views-1.2 test-compare-views-1.2
