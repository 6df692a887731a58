# RELEASE 3.0
# Release 3.0 is the compact derivative built at commit 779e325. It is built
# again from that commit in a folder of its own and must give the figures
# that release 3.0 recorded, which were committed in 56c75e5.
RELEASE_3_0_COMMIT := 779e325
RELEASE_3_0_RECORD := 56c75e5
RELEASE_3_0_DIR    := build/release_$(RELEASE_3_0_COMMIT)
RELEASE_3_0_BUILD  := $(RELEASE_3_0_DIR)/src/build/$(DESIGN)_compact

$(RELEASE_3_0_DIR)/release.done: MAKEOVERRIDES :=
$(RELEASE_3_0_DIR)/release.done:
	rm -rf $(RELEASE_3_0_DIR) && mkdir -p $(RELEASE_3_0_DIR)/src
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0_DIR)/src
	env $(addprefix -u ,$(sort $(RELEASE_1_2_UNSET) BUILD_DIR LAYOUT)) GIT_DIR=$$(git rev-parse --absolute-git-dir) \
	  $(MAKE) -C $(RELEASE_3_0_DIR)/src finish clock-report VARIANT=compact
	echo $(RELEASE_3_0_COMMIT) > $@

$(RELEASE_3_0_DIR)/recorded_figures.csv: $(RELEASE_3_0_DIR)/release.done
	git show $(RELEASE_3_0_RECORD):runs/release_figures_compact.csv > $@.new
	grep -q "from the build of commit $(RELEASE_3_0_COMMIT)\." $@.new \
	  || { echo "the record at $(RELEASE_3_0_RECORD) is not from a build of $(RELEASE_3_0_COMMIT)"; exit 1; }
	mv $@.new $@

release-3.0: $(RELEASE_3_0_DIR)/recorded_figures.csv
	scripts/compare_figures.py --clock-stage eco $< $(RELEASE_3_0_BUILD)

# It must refuse a build whose setup WNS at SS differs from the record by 1 ps.
RELEASE_3_0_TESTS := $(RELEASE_3_0_DIR)/tests

test-release-3.0: $(RELEASE_3_0_DIR)/recorded_figures.csv
	mkdir -p $(RELEASE_3_0_TESTS)
	awk -F, -v OFS=, '$$1 == "final.rpt" && $$2 == "setup_wns_ss_ps" { $$3 = $$3 + 1 } { print }' $< > $(RELEASE_3_0_TESTS)/setup_moved.csv
	cmp -s $< $(RELEASE_3_0_TESTS)/setup_moved.csv && { echo "the record has no final setup WNS to move"; exit 1; }; \
	if scripts/compare_figures.py --clock-stage eco $(RELEASE_3_0_TESTS)/setup_moved.csv $(RELEASE_3_0_BUILD) \
	    > $(RELEASE_3_0_TESTS)/setup_moved.log 2>&1; then \
	  echo "the figure comparison passed a setup WNS moved by 1 ps"; exit 1; fi
	grep -q "FIGURES DIFFER: final.rpt setup_wns_ss_ps" $(RELEASE_3_0_TESTS)/setup_moved.log
	@echo "the figure comparison refused the moved setup WNS"

.PHONY: release-3.0 test-release-3.0
