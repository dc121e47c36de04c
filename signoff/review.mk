# ----------------------------------------------------------------------------
# review.mk    figures that the floorplan review's runs call for
# ----------------------------------------------------------------------------

# The layout is read from REVIEW_BUILD and the parasitics from the sign-off
# folder REVIEW_SIGNOFF, which may belong to another build. Everything is
# written into this build.
REVIEW_BUILD   ?= $(BUILD)
REVIEW_SIGNOFF ?= $(REVIEW_BUILD)/signoff/$(TOP)
REVIEW_RUN     ?= $(notdir $(abspath $(REVIEW_BUILD)))
REVIEW_DIR     := $(BUILD)/review
REVIEW_REPORT  := $(BUILD)/reports/review_runs.rst
REVIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
REVIEW_DEF     := $(REVIEW_BUILD)/flow/$(TOP).final.def
REVIEW_ROUTE   := $(REVIEW_BUILD)/flow/reports/global_route.congestion.rpt
REVIEW_TIMING  := $(foreach corner,$(REVIEW_CORNERS),$(REVIEW_DIR)/timing.$(corner).txt)
REVIEW_CASES   := $(wildcard tests/cases/review_*.sed)
REVIEW_READ     = $(PYTHON_EXE) flow/review_runs.py --lef $(GDS_LEFS) --settings flow/settings.tcl --run $(REVIEW_RUN)

.PHONY: review-runs

# Timing of the final layout at each corner on sign-off's parasitics. It is
# taken again on every call, since the layout may come from another build.
$(REVIEW_DIR)/timing.%.txt: flow/review_runs.tcl FORCE
	@mkdir -p $(REVIEW_DIR)
	FLOW_BUILD=$(BUILD)/flow THREADS=2 REVIEW_DEF=$(REVIEW_DEF) REVIEW_CORNER=$* \
	  REVIEW_SPEF=$(REVIEW_SIGNOFF)/parasitics/$*.spef REVIEW_OUT=$@.new \
	  openroad -exit -no_splash -threads 2 flow/review_runs.tcl > $(REVIEW_DIR)/timing.$*.log 2>&1 \
	  || { tail -5 $(REVIEW_DIR)/timing.$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# A case names its input on a line of its own, "# on def", "# on route" or
# "# on timing", and the script must refuse the edited copy before the real
# inputs are read
review-runs: flow/review_runs.py $(REVIEW_TIMING) $(REVIEW_CASES)
	@test -s $(REVIEW_DEF) || { echo "review-runs: no $(REVIEW_DEF)"; exit 1; }
	@for case in $(REVIEW_CASES); do \
	  name=$$(basename $$case .sed); \
	  def=$(REVIEW_DEF); route=$(REVIEW_ROUTE); timing="$(REVIEW_TIMING)"; \
	  case $$(sed -n 's/^# on \([a-z]*\)$$/\1/p' $$case | head -1) in \
	    def)    def=$(REVIEW_DIR)/$$name.def; sed -f $$case $(REVIEW_DEF) > $$def || exit 1 ;; \
	    route)  route=$(REVIEW_DIR)/$$name.rpt; sed -f $$case $(REVIEW_ROUTE) > $$route || exit 1 ;; \
	    timing) timing=$(REVIEW_DIR)/$$name.txt; sed -f $$case $(firstword $(REVIEW_TIMING)) > $$timing || exit 1 ;; \
	    *)      echo "$$name names no input"; exit 1 ;; \
	  esac; \
	  if $(REVIEW_READ) --def $$def --congestion $$route --timing $$timing \
	       --out $(REVIEW_DIR)/$$name.rst > $(REVIEW_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed review_runs, which must refuse it"; exit 1; \
	  else \
	    echo "$$name is refused by review_runs as it must be"; tail -1 $(REVIEW_DIR)/$$name.log; \
	  fi; \
	done
	@$(REVIEW_READ) --def $(REVIEW_DEF) --congestion $(REVIEW_ROUTE) --timing $(REVIEW_TIMING) --out $(REVIEW_REPORT)
