# ----------------------------------------------------------------------------
# simulation.mk    netlist simulations with Poppy
# ----------------------------------------------------------------------------

# The hand-off netlist unless told otherwise, such as the placed one with
# SIM_NETLIST=$(BUILD)/flow/jb2_chip.place.v
SIM_DIR     := $(BUILD)/netlist_sims
SIM_NETLIST ?= $(BUILD)/views/jb2_chip.v
# A metal-only release keeps its base's scan chains
SIM_CHAINS  ?= $(if $(ECO_BASE),$(BUILD)/base/build/flow/reports/scan_chains.txt,$(BUILD)/flow/reports/scan_chains.txt)
SIM_SEED    ?= 1
SIM_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_HOST    := tb/jb2_tb_jtag.sv

# Kit cells and pads, and the SRAMs' functional models
SIM_MODELS  := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v

# Four-state, zero delay, from an unknown start
POPPY       := poppy sim --threads 4 +define+FUNCTIONAL -nospecify --seed $(SIM_SEED)

.PHONY: netlist-sims scan-sim bist-sim reset-x

netlist-sims: scan-sim bist-sim reset-x

# A run that passed leaves NAME.done, which stands until the netlist, its
# name and seed, or the content stamp of the bench and its bad input change
$(SIM_DIR)/netlist.path: FORCE
	@mkdir -p $(@D)
	@echo "$(SIM_NETLIST) seed $(SIM_SEED)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SIM_VERDICT = @grep -h "^PASS\|^FAIL\|^bad input" $(addprefix $(SIM_DIR)/,$(addsuffix .log,$(1)))

# A run on a netlist writes the netlist's SHA-256 as the first line of its
# log, so that the hand-off compares the simulated netlist by content and
# not by name
sim_start = $(if $(2),sum=$$(sha256sum $(2)) || exit 1; echo "netlist sha256 $${sum%% *} $(2)",:) > $(SIM_DIR)/$(1).log

# One run that must pass: name, the sources, top and plusargs, then the
# netlist that it runs on, if any. A run passes only with exit status 0 and
# its own PASS line.
define sim_pass
	@mkdir -p $(SIM_DIR)
	@$(call sim_start,$(1),$(3)); $(POPPY) $(2) >> $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL" $(SIM_DIR)/$(1).log || echo "FAIL $(1): no result, see $(SIM_DIR)/$(1).log"; \
	  test $$status -eq 0 && grep -q "^PASS" $(SIM_DIR)/$(1).log
endef

# One run on a bad input, which must end in the bench's own FAIL line
define sim_fail
	@mkdir -p $(SIM_DIR)
	@$(call sim_start,$(1),$(3)); $(POPPY) $(2) >> $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL" $(SIM_DIR)/$(1).log; then \
	    echo "bad input $(1) fails as it must: $$(grep -m1 '^FAIL' $(SIM_DIR)/$(1).log)"; \
	  else \
	    echo "FAIL $(1): the bad input was not refused, see $(SIM_DIR)/$(1).log"; exit 1; \
	  fi
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_CUT := tests/cases/scan_cut_chain.sed

STAMP_FILES_sim_scan := tests/netlist/jb2_scan_tb.sv $(SCAN_CUT)

scan-sim: $(SIM_DIR)/scan.done
	$(call SIM_VERDICT,scan)

$(SIM_DIR)/scan.done: $(SIM_NETLIST) $(SIM_CHAINS) $(SIM_DIR)/netlist.path $(STAMP_DIR)/sim_scan.md5
	@rm -f $@
	@mkdir -p $(SIM_DIR)
	@awk '/^chain/ {printf "+chain%d=%d ", $$2, $$4}' $(SIM_CHAINS) > $(SIM_DIR)/scan_lengths.txt
	$(call sim_pass,scan,$(SIM_MODELS) $(SIM_NETLIST) tests/netlist/jb2_scan_tb.sv --top jb2_scan_tb $$(cat $(SIM_DIR)/scan_lengths.txt),$(SIM_NETLIST))
	@sed -f $(SCAN_CUT) $(SIM_NETLIST) > $(SIM_DIR)/scan_cut_chain.v
	@cmp -s $(SIM_NETLIST) $(SIM_DIR)/scan_cut_chain.v && { echo "FAIL scan_cut_chain: the case changed nothing"; exit 1; } || true
	$(call sim_fail,scan_cut_chain,$(SIM_MODELS) $(SIM_DIR)/scan_cut_chain.v tests/netlist/jb2_scan_tb.sv --top jb2_scan_tb $$(cat $(SIM_DIR)/scan_lengths.txt),$(SIM_DIR)/scan_cut_chain.v)
	@date -u > $@

# ----------------------------------------------------------------------------
# Memory BIST, clean and with a fault in each port
# ----------------------------------------------------------------------------

BIST_BLIND := tests/cases/bist_blind_collar.sed
BIST_BENCH := rtl/jb2_pkg.sv $(SIM_HOST) tests/netlist/jb2_bist_tb.sv --top jb2_bist_tb

STAMP_FILES_sim_bist := tests/netlist/jb2_bist_tb.sv rtl/jb2_pkg.sv $(SIM_HOST) $(BIST_BLIND)

bist-sim: $(SIM_DIR)/bist.done
	$(call SIM_VERDICT,bist)

$(SIM_DIR)/bist.done: $(SIM_NETLIST) $(SIM_DIR)/netlist.path $(STAMP_DIR)/sim_bist.md5
	@rm -f $@
	$(call sim_pass,bist,$(SIM_MODELS) $(SIM_NETLIST) $(BIST_BENCH),$(SIM_NETLIST))
	@sed -f $(BIST_BLIND) $(SIM_NETLIST) > $(SIM_DIR)/bist_blind_collar.v
	@cmp -s $(SIM_NETLIST) $(SIM_DIR)/bist_blind_collar.v && { echo "FAIL bist_blind_collar: the case changed nothing"; exit 1; } || true
	$(call sim_fail,bist_blind_collar,$(SIM_MODELS) $(SIM_DIR)/bist_blind_collar.v $(BIST_BENCH) +port=0,$(SIM_DIR)/bist_blind_collar.v)
	@date -u > $@

# ----------------------------------------------------------------------------
# Control outputs after reset, on the RTL and the netlist
# ----------------------------------------------------------------------------

RESET_UNRESET := tests/cases/reset_x_irq_unreset.sed
RESET_BENCH   := $(SIM_HOST) tests/netlist/jb2_reset_x_tb.sv --top jb2_reset_x_tb

STAMP_FILES_sim_reset := $(SIM_RTL) tests/netlist/jb2_reset_x_tb.sv $(SIM_HOST) $(RESET_UNRESET)

reset-x: $(SIM_DIR)/reset.done
	$(call SIM_VERDICT,reset_x_rtl reset_x_netlist)

$(SIM_DIR)/reset.done: $(SIM_NETLIST) $(SIM_DIR)/netlist.path $(STAMP_DIR)/sim_reset.md5
	@rm -f $@
	$(call sim_pass,reset_x_rtl,$(SIM_MODELS) $(SIM_RTL) $(RESET_BENCH) +view=RTL)
	$(call sim_pass,reset_x_netlist,$(SIM_MODELS) $(SIM_NETLIST) $(RESET_BENCH) +view=$(notdir $(SIM_NETLIST)),$(SIM_NETLIST))
	@sed -f $(RESET_UNRESET) $(SIM_NETLIST) > $(SIM_DIR)/reset_x_irq_unreset.v
	@cmp -s $(SIM_NETLIST) $(SIM_DIR)/reset_x_irq_unreset.v && { echo "FAIL reset_x_irq_unreset: the case changed nothing"; exit 1; } || true
	$(call sim_fail,reset_x_irq_unreset,$(SIM_MODELS) $(SIM_DIR)/reset_x_irq_unreset.v $(RESET_BENCH) +view=reset_x_irq_unreset.v,$(SIM_DIR)/reset_x_irq_unreset.v)
	@date -u > $@

# ----------------------------------------------------------------------------
# Own mutants of lane 5 on copies of the RTL
# ----------------------------------------------------------------------------

# The lanes share one module, so sign-off's draw of mutants cannot single out
# lane 5. Each case patches one file of a copy of the RTL, and some run of
# the testbench must fail on it, while every run passes on an unpatched copy.
MUTANT_DIR   := $(BUILD)/mutants_bank5
MUTANT_CASES := $(wildcard tests/cases/mutant_bank5_*.sed)
MUTANT_RUNS  := workload exact decode_refine decode_exact mixed dictionary carry
MUTANT_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MUTANT_POPPY := poppy sim --threads 1 +define+FUNCTIONAL -nospecify --seed $(SIM_SEED) --timescale 1ns/1ps

.PHONY: mutant-bank5

# A run passes with exit status 0, a BENCH PASS line and no BENCH FAIL line.
# The SRAM models are those of sign-off's configuration, as in bench-periods.
mutant-bank5:
	@rm -rf $(MUTANT_DIR)
	@test -n "$(MUTANT_CASES)" || { echo "FAIL mutant-bank5: no mutant_bank5_*.sed in tests/cases"; exit 1; }
	@failed=0; \
	 for case in unpatched $(MUTANT_CASES); do \
	   name=$$(basename $$case .sed); copy=$(MUTANT_DIR)/$$name; changed=0; \
	   mkdir -p $$copy/rtl; \
	   for file in $(SIM_RTL); do \
	     if [ $$case = unpatched ]; then cp $$file $$copy/$$file; else sed -f $$case $$file > $$copy/$$file || exit 1; fi; \
	     cmp -s $$file $$copy/$$file || changed=$$((changed + 1)); \
	   done; \
	   passed=""; caught=""; \
	   for run in $(MUTANT_RUNS); do \
	     $(MUTANT_POPPY) $(PERIOD_MODELS) $$(for file in $(SIM_RTL); do echo $$copy/$$file; done) $(MUTANT_BENCH) \
	       --top jb2_tb +test=$$run > $$copy/$$run.log 2>&1; status=$$?; \
	     if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$copy/$$run.log && ! grep -q "BENCH FAIL" $$copy/$$run.log; \
	       then passed="$$passed $$run"; else caught="$$caught $$run"; fi; \
	   done; \
	   if [ $$case = unpatched ]; then \
	     if [ -z "$$caught" ]; then echo "PASS unpatched: every run passes:$$passed"; \
	     else echo "FAIL unpatched: runs that fail:$$caught"; failed=$$((failed + 1)); fi; \
	   elif [ $$changed -ne 1 ]; then \
	     echo "FAIL $$name: the case changes $$changed RTL files, not one"; failed=$$((failed + 1)); \
	   elif [ -z "$$caught" ]; then \
	     echo "FAIL $$name: survives every run:$$passed"; failed=$$((failed + 1)); \
	   else \
	     echo "PASS $$name: caught by$$caught"; \
	   fi; \
	 done; \
	 test $$failed -eq 0

# ----------------------------------------------------------------------------
# Own mutants of the END handling of release 3.1
# ----------------------------------------------------------------------------

# One case for each new term: the setting and clearing of data_end, the three
# uses of ones, the two terms of byte_empty, the kind compare of end_waiting,
# and the value and address of REVISION. Each copy runs the testbench and
# jb2_mq_tb on its own jb2_mq.sv, which checks the decoder's data_end input
# in states that the chip never reaches. Every run passes on an unpatched
# copy, and each patch must fail at least one run.
MUTANT_END_DIR   := $(BUILD)/mutants_end
MUTANT_END_CASES := $(wildcard tests/cases/mutant_end_*.sed)
MUTANT_END_RUNS  := end spi decode mixed
MUTANT_END_UNIT  := tests/netlist/jb2_mq_tb.sv --top jb2_mq_tb +period_ns=8.0

.PHONY: mutant-end

mutant-end:
	@rm -rf $(MUTANT_END_DIR)
	@test -n "$(MUTANT_END_CASES)" || { echo "FAIL mutant-end: no mutant_end_*.sed in tests/cases"; exit 1; }
	@failed=0; \
	 for case in unpatched $(MUTANT_END_CASES); do \
	   name=$$(basename $$case .sed); copy=$(MUTANT_END_DIR)/$$name; changed=0; \
	   mkdir -p $$copy/rtl; \
	   for file in $(SIM_RTL); do \
	     if [ $$case = unpatched ]; then cp $$file $$copy/$$file; else sed -f $$case $$file > $$copy/$$file || exit 1; fi; \
	     cmp -s $$file $$copy/$$file || changed=$$((changed + 1)); \
	   done; \
	   passed=""; caught=""; \
	   for run in $(MUTANT_END_RUNS); do \
	     $(MUTANT_POPPY) $(PERIOD_MODELS) $$(for file in $(SIM_RTL); do echo $$copy/$$file; done) $(MUTANT_BENCH) \
	       --top jb2_tb +test=$$run +period_ns=8.0 > $$copy/$$run.log 2>&1; status=$$?; \
	     if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$copy/$$run.log && ! grep -q "BENCH FAIL" $$copy/$$run.log; \
	       then passed="$$passed $$run"; else caught="$$caught $$run"; fi; \
	   done; \
	   $(MUTANT_POPPY) $$copy/rtl/jb2_mq.sv $(MUTANT_END_UNIT) > $$copy/mq_unit.log 2>&1; status=$$?; \
	   if [ $$status -eq 0 ] && grep -q "^PASS mq-unit" $$copy/mq_unit.log && ! grep -q "^FAIL" $$copy/mq_unit.log; \
	     then passed="$$passed mq_unit"; else caught="$$caught mq_unit"; fi; \
	   if [ $$case = unpatched ]; then \
	     if [ -z "$$caught" ]; then echo "PASS unpatched: every run passes:$$passed"; \
	     else echo "FAIL unpatched: runs that fail:$$caught"; failed=$$((failed + 1)); fi; \
	   elif [ $$changed -ne 1 ]; then \
	     echo "FAIL $$name: the case changes $$changed RTL files, not one"; failed=$$((failed + 1)); \
	   elif [ -z "$$caught" ]; then \
	     echo "FAIL $$name: survives every run:$$passed"; failed=$$((failed + 1)); \
	   else \
	     echo "PASS $$name: caught by$$caught"; \
	   fi; \
	 done; \
	 test $$failed -eq 0

# ----------------------------------------------------------------------------
# Own mutants of the lane-bank read rule of release 3.2
# ----------------------------------------------------------------------------

# One case for each term of the rule: the pair from which a lane skips, the
# compare and its valid term, the bound's clear, lane counter and update,
# the depth of the skip mark, the zeroed count and the bank enable. Most of
# them leave every output word right, so each run also binds
# jb2_lane_check.sv, which checks every skipped symbol against its unpruned
# score and, in the workload run, the reads of the peak window. The window
# is taken from a first workload run on the unpatched RTL. Every run passes
# on an unpatched copy, and each patch must fail at least one run.
MUTANT_LANES_DIR   := $(BUILD)/mutants_lanes
MUTANT_LANES_CASES := $(wildcard tests/cases/mutant_lanes_*.sed)
MUTANT_LANES_NAMES := unpatched $(notdir $(MUTANT_LANES_CASES:.sed=))
MUTANT_LANES_RUNS  := workload exact decode mixed dictionary carry
MUTANT_LANES_CHECK := tests/netlist/jb2_lane_check.sv
MUTANT_LANES_JOBS  ?= 2
MUTANT_LANES_LOGS  := $(foreach name,$(MUTANT_LANES_NAMES),$(foreach run,$(MUTANT_LANES_RUNS),$(MUTANT_LANES_DIR)/$(name)/$(run).log))
LANE_PERIOD        ?= 8.0

.PHONY: mutant-lanes mutant-lanes-runs bank-reads

mutant-lanes:
	@rm -rf $(MUTANT_LANES_DIR)
	@test -n "$(MUTANT_LANES_CASES)" || { echo "FAIL mutant-lanes: no mutant_lanes_*.sed in tests/cases"; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(MUTANT_LANES_JOBS) mutant-lanes-runs
	@failed=0; \
	 for name in $(MUTANT_LANES_NAMES); do \
	   dir=$(MUTANT_LANES_DIR)/$$name; passed=""; caught=""; \
	   for run in $(MUTANT_LANES_RUNS); do \
	     if [ "$$(cat $$dir/$$run.result 2>/dev/null)" = pass ]; then passed="$$passed $$run"; else caught="$$caught $$run"; fi; \
	   done; \
	   changed=$$(cat $$dir/changed 2>/dev/null || echo none); \
	   if [ $$name = unpatched ]; then \
	     if [ -z "$$caught" ]; then echo "PASS unpatched: every run passes:$$passed"; \
	     else echo "FAIL unpatched: runs that fail:$$caught"; failed=$$((failed + 1)); fi; \
	   elif [ "$$changed" != 1 ]; then \
	     echo "FAIL $$name: the case changes $$changed RTL files, not one"; failed=$$((failed + 1)); \
	   elif [ -z "$$caught" ]; then \
	     echo "FAIL $$name: survives every run:$$passed"; failed=$$((failed + 1)); \
	   else \
	     echo "PASS $$name: caught by$$(for run in $$caught; do echo -n " $$run ($$(cat $$dir/$$run.result 2>/dev/null || echo 'no result'))"; done)"; \
	   fi; \
	 done; \
	 test $$failed -eq 0

mutant-lanes-runs: $(MUTANT_LANES_LOGS)

# The peak window of the unpatched RTL, as the testbench prints it
$(MUTANT_LANES_DIR)/window.txt:
	@mkdir -p $(@D)
	@$(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_LANES_CHECK) $(MUTANT_BENCH) --top jb2_tb +test=workload \
	   +period_ns=$(LANE_PERIOD) > $(@D)/window.log 2>&1 || { echo "FAIL peak window: workload run failed, see $(@D)/window.log"; exit 1; }
	@start=$$(awk '/^FIGURE peak_start_ns/ {print $$3}' $(@D)/window.log); \
	 end=$$(awk '/^FIGURE peak_end_ns/ {print $$3}' $(@D)/window.log); \
	 test -n "$$start" -a -n "$$end" || { echo "FAIL peak window: no FIGURE lines in $(@D)/window.log"; exit 1; }; \
	 echo "+peak_start_ns=$$start +peak_end_ns=$$end" > $@

# A copy of the RTL with one case applied
$(MUTANT_LANES_DIR)/%/rtl.list:
	@mkdir -p $(@D)/rtl
	@changed=0; \
	 for file in $(SIM_RTL); do \
	   if [ $* = unpatched ]; then cp $$file $(@D)/$$file; else sed -f tests/cases/$*.sed $$file > $(@D)/$$file || exit 1; fi; \
	   cmp -s $$file $(@D)/$$file || changed=$$((changed + 1)); \
	 done; \
	 echo $$changed > $(@D)/changed; \
	 for file in $(SIM_RTL); do echo $(@D)/$$file; done > $@

$(foreach name,$(MUTANT_LANES_NAMES),$(foreach run,$(MUTANT_LANES_RUNS),$(eval $(MUTANT_LANES_DIR)/$(name)/$(run).log: $(MUTANT_LANES_DIR)/$(name)/rtl.list)))

# A run passes with exit status 0, BENCH PASS and LANECHECK PASS and no
# failure line of either, and the workload run must find the same window
$(MUTANT_LANES_DIR)/%.log: $(MUTANT_LANES_DIR)/window.txt
	@window=$$(cat $(MUTANT_LANES_DIR)/window.txt); \
	 args=$$(if [ $(*F) = workload ]; then echo $$window; fi); \
	 $(MUTANT_POPPY) $(PERIOD_MODELS) $$(cat $(@D)/rtl.list) $(MUTANT_LANES_CHECK) $(MUTANT_BENCH) \
	   --top jb2_tb +test=$(*F) $$args +period_ns=$(LANE_PERIOD) > $@ 2>&1; status=$$?; \
	 found="+peak_start_ns=$$(awk '/^FIGURE peak_start_ns/ {print $$3}' $@) +peak_end_ns=$$(awk '/^FIGURE peak_end_ns/ {print $$3}' $@)"; \
	 if grep -q "BENCH FAIL" $@ || ! grep -q "^BENCH PASS" $@; then result="bench"; \
	 elif grep -q "^LANECHECK FAIL" $@ || ! grep -q "^LANECHECK PASS" $@; then result="checker"; \
	 elif [ $(*F) = workload ] && [ "$$found" != "$$window" ]; then result="window moved"; \
	 elif [ $$status -ne 0 ]; then result="exit $$status"; \
	 else result=pass; fi; \
	 echo "$$result" > $(@:.log=.result)

# ----------------------------------------------------------------------------
# Lane bank reads in the peak window
# ----------------------------------------------------------------------------

# The workload run on the RTL with jb2_lane_check.sv bound in, over the
# window that the same run prints, at LANE_PERIOD
BANK_READS_DIR := $(BUILD)/bank_reads

bank-reads:
	@rm -rf $(BANK_READS_DIR)
	@$(MAKE) --no-print-directory MUTANT_LANES_DIR=$(BANK_READS_DIR) $(BANK_READS_DIR)/window.txt
	@echo "core period $(LANE_PERIOD) ns, window $$(cat $(BANK_READS_DIR)/window.txt)"
	@$(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_LANES_CHECK) $(MUTANT_BENCH) --top jb2_tb +test=workload \
	   $$(cat $(BANK_READS_DIR)/window.txt) +period_ns=$(LANE_PERIOD) > $(BANK_READS_DIR)/workload.log 2>&1; status=$$?; \
	 grep "^LANECHECK" $(BANK_READS_DIR)/workload.log; \
	 test $$status -eq 0 && grep -q "^BENCH PASS" $(BANK_READS_DIR)/workload.log && grep -q "^LANECHECK PASS" $(BANK_READS_DIR)/workload.log \
	   || { echo "FAIL bank-reads, see $(BANK_READS_DIR)/workload.log"; exit 1; }

# ----------------------------------------------------------------------------
# The testbench at other core periods
# ----------------------------------------------------------------------------

# Every run of design.json's bench on the RTL at each core period, with
# +period_ns last as sign-off gives it. A run passes with exit status 0, a
# BENCH PASS line and no BENCH FAIL line. The SRAM models are those of
# sign-off's configuration.
PERIOD_DIR   := $(BUILD)/bench_periods
PERIODS      ?= 8.0 8.474
PERIOD_RUNS  := $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
PERIOD_BAD   := tests/cases/mutant_bank5_read.sed
PERIOD_MODELS := $(filter-out %RM_IHPSG13_2P_256x16_c2_bm_bist.v %RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(SIM_MODELS)) \
                 tb/jb2_tb_queue_sram.sv tb/jb2_tb_bank_sram.sv

.PHONY: bench-periods

bench-periods:
	@rm -rf $(PERIOD_DIR) && mkdir -p $(PERIOD_DIR)
	@failed=0; \
	 for period in $(PERIODS); do \
	   for run in $(PERIOD_RUNS); do \
	     args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | sed 's/+test=//; s/,.*//'); \
	     log=$(PERIOD_DIR)/$$name.$$period.log; \
	     $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_BENCH) --top jb2_tb $$args +period_ns=$$period \
	       > $$log 2>&1; status=$$?; \
	     if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	       echo "PASS $$name at $$period ns"; \
	     else \
	       echo "FAIL $$name at $$period ns, see $$log"; failed=$$((failed + 1)); \
	     fi; \
	   done; \
	 done; \
	 test $$failed -eq 0
	@copy=$(PERIOD_DIR)/bad_input; mkdir -p $$copy/rtl; \
	 for file in $(SIM_RTL); do sed -f $(PERIOD_BAD) $$file > $$copy/$$file || exit 1; done; \
	 caught=""; \
	 for run in $(PERIOD_RUNS); do \
	   args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | sed 's/+test=//; s/,.*//'); \
	   log=$$copy/$$name.log; \
	   $(MUTANT_POPPY) $(PERIOD_MODELS) $$(for file in $(SIM_RTL); do echo $$copy/$$file; done) $(MUTANT_BENCH) \
	     --top jb2_tb $$args +period_ns=$(firstword $(PERIODS)) > $$log 2>&1; status=$$?; \
	   if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then caught="$$caught $$name"; fi; \
	 done; \
	 if [ -z "$$caught" ]; then echo "FAIL bad input $(PERIOD_BAD) passes every run"; exit 1; fi; \
	 echo "bad input $(PERIOD_BAD) fails as it must, in$$caught"

# ----------------------------------------------------------------------------
# The testbench at other comp_clk phases
# ----------------------------------------------------------------------------

# Short runs that cross both stream ports, at each core period and each start
# of comp_clk's waveform. The eight starts are 1.25 ns apart over one comp_clk
# period, from the testbench's own 3.3 ns. A run passes as in bench-periods.
PHASE_DIR  := $(BUILD)/bench_phases
PHASE_RUNS := decode_exact mixed
PHASES     ?= 3.3 4.55 5.8 7.05 8.3 9.55 10.8 12.05
PHASE_BAD  := tests/cases/phases_queue_never_full.sed

.PHONY: bench-phases

bench-phases:
	@rm -rf $(PHASE_DIR) && mkdir -p $(PHASE_DIR)
	@failed=0; \
	 for period in $(PERIODS); do \
	   for phase in $(PHASES); do \
	     for run in $(PHASE_RUNS); do \
	       log=$(PHASE_DIR)/$$run.$$period.$$phase.log; \
	       $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_BENCH) --top jb2_tb +test=$$run \
	         +comp_phase_ns=$$phase +period_ns=$$period > $$log 2>&1; status=$$?; \
	       if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	         echo "PASS $$run at $$period ns, comp_clk from $$phase ns"; \
	       else \
	         echo "FAIL $$run at $$period ns, comp_clk from $$phase ns, see $$log"; failed=$$((failed + 1)); \
	       fi; \
	     done; \
	   done; \
	 done; \
	 test $$failed -eq 0
	@copy=$(PHASE_DIR)/bad_input; mkdir -p $$copy/rtl; changed=0; \
	 for file in $(SIM_RTL); do \
	   sed -f $(PHASE_BAD) $$file > $$copy/$$file || exit 1; \
	   cmp -s $$file $$copy/$$file || changed=$$((changed + 1)); \
	 done; \
	 test $$changed -eq 1 || { echo "FAIL bad input $(PHASE_BAD) changes $$changed RTL files, not one"; exit 1; }; \
	 caught=0; total=0; \
	 for phase in $(PHASES); do \
	   for run in $(PHASE_RUNS); do \
	     log=$$copy/$$run.$$phase.log; total=$$((total + 1)); \
	     $(MUTANT_POPPY) $(PERIOD_MODELS) $$(for file in $(SIM_RTL); do echo $$copy/$$file; done) $(MUTANT_BENCH) \
	       --top jb2_tb +test=$$run +comp_phase_ns=$$phase +period_ns=$(firstword $(PERIODS)) > $$log 2>&1; status=$$?; \
	     if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then caught=$$((caught + 1)); fi; \
	   done; \
	 done; \
	 if [ $$caught -eq 0 ]; then echo "FAIL bad input $(PHASE_BAD) passes every run"; exit 1; fi; \
	 echo "bad input $(PHASE_BAD) fails as it must, in $$caught of $$total runs"

# ----------------------------------------------------------------------------
# TAP state after jtag_trst_n
# ----------------------------------------------------------------------------

# The bist run with the testbench's JTAG host, which must pass, and with a
# host that releases jtag_trst_n with TMS low, which must fail at the DR scan
# from Test-Logic-Reset. Both at the first core period of PERIODS.
TRST_DIR   := $(BUILD)/bench_trst
TRST_BAD   := tests/cases/jtag_release_tms_low.sed
TRST_CHECK := DR scan from Test-Logic-Reset

.PHONY: bench-trst

bench-trst:
	@rm -rf $(TRST_DIR) && mkdir -p $(TRST_DIR)/tb
	@log=$(TRST_DIR)/bist.log; \
	 $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_BENCH) --top jb2_tb +test=bist \
	   +period_ns=$(firstword $(PERIODS)) > $$log 2>&1; status=$$?; \
	 if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	   echo "PASS bist with jtag_trst_n released under TMS high"; \
	 else \
	   echo "FAIL bist with jtag_trst_n released under TMS high, see $$log"; exit 1; \
	 fi
	@sed -f $(TRST_BAD) $(SIM_HOST) > $(TRST_DIR)/$(SIM_HOST)
	@cmp -s $(SIM_HOST) $(TRST_DIR)/$(SIM_HOST) && { echo "FAIL $(TRST_BAD) changed nothing"; exit 1; } || true
	@log=$(TRST_DIR)/bad_input.log; \
	 $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(subst $(SIM_HOST),$(TRST_DIR)/$(SIM_HOST),$(MUTANT_BENCH)) \
	   --top jb2_tb +test=bist +period_ns=$(firstword $(PERIODS)) > $$log 2>&1; \
	 if ! grep -q "^BENCH PASS" $$log && grep -q "^BENCH FAIL bist: $(TRST_CHECK)" $$log; then \
	   echo "bad input $(TRST_BAD) fails as it must: $$(grep -m1 '^BENCH FAIL bist: $(TRST_CHECK)' $$log)"; \
	 else \
	   echo "FAIL bad input $(TRST_BAD) was not refused at the $(TRST_CHECK), see $$log"; exit 1; \
	 fi

# ----------------------------------------------------------------------------
# Resets around the END record of a cut page
# ----------------------------------------------------------------------------

# The end_sweep run at 8.0 ns with the datapath reset and with rst_n, and two
# bad inputs with the datapath reset: data_end kept through the reset, which
# a page after a reset must catch, and a sweep that stops short of END_DONE,
# which the run's own window check must refuse. The four runs go side by
# side with one thread each. A run passes as in bench-periods.
END_RESETS_DIR   := $(BUILD)/bench_end_resets
END_RESETS_KEPT  := tests/cases/end_resets_data_end_kept.sed
END_RESETS_SHORT := tests/cases/end_resets_window_short.sed
END_RESETS_CHECK := BENCH FAIL end_sweep: END sweep: the window of
END_RESETS_RUN   := --top jb2_tb +test=end_sweep +period_ns=8.0

.PHONY: bench-end-resets

bench-end-resets:
	@rm -rf $(END_RESETS_DIR) && mkdir -p $(END_RESETS_DIR)/kept/rtl $(END_RESETS_DIR)/short/tb
	@changed=0; \
	 for file in $(SIM_RTL); do \
	   sed -f $(END_RESETS_KEPT) $$file > $(END_RESETS_DIR)/kept/$$file || exit 1; \
	   cmp -s $$file $(END_RESETS_DIR)/kept/$$file || changed=$$((changed + 1)); \
	 done; \
	 test $$changed -eq 1 || { echo "FAIL bad input $(END_RESETS_KEPT) changes $$changed RTL files, not one"; exit 1; }
	@sed -f $(END_RESETS_SHORT) tb/jb2_tb.sv > $(END_RESETS_DIR)/short/tb/jb2_tb.sv
	@cmp -s tb/jb2_tb.sv $(END_RESETS_DIR)/short/tb/jb2_tb.sv && { echo "FAIL bad input $(END_RESETS_SHORT) changed nothing"; exit 1; } || true
	@dir=$(END_RESETS_DIR); \
	 { $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_BENCH) $(END_RESETS_RUN) +reset=datapath \
	     > $$dir/datapath.log 2>&1; echo $$? > $$dir/datapath.status; } & \
	 { $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(MUTANT_BENCH) $(END_RESETS_RUN) +reset=rst_n \
	     > $$dir/rst_n.log 2>&1; echo $$? > $$dir/rst_n.status; } & \
	 { $(MUTANT_POPPY) $(PERIOD_MODELS) $(addprefix $$dir/kept/,$(SIM_RTL)) $(MUTANT_BENCH) $(END_RESETS_RUN) +reset=datapath \
	     > $$dir/kept.log 2>&1; echo $$? > $$dir/kept.status; } & \
	 { $(MUTANT_POPPY) $(PERIOD_MODELS) $(SIM_RTL) $(subst tb/jb2_tb.sv,$$dir/short/tb/jb2_tb.sv,$(MUTANT_BENCH)) $(END_RESETS_RUN) +reset=datapath \
	     > $$dir/short.log 2>&1; echo $$? > $$dir/short.status; } & \
	 wait
	@dir=$(END_RESETS_DIR); failed=0; \
	 for kind in datapath rst_n; do \
	   log=$$dir/$$kind.log; \
	   if [ "$$(cat $$dir/$$kind.status)" = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	     echo "PASS end_sweep with $$kind: $$(grep -m1 '^END sweep: .* trials with' $$log | sed 's/^END sweep: //')"; \
	   else \
	     echo "FAIL end_sweep with $$kind, see $$log"; failed=$$((failed + 1)); \
	   fi; \
	 done; \
	 log=$$dir/kept.log; \
	 if [ "$$(cat $$dir/kept.status)" != 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	   echo "bad input $(END_RESETS_KEPT) fails as it must: $$(grep -m1 'BENCH FAIL' $$log)"; \
	 else \
	   echo "FAIL bad input $(END_RESETS_KEPT) passes, see $$log"; failed=$$((failed + 1)); \
	 fi; \
	 log=$$dir/short.log; \
	 if ! grep -q "^BENCH PASS" $$log && grep -q "^$(END_RESETS_CHECK)" $$log; then \
	   echo "bad input $(END_RESETS_SHORT) fails as it must: $$(grep -m1 '^$(END_RESETS_CHECK)' $$log)"; \
	 else \
	   echo "FAIL bad input $(END_RESETS_SHORT) was not refused by the window check, see $$log"; failed=$$((failed + 1)); \
	 fi; \
	 test $$failed -eq 0

# ----------------------------------------------------------------------------
# Context word written and read one core period apart
# ----------------------------------------------------------------------------

# The context memories on the RTL with the kit's SRAM and cell models, at
# 8.0 ns, and with a write-back one cycle late, which must fail
CONTEXT_LATE  := tests/cases/context_write_late.sed
CONTEXT_UNITS := rtl/jb2_pkg.sv rtl/jb2_clock_gate.sv rtl/jb2_bist_collar.sv rtl/jb2_sram_2p512x32.sv
CONTEXT_BENCH := tests/netlist/jb2_context_tb.sv --top jb2_context_tb +period_ns=8.0

.PHONY: context-sim

context-sim:
	$(call sim_pass,context,$(SIM_MODELS) $(CONTEXT_UNITS) rtl/jb2_context.sv $(CONTEXT_BENCH))
	@mkdir -p $(SIM_DIR)/context_write_late
	@sed -f $(CONTEXT_LATE) rtl/jb2_context.sv > $(SIM_DIR)/context_write_late/jb2_context.sv
	@cmp -s rtl/jb2_context.sv $(SIM_DIR)/context_write_late/jb2_context.sv && { echo "FAIL context_write_late: the case changed nothing"; exit 1; } || true
	$(call sim_fail,context_write_late,$(SIM_MODELS) $(CONTEXT_UNITS) $(SIM_DIR)/context_write_late/jb2_context.sv $(CONTEXT_BENCH))

# ----------------------------------------------------------------------------
# Release 3.1 in lockstep with the RTL
# ----------------------------------------------------------------------------

# Release 3.1's RTL is taken from git with its own modules renamed r31_*,
# and tests/netlist/jb2_lockstep.sv binds it into jb2_chip on the same input
# pins. Every run of design.json's bench must pass with no output pin that
# differs at any clock edge. Each tests/cases/lockstep_*.sed changes one file
# of the RTL under test, and the check itself must fail in some run.
# The parser and the coder carry release 3.3's mends of the SYMBOL rule and
# the decoded widths, which change outputs on purpose, and neither file
# changed from release 3.1 to 3.2.1. Both are taken from the RTL under test,
# so that the two chips differ in the lanes alone.
LOCKSTEP_DIR     := $(BUILD)/lockstep
LOCKSTEP_RELEASE := 1af7823
LOCKSTEP_COPY    := $(LOCKSTEP_DIR)/release31
LOCKSTEP_CHECK   := tests/netlist/jb2_lockstep.sv
LOCKSTEP_CASES   := $(wildcard tests/cases/lockstep_*.sed)
LOCKSTEP_MENDED  := rtl/jb2_parser.sv rtl/jb2_coder.sv
LOCKSTEP_LAST    := fa34862
LOCKSTEP_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LOCKSTEP_FAILED  := LOCKSTEP FAIL at

# One run: the RTL list, then the run's plusargs with commas for spaces, then
# the log
lockstep_run = $(MUTANT_POPPY) $(PERIOD_MODELS) $(1) $$(cat $(LOCKSTEP_COPY)/files.txt) $(LOCKSTEP_CHECK) \
  $(MUTANT_BENCH) --top jb2_tb $$(echo $(2) | tr ',' ' ') +period_ns=$(LOCKSTEP_PERIOD) > $(3) 2>&1

.PHONY: lockstep

lockstep:
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_COPY)
	@test -n "$(LOCKSTEP_CASES)" || { echo "FAIL lockstep: no lockstep_*.sed in tests/cases"; exit 1; }
	@set -o pipefail; \
	 files=$$(git show $(LOCKSTEP_RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
	   || { echo "FAIL lockstep: no design.json at $(LOCKSTEP_RELEASE)"; exit 1; }; \
	 modules=$$(for file in $$files; do basename $$file .sv; done | paste -sd '|'); \
	 copies=""; \
	 for file in $$files; do \
	   copy=$(LOCKSTEP_COPY)/$$file; mkdir -p $$(dirname $$copy); \
	   case " $(LOCKSTEP_MENDED) " in \
	     *" $$file "*) read_file="cat $$file" ;; \
	     *) read_file="git show $(LOCKSTEP_RELEASE):$$file" ;; \
	   esac; \
	   $$read_file | sed -E "s/\b($$modules)\b/r31_\1/g" > $$copy \
	     || { echo "FAIL lockstep: $$file not read at $(LOCKSTEP_RELEASE)"; exit 1; }; \
	   grep -qE "^(module|package) r31_$$(basename $$file .sv)\b" $$copy \
	     || { echo "FAIL lockstep: $$file at $(LOCKSTEP_RELEASE) declares no $$(basename $$file .sv)"; exit 1; }; \
	   copies="$$copies $$copy"; \
	 done; \
	 if grep -nwE "$$modules" $$copies; then echo "FAIL lockstep: the lines above keep a name of the RTL under test"; exit 1; fi; \
	 git diff --quiet $(LOCKSTEP_RELEASE) $(LOCKSTEP_LAST) -- $(LOCKSTEP_MENDED) \
	   || { echo "FAIL lockstep: $(LOCKSTEP_MENDED) changed between $(LOCKSTEP_RELEASE) and $(LOCKSTEP_LAST)"; exit 1; }; \
	 echo $$copies > $(LOCKSTEP_COPY)/files.txt; \
	 echo "release 3.1 at $(LOCKSTEP_RELEASE): $$(echo $$files | wc -w) files, $(LOCKSTEP_MENDED) from the RTL under test, modules renamed r31_*"
	@failed=0; \
	 for run in $(PERIOD_RUNS); do \
	   name=$$(echo $$run | sed 's/+test=//; s/,.*//'); log=$(LOCKSTEP_DIR)/$$name.log; \
	   $(call lockstep_run,$(SIM_RTL),$$run,$$log); status=$$?; \
	   if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && grep -q "^LOCKSTEP PASS" $$log; then \
	     echo "PASS $$name: $$(grep -m1 '^LOCKSTEP PASS' $$log | sed 's/^LOCKSTEP PASS: //')"; \
	   else \
	     echo "FAIL $$name, see $$log"; grep -h -m3 "$(LOCKSTEP_FAILED)\|^LOCKSTEP FAIL\|BENCH FAIL" $$log; failed=$$((failed + 1)); \
	   fi; \
	 done; \
	 test $$failed -eq 0
	@failed=0; \
	 for case in $(LOCKSTEP_CASES); do \
	   name=$$(basename $$case .sed); copy=$(LOCKSTEP_DIR)/$$name; changed=0; \
	   mkdir -p $$copy/rtl; \
	   for file in $(SIM_RTL); do \
	     sed -f $$case $$file > $$copy/$$file || exit 1; \
	     cmp -s $$file $$copy/$$file || changed=$$((changed + 1)); \
	   done; \
	   if [ $$changed -ne 1 ]; then echo "FAIL $$name: the case changes $$changed RTL files, not one"; failed=$$((failed + 1)); continue; fi; \
	   caught=""; \
	   for run in $(PERIOD_RUNS); do \
	     run_name=$$(echo $$run | sed 's/+test=//; s/,.*//'); log=$$copy/$$run_name.log; \
	     $(call lockstep_run,$(addprefix $$copy/,$(SIM_RTL)),$$run,$$log); \
	     grep -q "$(LOCKSTEP_FAILED)" $$log && caught="$$caught $$run_name"; \
	   done; \
	   if [ -z "$$caught" ]; then \
	     echo "FAIL bad input $$case passes the lockstep check in every run"; failed=$$((failed + 1)); \
	   else \
	     echo "bad input $$case fails as it must, in$$caught"; \
	     for run_name in $$caught; do echo "  $$run_name: $$(grep -m1 '$(LOCKSTEP_FAILED)' $$copy/$$run_name.log | sed 's/.*$(LOCKSTEP_FAILED)/at/')"; done; \
	   fi; \
	 done; \
	 test $$failed -eq 0
