# ----------------------------------------------------------------------------
# Makefile    build, flow and sign-off of kingaroy-jb2
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
BUILD    ?= build
THREADS  ?= 8
TOP      := jb2_chip

# Release 3.2 is a full mask set, so ECO_BASE is empty and every layer is
# built here. A metal-only change on release 3.2 sets it to release 3.2's
# commit (runs/eco.rst). Release 3.1 is rebuilt from its own commit,
# 1af7823, which sets it to release 3.0's commit.
ECO_BASE ?=
SIGNOFF  := signoff run signoff/$(TOP).toml

.PHONY: all model cases bench early signoff signoff-record pinout ci ci-model ci-bench ci-names ci-mutant-bank5 ci-mutant-end ci-mutant-lanes ci-lockstep ci-place ci-eq ci-early ci-report clean

all: place

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

model:
	python3 model/jb2_model.py --selftest

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its sources, STAMP_FILES_name, and not on
# the files themselves. The stamp is rewritten only when their checksums
# change, so that a checkout or a touched file with the same content redoes
# nothing.
STAMP_DIR := $(BUILD)/stamps

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@$(if $(STAMP_FILES_$*),,echo "stamp $*: no source files"; exit 1;) \
	 md5sum $(STAMP_FILES_$*) > $@.new || { rm -f $@.new; exit 1; }; \
	 if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Tool rules
# ----------------------------------------------------------------------------

include tools/synthesis.mk
include tools/equivalence.mk
include tools/layout.mk
include tools/views.mk
include tools/simulation.mk
include tools/names.mk
include tools/settle.mk
include signoff/checks.mk
include signoff/power.mk
include signoff/paths.mk
include signoff/review.mk
include handoff/handoff.mk
include char/char.mk
include tb/reads.mk

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff-bench

early: $(FLOW_DIR)/jb2_chip.place.def
	$(SIGNOFF) --early $(FLOW_DIR)/jb2_chip.place.def --out $(BUILD)/signoff-early

# ----------------------------------------------------------------------------
# Continuous integration: every step runs, the summary counts them
# ----------------------------------------------------------------------------

CI_DIR  := $(BUILD)/ci
CI_STEP  = mkdir -p $(CI_DIR) && if $(1) > $(CI_DIR)/$@.log 2>&1; \
             then echo "PASS $@" | tee $(CI_DIR)/$@.result; \
             else echo "FAIL $@" | tee $(CI_DIR)/$@.result; tail -40 $(CI_DIR)/$@.log; fi

ci-model:
	@$(call CI_STEP,$(MAKE) --no-print-directory model)

CI_BENCH := $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-bench:
	@$(call CI_STEP,$(CI_BENCH))

ci-names:
	@$(call CI_STEP,$(MAKE) --no-print-directory check-names)

ci-mutant-bank5:
	@$(call CI_STEP,$(MAKE) --no-print-directory mutant-bank5)

ci-mutant-end:
	@$(call CI_STEP,$(MAKE) --no-print-directory mutant-end)

ci-mutant-lanes:
	@$(call CI_STEP,$(MAKE) --no-print-directory mutant-lanes)

ci-lockstep:
	@$(call CI_STEP,$(MAKE) --no-print-directory lockstep)

ci-place:
	@$(call CI_STEP,$(MAKE) --no-print-directory ci-flow)

ci-eq: ci-place
	@$(call CI_STEP,$(MAKE) --no-print-directory eq EQ_NETLIST=$(FLOW_DIR)/jb2_chip.place.v)

ci-early: ci-place
	@$(call CI_STEP,$(SIGNOFF) --early $(FLOW_DIR)/jb2_chip.place.def --out $(BUILD)/signoff-early)

ci-report:
	@passed=$$(cat $(CI_DIR)/*.result | grep -c '^PASS'); \
	 failed=$$(cat $(CI_DIR)/*.result | grep -c '^FAIL'); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory ci-model ci-bench ci-names ci-mutant-bank5 ci-mutant-end ci-mutant-lanes ci-lockstep ci-place ci-eq ci-early
	@$(MAKE) --no-print-directory ci-report

# ----------------------------------------------------------------------------
# Pad tables of the integration notes
# ----------------------------------------------------------------------------

# The tables are read from a signed-off build, PINOUT_BUILD, and titled with
# the name of its run, RUN. Nothing here rebuilds the layout. Each bad input
# must fail the script before the tables are written.
PINOUT_BUILD ?= $(BUILD)
PINOUT_DIR   := $(BUILD)/pinout
PINOUT_CASES := $(wildcard tests/cases/pinout_*.sed)

pinout:
	@test -n "$(RUN)" || { echo "pinout: give the run's name, such as RUN=signoff-6"; exit 1; }
	@mkdir -p $(PINOUT_DIR); for case in $(PINOUT_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(PINOUT_BUILD)/flow/$(TOP).final.def > $(PINOUT_DIR)/$$name.def || exit 1; \
	  cp doc/integration.rst $(PINOUT_DIR)/$$name.rst; \
	  if python3 doc/pinout.py --build $(PINOUT_BUILD) --def $(PINOUT_DIR)/$$name.def --run $(RUN) \
	       --doc $(PINOUT_DIR)/$$name.rst > $(PINOUT_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed pinout, which must fail it"; exit 1; \
	  else \
	    echo "$$name fails pinout as it must"; cat $(PINOUT_DIR)/$$name.log; \
	  fi; \
	done
	python3 doc/pinout.py --build $(PINOUT_BUILD) --run $(RUN)

# ----------------------------------------------------------------------------
# Whole sign-off: the GDS from a clean build, the command and the own checks
# ----------------------------------------------------------------------------

SIGNOFF_DIR  := $(BUILD)/signoff/$(TOP)
SIGNOFF_LOGS := $(BUILD)/signoff-steps
SIGNOFF_STEP  = mkdir -p $(SIGNOFF_LOGS) && if $(1) > $(SIGNOFF_LOGS)/$(2).log 2>&1; \
                  then echo "PASS $(2)" | tee $(SIGNOFF_LOGS)/$(2).result; \
                  else echo "FAIL $(2)" | tee $(SIGNOFF_LOGS)/$(2).result; tail -30 $(SIGNOFF_LOGS)/$(2).log; fi

FULL_SIGNOFF := $(SIGNOFF) --out $(SIGNOFF_DIR)
OWN_SIMS     := $(MAKE) --no-print-directory netlist-sims SIM_NETLIST=$(VIEW_DIR)/jb2_chip.v
OWN_CHECKS   := $(MAKE) --no-print-directory -k checks CHECK_IR=$(SIGNOFF_DIR)/ir
POWER_RUNS   := $(MAKE) --no-print-directory -j 2 power-runs

signoff: gds views
	@rm -rf $(SIGNOFF_LOGS)
	@$(call SIGNOFF_STEP,$(FULL_SIGNOFF),command)
	@tail -1 $(SIGNOFF_LOGS)/command.log
	@$(call SIGNOFF_STEP,$(OWN_SIMS),netlist-sims)
	@$(call SIGNOFF_STEP,$(OWN_CHECKS),checks)
	@$(call SIGNOFF_STEP,$(POWER_RUNS),power-runs)
	@passed=$$(cat $(SIGNOFF_LOGS)/*.result | grep -c '^PASS'); \
	 failed=$$(cat $(SIGNOFF_LOGS)/*.result | grep -c '^FAIL'); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0

# Renews runs/signoff.csv after a change that moves the figures; the whole
# command runs, since a run with --only renews only its own checks' figures
signoff-record: gds views
	$(SIGNOFF) --record --out $(BUILD)/signoff-record/$(TOP)
	@git diff --stat runs/signoff.csv

clean:
	rm -rf $(BUILD)/*
