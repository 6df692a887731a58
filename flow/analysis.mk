# LAYOUT ANALYSIS
# Cells of the final layout by kind and band, and hold buffers by the path
# they pad, with the clock offsets of the registers that inputs feed.
cell-kinds: $(FINAL_DONE)
	KINDS_STAGE=final/$(DESIGN) $(call pnr_run,$(LOG_DIR)/cell_kinds,flow/cell_kinds.tcl)
	cat $(BUILD_DIR)/cell_kinds_$(DESIGN).rpt

hold-causes: $(FINAL_DONE)
	CAUSES_STAGE=final/$(DESIGN) $(call pnr_run,$(LOG_DIR)/hold_causes,flow/hold_causes.tcl)
	cat $(BUILD_DIR)/hold_causes_$(DESIGN).rpt

# CONGESTION MAP
# Routing guides of the global route stage summed over tiles against the
# tracks of M2 to M7, by band of the floorplan and fifth of the width. The
# cuts of capacity are those of flow/corners.tcl. It reads the stage as it
# stands, so it maps another build's route without running it again.
CONGESTION_PNG ?= $(BUILD_DIR)/congestion.png

congestion:
	@test -f $(BUILD_DIR)/global_route.odb || { echo "CONGESTION MAP FAILED: no global route in $(BUILD_DIR)"; exit 1; }
	mkdir -p $(LOG_DIR)
	$(call pnr_run,$(LOG_DIR)/guides,flow/guides.tcl)
	read_y=$$(awk '$$1 == "read_row_y_um" { print $$2 }' $(BUILD_DIR)/floorplan.rpt); \
	write_y=$$(awk '$$1 == "write_row_y_um" { print $$2 }' $(BUILD_DIR)/floorplan.rpt); \
	height=$$(awk '$$1 == "die_um" { print $$3 }' $(BUILD_DIR)/floorplan.rpt); \
	test -n "$$read_y" -a -n "$$write_y" -a -n "$$height" || { echo "no band edges in $(BUILD_DIR)/floorplan.rpt"; exit 1; }; \
	scripts/congestion_map.py $(BUILD_DIR)/global_route.guide $(BUILD_DIR)/global_route.def \
	  --macro fakeram7_128x64:16.72:21.6 --macro fakeregfile_128x64:8.36:33.6 \
	  --adjust M2=0.50 --adjust M3=0.30 --adjust M4-M7=0.20 --adjust M6=0.10 \
	  --bands 0,$$read_y,$$(awk "BEGIN { print $$read_y + 21.6 }"),$$write_y,$$(awk "BEGIN { print $$write_y + 21.6 }"),$$height \
	  --label "the global route of $(NAME)" --out $(BUILD_DIR)/congestion.rpt --tiles $(BUILD_DIR)/congestion_tiles.csv \
	  --png $(CONGESTION_PNG)

.PHONY: cell-kinds hold-causes congestion
