# ----------------------------------------------------------------------------
# paths.mk    worst sign-off paths and global route overflow
# ----------------------------------------------------------------------------

PATHS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
PATHS_FLOW    ?= $(BUILD)/flow
PATHS_REPORT  ?= $(BUILD)/reports/worst_paths.rst
PATHS_DIR     := $(BUILD)/paths
PATHS_READ    := python3 signoff/worst_paths.py
PATHS_ROUTE   := $(PATHS_FLOW)/reports/global_route.congestion.rpt $(PATHS_DIR)/route_overflow.txt
PATHS_CASES   := $(wildcard tests/cases/paths_*.sed)

.PHONY: worst-paths port-load

# Bond pad capacitance and port slack on sign-off's parasitics, at the slow
# and fast corners
PORT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

port-load: flow/port_load.tcl $(BUILD)/flow/$(TOP).final.def
	@mkdir -p $(PATHS_DIR)
	@for corner in $(PORT_CORNERS); do \
	  FLOW_BUILD=$(BUILD)/flow PORT_CORNER=$$corner PORT_SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
	    openroad -exit -no_splash -threads 4 flow/port_load.tcl > $(PATHS_DIR)/port_load.$$corner.log 2>&1 \
	    || { tail -5 $(PATHS_DIR)/port_load.$$corner.log; exit 1; }; \
	  echo "corner $$corner"; grep -h "^port load" $(PATHS_DIR)/port_load.$$corner.log; \
	done

# Each bad case is applied to every timing report of the sign-off folder,
# and the script must refuse the copy before it reads the real reports
worst-paths: signoff/worst_paths.py tools/route_overflow.sh $(PATHS_CASES)
	@test -d $(PATHS_SIGNOFF)/timing || { echo "worst-paths: no timing folder in $(PATHS_SIGNOFF)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	@tools/route_overflow.sh $(PATHS_FLOW)/logs/global_route.log > $(PATHS_DIR)/route_overflow.txt
	@for case in $(PATHS_CASES); do \
	  name=$$(basename $$case .sed); \
	  for file in $$(cd $(PATHS_SIGNOFF)/timing && echo */*/setup.rpt */*/hold.rpt); do \
	    mkdir -p $(PATHS_DIR)/$$name/timing/$$(dirname $$file); \
	    sed -f $$case $(PATHS_SIGNOFF)/timing/$$file > $(PATHS_DIR)/$$name/timing/$$file || exit 1; \
	  done; \
	  if $(PATHS_READ) $(PATHS_DIR)/$$name $(PATHS_ROUTE) $(PATHS_DIR)/$$name.rst > $(PATHS_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed worst_paths, which must refuse it"; exit 1; \
	  else \
	    echo "$$name is refused by worst_paths as it must be"; cat $(PATHS_DIR)/$$name.log; \
	  fi; \
	done
	@$(PATHS_READ) $(PATHS_SIGNOFF) $(PATHS_ROUTE) $(PATHS_REPORT)

# ----------------------------------------------------------------------------
# Worst setup path of each class of the timing plan (specification §14)
# ----------------------------------------------------------------------------

# The routed DEF of CLASSES_BUILD with the slow parasitics of its sign-off
# folder, timed with the project's constraints as they stand: release 2.2's
# layout was timed so at 8.0 ns (run classes-2.2-at-8.0). Each bad case is
# applied to the func output, and the reader must refuse it.
CLASSES_BUILD   ?= $(BUILD)
CLASSES_SIGNOFF ?= $(CLASSES_BUILD)/signoff/$(TOP)
CLASSES_RUN     ?= $(notdir $(abspath $(CLASSES_BUILD)))
CLASSES_DIR     := $(BUILD)/classes
CLASSES_REPORT  := $(BUILD)/reports/path_classes.rst
CLASSES_MODES   := func mbist
CLASSES_CASES   := $(wildcard tests/cases/classes_*.sed)

.PHONY: path-classes

path-classes: flow/path_classes.tcl signoff/path_classes.py $(CLASSES_CASES)
	@mkdir -p $(CLASSES_DIR) $(dir $(CLASSES_REPORT))
	@for mode in $(CLASSES_MODES); do \
	  FLOW_BUILD=$(CLASSES_BUILD)/flow CLASSES_MODE=$$mode CLASSES_OUT=$(CLASSES_DIR)/$$mode.txt \
	    CLASSES_DEF=$(CLASSES_BUILD)/flow/$(TOP).final.def \
	    CLASSES_SPEF=$(CLASSES_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    openroad -exit -no_splash -threads 4 flow/path_classes.tcl > $(CLASSES_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(CLASSES_DIR)/$$mode.log; exit 1; }; \
	done
	@for case in $(CLASSES_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(CLASSES_DIR)/func.txt > $(CLASSES_DIR)/$$name.txt || exit 1; \
	  if python3 signoff/path_classes.py --run $(CLASSES_RUN) $(CLASSES_DIR)/$$name.rst $(CLASSES_DIR)/$$name.txt \
	       > $(CLASSES_DIR)/$$name.log 2>&1; then \
	    echo "$$name passed path_classes, which must refuse it"; exit 1; \
	  else \
	    echo "$$name is refused by path_classes as it must be"; cat $(CLASSES_DIR)/$$name.log; \
	  fi; \
	done
	@python3 signoff/path_classes.py --run $(CLASSES_RUN) $(CLASSES_REPORT) \
	  $(foreach mode,$(CLASSES_MODES),$(CLASSES_DIR)/$(mode).txt)

# ----------------------------------------------------------------------------
# Hold on the shift-mode crossings between the in-phase clocks
# ----------------------------------------------------------------------------

# The routed DEF of CROSSING_BUILD with the parasitics of its sign-off folder,
# one corner a session. The functional constraints cut these holds, so the
# script must fail on them before it reads the shift constraints.
CROSSING_BUILD   ?= $(BUILD)
CROSSING_SIGNOFF ?= $(CROSSING_BUILD)/signoff/$(TOP)
CROSSING_DIR     := $(BUILD)/crossing_hold
CROSSING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CROSSING_RUN      = FLOW_BUILD=$(CROSSING_BUILD)/flow CROSSING_CORNER=$(1) CROSSING_SDC=$(2) \
                    CROSSING_OUT=$(CROSSING_DIR)/$(3).txt CROSSING_DEF=$(CROSSING_BUILD)/flow/$(TOP).final.def \
                    CROSSING_SPEF=$(CROSSING_SIGNOFF)/parasitics/$(1).spef \
                    openroad -exit -no_splash -threads 4 flow/crossing_hold.tcl > $(CROSSING_DIR)/$(3).log 2>&1

.PHONY: crossing-hold

crossing-hold: flow/crossing_hold.tcl
	@mkdir -p $(CROSSING_DIR)
	@if $(call CROSSING_RUN,fast_1p32V_m40C,constraints/func.sdc,func_cut); then \
	  echo "crossing-hold: the functional constraints passed, which must fail"; exit 1; \
	else \
	  echo "crossing-hold: the functional constraints fail as they must"; grep -h "FAIL\|missing" $(CROSSING_DIR)/func_cut.log $(CROSSING_DIR)/func_cut.txt | head -5; \
	fi
	@for corner in $(CROSSING_CORNERS); do \
	  $(call CROSSING_RUN,$$corner,constraints/shift.sdc,$$corner) \
	    || { tail -5 $(CROSSING_DIR)/$$corner.log; exit 1; }; \
	  cat $(CROSSING_DIR)/$$corner.txt; \
	done
