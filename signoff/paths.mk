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
