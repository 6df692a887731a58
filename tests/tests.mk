.PHONY: scan-flush test-scan-flush-refuses reset-x test-reset-x-refuses reset-x-final test-reset-x-final-refuses

# Keep the including Makefile's default goal wherever this file is included.
tests_default_goal := $(.DEFAULT_GOAL)

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS   := $(foreach macro,$(MACROS),models/$(macro).v)

# SCAN FLUSH
# The netlist is read where the flow left it and never rebuilt from here, since
# the layout stages may be running in that folder.
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
SCAN_NETLIST ?= $(BUILD_DIR)/place.v
SCAN_CHAINS  ?= $(BUILD_DIR)/scan_chains.txt
SCAN_MODELS   = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v

# The netlist and its chain list are copied first, so that one make call sees
# a single pair even while the flow rewrites its folder. A chain list newer than
# the netlist means the layout is being rebuilt and the two may not match.
define scan_inputs_copy
	@for input in $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_MODELS); do \
	  test -f $$input || { echo "scan flush: $$input is missing"; exit 1; }; done
	@test $(SCAN_NETLIST) -nt $(SCAN_CHAINS) || { \
	  echo "scan flush: $(SCAN_CHAINS) is newer than $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	cp $(SCAN_NETLIST) $(SCAN_SIM_DIR)/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_SIM_DIR)/chains.txt
endef

# The kit has models of the RVT cells only. The other flavours have the same
# function, so the simulated copy names every cell RVT.
define scan_flush_setup
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(SCAN_SIM_DIR)/$(2).v
	tests/scan/chain_table.py $(SCAN_SIM_DIR)/$(2).v $(SCAN_SIM_DIR)/chains.txt $(SCAN_SIM_DIR)/$(2).chains
	printf '%s\n' tests/scan/scan_flush_tb.sv $(SCAN_SIM_DIR)/$(2).v $(MACRO_MODELS) $(SCAN_MODELS) > $(SCAN_SIM_DIR)/$(2).f
endef

scan_flush_run = $(call sim_run,$(SCAN_SIM_DIR)/$(1).f,scan_flush_tb,+chains=$(SCAN_SIM_DIR)/$(1).chains,$(SCAN_SIM_DIR)/$(1).log)

scan-flush:
	$(scan_inputs_copy)
	$(call scan_flush_setup,$(SCAN_SIM_DIR)/netlist.v,flush)
	$(call scan_flush_run,flush) || { tail -20 $(SCAN_SIM_DIR)/flush.log; exit 1; }
	grep -E '^(chain|SCAN|[0-9]+ macro)' $(SCAN_SIM_DIR)/flush.log
	grep -q '^SCAN FLUSH PASSED' $(SCAN_SIM_DIR)/flush.log

# Each broken copy must fail on its own fault and on nothing else: chain 3 cut
# from scan_in, chain 5 one flop short, and one SRAM enabled during shift. A
# chain list that names a spare flop must be refused before any run.
test-scan-flush-refuses:
	$(scan_inputs_copy)
	spare=$$(grep -m 1 -o 'spare_[a-z0-9_]*_sdfhx1_1' $(SCAN_SIM_DIR)/netlist.v) && \
	  sed "2s/.*/$$spare/" $(SCAN_SIM_DIR)/chains.txt > $(SCAN_SIM_DIR)/spare_listed.txt
	if tests/scan/chain_table.py $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/spare_listed.txt \
	  $(SCAN_SIM_DIR)/spare_listed.chains > $(SCAN_SIM_DIR)/spare_listed.log 2>&1; then \
	  echo "the chain table passed a spare flop in chain 0"; exit 1; fi
	grep 'is a spare flop but is listed in a chain' $(SCAN_SIM_DIR)/spare_listed.log
	tests/scan/break_scan.py $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.txt $(SCAN_SIM_DIR)/disconnected_source.v --disconnect 3
	$(call scan_flush_setup,$(SCAN_SIM_DIR)/disconnected_source.v,disconnected)
	if $(call scan_flush_run,disconnected); then echo "scan flush passed chain 3 cut from scan_in"; exit 1; fi
	grep 'SCAN FLUSH FAILED: chain 3,' $(SCAN_SIM_DIR)/disconnected.log
	! grep 'SCAN FLUSH FAILED: [^c]\|SCAN FLUSH FAILED: chain [^3],' $(SCAN_SIM_DIR)/disconnected.log
	tests/scan/break_scan.py $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.txt $(SCAN_SIM_DIR)/bypassed_source.v --skip 5:1000
	$(call scan_flush_setup,$(SCAN_SIM_DIR)/bypassed_source.v,bypassed)
	if $(call scan_flush_run,bypassed); then echo "scan flush passed chain 5 one flop short"; exit 1; fi
	grep 'SCAN FLUSH FAILED: chain 5,' $(SCAN_SIM_DIR)/bypassed.log
	! grep 'SCAN FLUSH FAILED: [^c]\|SCAN FLUSH FAILED: chain [^5],' $(SCAN_SIM_DIR)/bypassed.log
	tests/scan/break_scan.py $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/chains.txt $(SCAN_SIM_DIR)/enabled_source.v \
	  --enable u_read_buffer.u_bank0_lane0.u_ram
	$(call scan_flush_setup,$(SCAN_SIM_DIR)/enabled_source.v,enabled)
	if $(call scan_flush_run,enabled); then echo "scan flush passed an SRAM enabled in shift"; exit 1; fi
	grep 'SCAN FLUSH FAILED: a macro enable' $(SCAN_SIM_DIR)/enabled.log
	! grep 'SCAN FLUSH FAILED: chain' $(SCAN_SIM_DIR)/enabled.log
	@echo "scan flush refused all three broken netlists and the spare in a chain"

# BENCH TABLE FLIP
# A copy of the RTL whose read tag table keeps its write enable on rewrites the
# last word in every cycle, which clears the bit that the table_errors run flips
# there. The run must fail first on the corrected-error count.
.PHONY: test-table-flip-refuses

BENCH_SIM_DIR := build/bench_sim
BENCH_FILES   := tb/host_layer_tb_pkg.sv tb/host_layer_ref.sv tb/host_layer_host.sv tb/host_layer_media.sv \
                 tb/host_layer_regport.sv tb/host_layer_scoreboard.sv tb/host_layer_tb.sv
BENCH_CELLS   := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

test-table-flip-refuses:
	@test -f $(BENCH_CELLS) || { echo "table flip: $(BENCH_CELLS) is missing"; exit 1; }
	rm -rf $(BENCH_SIM_DIR)/stuck
	mkdir -p $(BENCH_SIM_DIR)/stuck
	cp $(RTL_FILES) $(BENCH_SIM_DIR)/stuck/
	sed -i -e 's/^module sram_2p_128x64 (/module sram_2p_128x64 #(parameter STUCK = 0) (/' \
	  -e 's/(write_q & ~scan_en)/((write_q | STUCK) \& ~scan_en)/' $(BENCH_SIM_DIR)/stuck/sram_2p_128x64.v
	sed -i 's/^  sram_2p_128x64 u_table (/  sram_2p_128x64 #(.STUCK(1)) u_table (/' $(BENCH_SIM_DIR)/stuck/read_tags.v
	grep -q 'write_q | STUCK' $(BENCH_SIM_DIR)/stuck/sram_2p_128x64.v
	grep -q 'STUCK(1)' $(BENCH_SIM_DIR)/stuck/read_tags.v
	printf '%s\n' $(MACRO_MODELS) $(addprefix $(BENCH_SIM_DIR)/stuck/,$(notdir $(RTL_FILES))) $(BENCH_FILES) \
	  "-v $(BENCH_CELLS)" > $(BENCH_SIM_DIR)/stuck.f
	if $(call sim_run,$(BENCH_SIM_DIR)/stuck.f,host_layer_tb,+test=table_errors,$(BENCH_SIM_DIR)/stuck.log); then \
	  echo "the table_errors run passed a read tag table with its write enable stuck on"; exit 1; fi
	grep -m 1 '^ERROR' $(BENCH_SIM_DIR)/stuck.log | grep 'register 020 bits \[15:0\] read [0-9]*, expected [0-9]*$$'
	@echo "the table_errors run refused the stuck write enable"

# BENCH CASES
# Known bad copies of the RTL for checks of the meeting rules: a clean confirm
# on a reserved opcode ignored, the beats of a cancelled SEND dropped, a refused
# WRITE's data CRC-checked, and read_id driven without read_ready. Four more
# judge a port input against state that runs ahead of the pins: credits and
# the SEND ring counted in the edge that loads phy_resp, and a write entry
# sent or a read tag outstanding once its request is pushed toward the output
# stage. The ninth counts a write entry twice in OCCUPANCY when a second
# completion for it comes a cycle or two after the first. Each copy must fail
# its run, with the check for that rule as the first error.
.PHONY: test-bench-cases-refuse

define bench_case_refused
	rm -rf $(BENCH_SIM_DIR)/$(1)
	mkdir -p $(BENCH_SIM_DIR)/$(1)
	cp $(RTL_FILES) $(BENCH_SIM_DIR)/$(1)/
	patch -s -d $(BENCH_SIM_DIR)/$(1) -p1 < tests/cases/bench_$(1).patch
	printf '%s\n' $(MACRO_MODELS) $(addprefix $(BENCH_SIM_DIR)/$(1)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) \
	  "-v $(BENCH_CELLS)" > $(BENCH_SIM_DIR)/$(1).f
	if $(call sim_run,$(BENCH_SIM_DIR)/$(1).f,host_layer_tb,+test=$(2),$(BENCH_SIM_DIR)/$(1).log); then \
	  echo "the $(2) run passed the RTL of tests/cases/bench_$(1).patch"; exit 1; fi
	grep -m 1 '^ERROR' $(BENCH_SIM_DIR)/$(1).log | grep '$(3)'
endef

test-bench-cases-refuse:
	@test -f $(BENCH_CELLS) || { echo "bench cases: $(BENCH_CELLS) is missing"; exit 1; }
	$(call bench_case_refused,confirm_on_reserved,replay,no phy_resp error bit within 8 cycles for code 3)
	$(call bench_case_refused,cancel_drops_beats,replay,not on phy_rddata [67] cycles after the SEND)
	$(call bench_case_refused,refused_data_checked,protocol,phy_resp error bit with no error event pending)
	$(call bench_case_refused,read_id_without_ready,writes,read_poison or read_id set without read_ready)
	$(call bench_case_refused,credit_before_response,protocol,no phy_resp error bit within 8 cycles for code 1 )
	$(call bench_case_refused,send_before_response,protocol,phy_rddata_valid high with no burst due)
	$(call bench_case_refused,sent_at_push,protocol,write_credits returns 1$(comma) but only 0 write entries were freed)
	$(call bench_case_refused,outstanding_at_push,protocol,read_ready for ID 10 with no completed read of that ID)
	$(call bench_case_refused,repeated_completion_counted,protocol,OCCUPANCY free write entries read [0-9]* with entry [0-9]* completed in cycles)
	@echo "the runs refused all nine bad copies"

# INTERRUPT MUTANTS
# Copies of the RTL with one fault each in CONTROL, in the uncorrectable term of
# reg_irq, in the ID version or in a bit of CORRECTED outside its field. Each
# copy must fail its run with the named check as the first error, and the three
# runs must pass on the RTL itself.
.PHONY: test-irq-mutants-refuse

IRQ_SIM_DIR := $(BUILD_DIR)/irq_mutants

define irq_mutant_refused
	rm -rf $(IRQ_SIM_DIR)/$(1)
	mkdir -p $(IRQ_SIM_DIR)/$(1)
	cp $(RTL_FILES) $(IRQ_SIM_DIR)/$(1)/
	patch -s -d $(IRQ_SIM_DIR)/$(1) -p1 < tests/cases/irq_$(1).patch
	printf '%s\n' $(MACRO_MODELS) $(addprefix $(IRQ_SIM_DIR)/$(1)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) \
	  "-v $(BENCH_CELLS)" > $(IRQ_SIM_DIR)/$(1).f
	if $(call sim_run,$(IRQ_SIM_DIR)/$(1).f,host_layer_tb,+test=$(2),$(IRQ_SIM_DIR)/$(1).log); then \
	  echo "the $(2) run passed the RTL of tests/cases/irq_$(1).patch"; exit 1; fi
	grep -m 1 '^ERROR' $(IRQ_SIM_DIR)/$(1).log | grep '$(3)'
endef

test-irq-mutants-refuse:
	@test -f $(BENCH_CELLS) || { echo "interrupt mutants: $(BENCH_CELLS) is missing"; exit 1; }
	mkdir -p $(IRQ_SIM_DIR)
	printf '%s\n' $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) "-v $(BENCH_CELLS)" > $(IRQ_SIM_DIR)/rtl.f
	for run in registers table_errors reset_clk; do \
	  $(call sim_run,$(IRQ_SIM_DIR)/rtl.f,host_layer_tb,+test=$$run,$(IRQ_SIM_DIR)/rtl_$$run.log) && \
	    grep -q '^BENCH PASS' $(IRQ_SIM_DIR)/rtl_$$run.log || { echo "the $$run run failed on the RTL"; exit 1; }; done
	$(call irq_mutant_refused,enable_stuck_low,registers,register 004 bits \[1:1\] read 0$(comma) expected 1$$)
	$(call irq_mutant_refused,enable_stuck_high,registers,register 004 bits \[1:1\] read 1$(comma) expected 0$$)
	$(call irq_mutant_refused,enable_not_reset,reset_clk,register 004 bits \[1:1\] read 1$(comma) expected 0$$)
	$(call irq_mutant_refused,terms_anded,table_errors,reg_irq 0$(comma) expected 1 with CONTROL 10$(comma) )
	$(call irq_mutant_refused,count_all_ones,registers,reg_irq 1$(comma) expected 0 with CONTROL 11$(comma) .* UNCORRECTED 0$$)
	$(call irq_mutant_refused,count_low_byte,table_errors,reg_irq 0$(comma) expected 1 with CONTROL 10$(comma) .* UNCORRECTED 256$$)
	$(call irq_mutant_refused,version_one,registers,register 000 bits \[31:24\] read 1$(comma) expected 2$$)
	$(call irq_mutant_refused,enable_read_zero,registers,register 004 bits \[1:1\] read 0$(comma) expected 1$$)
	$(call irq_mutant_refused,term_missing,registers,reg_irq 0$(comma) expected 1 with CONTROL 10$(comma) )
	$(call irq_mutant_refused,term_on_log_enable,registers,reg_irq 0$(comma) expected 1 with CONTROL 10$(comma) )
	$(call irq_mutant_refused,upper_bits_read,registers,register 004 bits \[31:2\] read 1$(comma) expected 0$$)
	$(call irq_mutant_refused,corrected_upper_read,registers,register 020 bits outside the fields read 00010000$(comma) expected 0$$)
	@echo "the runs refused all twelve interrupt and register map mutants"

# RESET X
RESET_SIM_DIR := $(BUILD_DIR)/reset_sim
RESET_MODELS   = $(MACRO_MODELS) $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_*.v)

reset_x_run = $(call sim_run,$(RESET_SIM_DIR)/$(1).f,reset_x_tb,$(3),$(RESET_SIM_DIR)/$(2).log)

# One run with the idle data inputs at zero and one with them unknown.
reset-x:
	@test -n "$(strip $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_*.v))" || { echo "reset-x: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	mkdir -p $(RESET_SIM_DIR)
	printf '%s\n' tests/reset/reset_x_tb.sv $(RTL_FILES) $(RESET_MODELS) > $(RESET_SIM_DIR)/rtl.f
	status=0; \
	$(call reset_x_run,rtl,data_zero,) || status=1; \
	$(call reset_x_run,rtl,data_x,+data_x=1) || status=1; \
	for run in data_zero data_x; do \
	  grep -E '^(note|RESET|ERROR)|must be' $(RESET_SIM_DIR)/$$run.log; \
	  grep -q '^RESET X PASSED' $(RESET_SIM_DIR)/$$run.log || status=1; \
	done; exit $$status

# Known bad copies of the RTL: the register acknowledge loses its reset, and
# phy_resp_valid loses its asynchronous gate. Each must fail on that output.
test-reset-x-refuses:
	@test -n "$(strip $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_*.v))" || { echo "reset-x: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	rm -rf $(RESET_SIM_DIR)/no_reset $(RESET_SIM_DIR)/no_gate
	mkdir -p $(RESET_SIM_DIR)/no_reset $(RESET_SIM_DIR)/no_gate
	cp $(RTL_FILES) $(RESET_SIM_DIR)/no_reset/
	cp $(RTL_FILES) $(RESET_SIM_DIR)/no_gate/
	sed -i '0,/ack_out <= 1.b0;/{//d}' $(RESET_SIM_DIR)/no_reset/register_port.v
	sed -i 's/assign phy_resp_valid = response_valid & port_reset_n;/assign phy_resp_valid = response_valid;/' \
	  $(RESET_SIM_DIR)/no_gate/command_decode.v
	! cmp -s rtl/register_port.v $(RESET_SIM_DIR)/no_reset/register_port.v
	! cmp -s rtl/command_decode.v $(RESET_SIM_DIR)/no_gate/command_decode.v
	for copy in no_reset no_gate; do \
	  printf '%s\n' tests/reset/reset_x_tb.sv $(addprefix $(RESET_SIM_DIR)/$$copy/,$(notdir $(RTL_FILES))) \
	    $(RESET_MODELS) > $(RESET_SIM_DIR)/$$copy.f; done
	if $(call reset_x_run,no_reset,no_reset,); then echo "reset-x passed an acknowledge without reset"; exit 1; fi
	grep 'RESET X FAILED: reg_ack,' $(RESET_SIM_DIR)/no_reset.log
	if $(call reset_x_run,no_gate,no_gate,); then echo "reset-x passed an ungated phy_resp_valid"; exit 1; fi
	grep 'RESET X FAILED: phy_resp_valid,' $(RESET_SIM_DIR)/no_gate.log
	@echo "reset-x refused both bad copies"

# RESET X ON THE FINAL NETLIST
# The routed netlist is copied first, for the same reason as in the scan flush,
# and every cell is named RVT, the only flavour the kit has models of.
RESET_FINAL_DIR     := $(BUILD_DIR)/reset_final
RESET_FINAL_NETLIST ?= $(BUILD_DIR)/final/host_layer.v
RESET_FINAL_MODELS   = $(MACRO_MODELS) $(SCAN_MODELS)

define reset_final_copy
	@test -n "$(strip $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_*.v))" || { echo "reset-x-final: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@for input in $(RESET_FINAL_NETLIST) $(RESET_FINAL_MODELS); do \
	  test -f $$input || { echo "reset-x-final: $$input is missing"; exit 1; }; done
	mkdir -p $(RESET_FINAL_DIR)
	cp $(RESET_FINAL_NETLIST) $(RESET_FINAL_DIR)/netlist.v
endef

define reset_final_setup
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $(RESET_FINAL_DIR)/$(2).v
	tests/reset/flop_census.py write $(CENSUS_REGISTERS) $(RESET_FINAL_DIR)/$(2).v $(RESET_FINAL_DIR)/$(2)_census.sv
	printf '%s\n' tests/reset/reset_x_tb.sv $(RESET_FINAL_DIR)/$(2)_census.sv $(RESET_FINAL_DIR)/$(2).v \
	  $(RESET_FINAL_MODELS) > $(RESET_FINAL_DIR)/$(2).f
endef

reset_final_run = $(call sim_run,$(RESET_FINAL_DIR)/$(1).f,reset_x_tb,+stitched=1 +census=$(RESET_FINAL_DIR)/$(2).census $(3),$(RESET_FINAL_DIR)/$(2).log)
reset_census_run = $(call sim_run,$(RESET_FINAL_DIR)/rtl.f,reset_x_tb,+census=$(RESET_FINAL_DIR)/rtl_$(1).census $(2),$(RESET_FINAL_DIR)/rtl_$(1).log)

# The RTL runs again with the same seed only for the census, which lists the
# flops left unknown in one run and known in the other. Its counts do not
# decide the result, which follows the same rules as on the RTL, but a census
# that is missing fails the target.
reset-x-final:
	$(reset_final_copy)
	$(call reset_final_setup,$(RESET_FINAL_DIR)/netlist.v,final)
	tests/reset/flop_census.py write --rtl $(CENSUS_REGISTERS) $(RESET_FINAL_DIR)/final.v $(RESET_FINAL_DIR)/rtl_census.sv
	printf '%s\n' tests/reset/reset_x_tb.sv $(RESET_FINAL_DIR)/rtl_census.sv $(RTL_FILES) $(RESET_MODELS) > $(RESET_FINAL_DIR)/rtl.f
	rm -f $(RESET_FINAL_DIR)/*.census
	status=0; \
	$(call reset_final_run,final,data_zero,) || status=1; \
	$(call reset_final_run,final,data_x,+data_x=1) || status=1; \
	$(call reset_census_run,data_zero,) || true; \
	$(call reset_census_run,data_x,+data_x=1) || true; \
	for run in data_zero data_x; do \
	  echo "$$run:"; \
	  grep -E '^(note|RESET|ERROR)|must be' $(RESET_FINAL_DIR)/$$run.log; \
	  tests/reset/flop_census.py compare $(RESET_FINAL_DIR)/$$run.census $(RESET_FINAL_DIR)/rtl_$$run.census || status=1; \
	  grep -q '^RESET X PASSED' $(RESET_FINAL_DIR)/$$run.log || status=1; \
	done; exit $$status

# Known bad copies of the netlist: the register domain's reset synchronizer
# loses its reset at the output stage, and the port reset synchronizer's
# output stage becomes a flop without reset. Each must fail on the output
# that its reset gates.
test-reset-x-final-refuses:
	$(reset_final_copy)
	tests/reset/break_reset.py $(RESET_FINAL_DIR)/netlist.v $(RESET_FINAL_DIR)/tied_source.v \
	  --tie-reset 'u_reg_reset_sync.stage2$$_DFF_PN0_'
	$(call reset_final_setup,$(RESET_FINAL_DIR)/tied_source.v,tied)
	if $(call reset_final_run,tied,tied,); then echo "reset-x-final passed a register reset synchronizer tied out of reset"; exit 1; fi
	grep 'RESET X FAILED: reg_ack,' $(RESET_FINAL_DIR)/tied.log
	tests/reset/break_reset.py $(RESET_FINAL_DIR)/netlist.v $(RESET_FINAL_DIR)/plain_source.v \
	  --plain-flop 'u_port_reset_sync.stage2$$_DFF_PN0_'
	$(call reset_final_setup,$(RESET_FINAL_DIR)/plain_source.v,plain)
	if $(call reset_final_run,plain,plain,); then echo "reset-x-final passed a port reset synchronizer without reset"; exit 1; fi
	grep 'RESET X FAILED: phy_resp_valid,' $(RESET_FINAL_DIR)/plain.log
	@echo "reset-x-final refused both bad netlists"

.DEFAULT_GOAL := $(tests_default_goal)
