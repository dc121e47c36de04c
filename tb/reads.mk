# ----------------------------------------------------------------------------
# reads.mk    lane read rule against patched RTL
# ----------------------------------------------------------------------------

READS_DIR    := $(BUILD)/reads
READS_CASES  := $(wildcard tests/cases/reads_*.sed)
READS_NAMES  := unpatched $(basename $(notdir $(READS_CASES)))
READS_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
READS_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
READS_MODELS := $(READS_DIR)/signoff/bench/models.sv

# The same Verilator command line as sign-off's bench
READS_FLAGS  := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
                --top-module jb2_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
                --output-split-cfuncs 1000 -Itb -Irtl -I.

.PHONY: bench-reads bench-reads-runs

# Every run of design.json must pass on the RTL, through sign-off itself,
# and every patch must fail the exact run.
bench-reads:
	@rm -rf $(READS_DIR)
	@mkdir -p $(READS_DIR)
	@$(SIGNOFF) --only design,bench --out $(READS_DIR)/signoff > $(READS_DIR)/signoff.log 2>&1; \
	 if grep -q '^PASS  bench' $(READS_DIR)/signoff.log; then echo "PASS unpatched: every run of the bench passes"; \
	 else echo "FAIL unpatched: the bench fails on the RTL, see $(READS_DIR)/signoff.log"; exit 1; fi
	@test -n "$(READS_CASES)" || { echo "FAIL bench-reads: no reads_*.sed in tests/cases"; exit 1; }
	@test -f $(READS_MODELS) || { echo "FAIL bench-reads: sign-off left no $(READS_MODELS)"; exit 1; }
	@$(MAKE) --no-print-directory -k bench-reads-runs
	@failed=0; \
	 for name in $(READS_NAMES); do \
	   log=$(READS_DIR)/$$name/exact.log; \
	   changed=$$(cat $(READS_DIR)/$$name/changed 2>/dev/null || echo none); \
	   if [ ! -f $$log ]; then echo "FAIL $$name: no run"; failed=$$((failed + 1)); \
	   elif [ $$name != unpatched ] && [ "$$changed" != 1 ]; then \
	     echo "FAIL $$name: the case changes $$changed RTL files, not one"; failed=$$((failed + 1)); \
	   elif grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	     if [ $$name = unpatched ]; then echo "PASS unpatched: exact run passes"; \
	     else echo "FAIL $$name: survives the exact run"; failed=$$((failed + 1)); fi; \
	   elif [ $$name = unpatched ]; then \
	     echo "FAIL unpatched: exact run fails"; failed=$$((failed + 1)); \
	   else \
	     echo "PASS $$name: caught, $$(grep -m1 'BENCH FAIL' $$log)"; \
	   fi; \
	 done; \
	 test $$failed -eq 0

bench-reads-runs: $(foreach name,$(READS_NAMES),$(READS_DIR)/$(name)/exact.log)

# A copy of the RTL with one case applied, built and run on the exact run
$(READS_DIR)/%/exact.log:
	@mkdir -p $(@D)/rtl
	@changed=0; \
	 for file in $(READS_RTL); do \
	   if [ $* = unpatched ]; then cp $$file $(@D)/$$file; else sed -f tests/cases/$*.sed $$file > $(@D)/$$file || exit 1; fi; \
	   cmp -s $$file $(@D)/$$file || changed=$$((changed + 1)); \
	 done; \
	 echo $$changed > $(@D)/changed
	@verilator $(READS_FLAGS) --Mdir $(@D)/obj $(READS_MODELS) $(addprefix $(@D)/,$(READS_RTL)) $(READS_BENCH) \
	   > $(@D)/build.log 2>&1 || { echo "FAIL $*: build, see $(@D)/build.log"; exit 1; }
	@$(MAKE) -s -C $(@D)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(@D)/make.log 2>&1 \
	   || { echo "FAIL $*: compile, see $(@D)/make.log"; exit 1; }
	@$(@D)/obj/bench +verilator+seed+1 +test=exact +period_ns=8 > $@ 2>&1 || true
