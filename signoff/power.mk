# ----------------------------------------------------------------------------
# power.mk    power runs of every workload against the peak load
# ----------------------------------------------------------------------------

POWER_RUN   := $(SIGNOFF) --only power -j 4
POWER_OTHER := typical exact decode bist0 bist1 bist2 bist3

# Run and window of each power run. The peak load is the search burst of
# the full-read phase, which the configuration names, and the typical
# window is release 3.2's peak window of the workload stream.
POWER_peak    := test=workload  full_read_peak_start_ns  full_read_peak_end_ns
POWER_typical := test=workload  peak_start_ns         peak_end_ns
POWER_exact   := test=exact     exact_start_ns        exact_end_ns
POWER_decode  := test=decode    decode_start_ns       decode_end_ns
POWER_bist0   := test=bist      bist_group0_start_ns  bist_group0_end_ns
POWER_bist1   := test=bist      bist_group1_start_ns  bist_group1_end_ns
POWER_bist2   := test=bist      bist_group2_start_ns  bist_group2_end_ns
POWER_bist3   := test=bist      bist_group3_start_ns  bist_group3_end_ns

.PHONY: power-runs power-run-peak $(addprefix power-run-,$(POWER_OTHER))

# Power of one run from its report, written beside it. A run whose power
# check did not pass, or that took another run or no window, gives none.
POWER_FIGURE = python3 -c 'import json, sys; \
  report = json.load(open(sys.argv[1])); \
  check = report["checks"]["power"]; \
  texts = [item["text"] for item in check["items"]] + check.get("notes", []); \
  passed = check["status"] == "pass"; \
  own_run = any(" on the run %s," % sys.argv[2] in text for text in texts); \
  windowed = any(text.startswith("activity is counted from") for text in texts); \
  print("%.2f" % report["figures"]["power_mw"]) if passed and own_run and windowed \
    else sys.exit("FAIL %s: no power over a window of the run %s" % (sys.argv[1], sys.argv[2]))' \
  $(BUILD)/power-$(1)/report.json $(word 1,$(POWER_$(1))) > $(BUILD)/power-$(1)/power_mw

# The peak run keeps the configuration's own run and window, so that it
# gives the sign-off power itself
power-run-peak:
	$(POWER_RUN) --out $(BUILD)/power-peak
	@$(call POWER_FIGURE,peak)

$(addprefix power-run-,$(POWER_OTHER)): power-run-%:
	$(POWER_RUN) -D power_run=$(word 1,$(POWER_$*)) -D power_from=$(word 2,$(POWER_$*)) \
	  -D power_to=$(word 3,$(POWER_$*)) --out $(BUILD)/power-$*
	@$(call POWER_FIGURE,$*)

# Every other run must draw less than the peak load, each with its SRAM
# copies' own clock energy in place of power.macro_mw. Two runs side by side
# (make -j 2) fit the machine, each on four cores. The typical window taken
# as the peak must fail first.
POWER_COMPARE = python3 signoff/power_runs.py --config signoff/$(TOP).toml
POWER_ENTRY   = $(1):$(word 1,$(POWER_$(1))):$(BUILD)/power-$(1)

power-runs: power-run-peak $(addprefix power-run-,$(POWER_OTHER))
	@if $(POWER_COMPARE) --peak $(call POWER_ENTRY,typical) --run $(call POWER_ENTRY,peak) \
	     > $(BUILD)/power-swapped.log 2>&1; then \
	   echo "the typical window as the peak passed, which must fail"; exit 1; \
	 else \
	   echo "the typical window as the peak fails as it must"; grep -h "^FAIL" $(BUILD)/power-swapped.log; \
	 fi
	@$(POWER_COMPARE) --peak $(call POWER_ENTRY,peak) $(foreach name,$(POWER_OTHER),--run $(call POWER_ENTRY,$(name)))

# ----------------------------------------------------------------------------
# Power record
# ----------------------------------------------------------------------------

# Power by group, clock part, unit and net, with the expected savings, from
# the sign-off run's power files. Each bad case must stop the record first.
# POWER_SIGNOFF may name the folder of another build's run, such as a release
# record (make power-record POWER_SIGNOFF=DIR).
POWER_SIGNOFF      ?= $(BUILD)/signoff/$(TOP)
POWER_RECORD_CASES := $(wildcard tests/cases/power_record_*.sed)
POWER_RECORD_DIR   := $(BUILD)/reports
POWER_RECORD        = python3 signoff/power_record.py --signoff $(POWER_SIGNOFF) \
                      --synth $(BUILD)/synth/jb2_chip.v

.PHONY: power-record

power-record:
	@mkdir -p $(POWER_RECORD_DIR)
	@for case in $(POWER_RECORD_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_RECORD_DIR)/$$name.tsv || exit 1; \
	  cmp -s $(POWER_RECORD_DIR)/$$name.tsv $(POWER_SIGNOFF)/power/instances.tsv \
	    && { echo "$$name changed nothing"; exit 1; }; \
	  if $(POWER_RECORD) --instances $(POWER_RECORD_DIR)/$$name.tsv --out $(POWER_RECORD_DIR)/$$name.rst \
	       > $(POWER_RECORD_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed the power record, which must stop on it"; exit 1; \
	  else \
	    echo "$$name stops the power record as it must"; grep -h "^FAIL" $(POWER_RECORD_DIR)/$$name.log; \
	  fi; \
	done
	@$(POWER_RECORD) --out $(POWER_RECORD_DIR)/power_record.rst

# ----------------------------------------------------------------------------
# SRAM clock energy
# ----------------------------------------------------------------------------

# Sign-off's timer weights an SRAM's clock energy by the product of its MEN,
# WEN and REN probabilities, although the wrappers clock a port only while
# MEN is high. power.macro_mw in the configuration adds the rest, and must
# cover each SRAM's gap on the sign-off run. A configuration that gives less
# must fail.
SRAM_POWER_RUN   ?= $(BUILD)/signoff/$(TOP)
SRAM_POWER_CASES := $(wildcard tests/cases/sram_power_*.sed)
SRAM_POWER        = python3 signoff/sram_power.py --signoff $(SRAM_POWER_RUN)

.PHONY: check-sram-power

check-sram-power:
	@mkdir -p $(BUILD)/checks
	@for case in $(SRAM_POWER_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case signoff/$(TOP).toml > $(BUILD)/checks/$$name.toml || exit 1; \
	  cmp -s $(BUILD)/checks/$$name.toml signoff/$(TOP).toml && { echo "$$name changed nothing"; exit 1; }; \
	  if $(SRAM_POWER) --config $(BUILD)/checks/$$name.toml > $(BUILD)/checks/$$name.log 2>&1; then \
	    echo "$$name passed the SRAM energy check, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails the SRAM energy check as it must"; grep -h "^FAIL" $(BUILD)/checks/$$name.log; \
	  fi; \
	done
	@$(SRAM_POWER) --config signoff/$(TOP).toml > $(BUILD)/checks/sram_power.log 2>&1; status=$$?; \
	 grep -h "^total\|^PASS\|^FAIL" $(BUILD)/checks/sram_power.log; exit $$status
