# RELEASE 2.0
# Release 2.0 is the DDR5-8000 grade of commit e73a229 (a build of ebb18ef).
# It is built again from that commit in a folder of its own, since the
# stage scripts have changed since, and must give the figures it recorded.
RELEASE_2_0_COMMIT := e73a229
RELEASE_2_0_DIR    := build/release_$(RELEASE_2_0_COMMIT)
RELEASE_2_0_BUILD  := $(RELEASE_2_0_DIR)/src/build/$(DESIGN)_8000

# As for release 1.2, the nested make runs on its own settings.
$(RELEASE_2_0_DIR)/release.done: MAKEOVERRIDES :=
$(RELEASE_2_0_DIR)/release.done:
	rm -rf $(RELEASE_2_0_DIR) && mkdir -p $(RELEASE_2_0_DIR)/src
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_DIR)/src
	env $(addprefix -u ,$(sort $(RELEASE_1_2_UNSET) BUILD_DIR LAYOUT)) GIT_DIR=$$(git rev-parse --absolute-git-dir) \
	  $(MAKE) -C $(RELEASE_2_0_DIR)/src finish clock-report GRADE=8000
	echo $(RELEASE_2_0_COMMIT) > $@

$(RELEASE_2_0_DIR)/recorded_figures.csv: $(RELEASE_2_0_DIR)/release.done
	git show $(RELEASE_2_0_COMMIT):runs/release_figures_8000.csv > $@.new
	grep -q "from the build of commit ebb18ef\." $@.new \
	  || { echo "the record at $(RELEASE_2_0_COMMIT) is not from a build of ebb18ef"; exit 1; }
	mv $@.new $@

release-2.0: $(RELEASE_2_0_DIR)/recorded_figures.csv
	scripts/compare_figures.py --clock-stage eco $< $(RELEASE_2_0_BUILD)

# It must refuse a build whose hold WNS at FF differs from the record by 1 ps.
RELEASE_2_0_TESTS := $(RELEASE_2_0_DIR)/tests

test-release-2.0: $(RELEASE_2_0_DIR)/recorded_figures.csv
	mkdir -p $(RELEASE_2_0_TESTS)
	awk -F, -v OFS=, '$$1 == "final.rpt" && $$2 == "hold_wns_ff_ps" { $$3 = $$3 + 1 } { print }' $< > $(RELEASE_2_0_TESTS)/hold_moved.csv
	if scripts/compare_figures.py --clock-stage eco $(RELEASE_2_0_TESTS)/hold_moved.csv $(RELEASE_2_0_BUILD) \
	    > $(RELEASE_2_0_TESTS)/hold_moved.log 2>&1; then \
	  echo "the figure comparison passed a hold WNS moved by 1 ps"; exit 1; fi
	grep -q "FIGURES DIFFER: final.rpt hold_wns_ff_ps" $(RELEASE_2_0_TESTS)/hold_moved.log
	@echo "the figure comparison refused the moved hold WNS"

.PHONY: release-2.0 test-release-2.0
