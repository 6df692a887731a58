# RELEASE 1.1 BASE
# Release 1.1 is built again here from its own commit, in a folder of its own.
# Its final DEF is the source of the pin table and the start of sign-off's
# frozen check.
BASE_COMMIT ?= ed287c0
BASE_DIR    := build/base_$(BASE_COMMIT)
BASE_BUILD  ?= $(BASE_DIR)/src/build/$(DESIGN)

$(BASE_DIR)/base.done:
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	$(MAKE) -C $(BASE_DIR)/src finish BUILD_DIR=build/$(DESIGN)
	echo $(BASE_COMMIT) > $@

base: $(BASE_DIR)/base.done

# The rebuilt base must give the layout figures that release 1.1 recorded.
release-1.1: $(BASE_DIR)/base.done
	git show $(BASE_COMMIT):runs/release_figures.csv > $(BASE_DIR)/recorded_figures.csv
	scripts/compare_figures.py $(BASE_DIR)/recorded_figures.csv $(BASE_BUILD)

# It must refuse a build whose hold WNS at FF differs from the record.
test-release-1.1: $(BASE_DIR)/base.done
	mkdir -p $(BASE_DIR)/tests $(LOG_DIR)
	sed 's/^final.rpt,hold_wns_ff_ps,.*/final.rpt,hold_wns_ff_ps,16.1/' $(BASE_DIR)/recorded_figures.csv \
	  > $(BASE_DIR)/tests/hold_moved.csv
	if scripts/compare_figures.py $(BASE_DIR)/tests/hold_moved.csv $(BASE_BUILD) \
	    > $(LOG_DIR)/release_1_1_hold_moved.log 2>&1; then \
	  echo "the figure comparison passed a hold WNS moved by 1 ps"; exit 1; fi
	grep -q "FIGURES DIFFER: final.rpt hold_wns_ff_ps" $(LOG_DIR)/release_1_1_hold_moved.log

.PHONY: base release-1.1 test-release-1.1
