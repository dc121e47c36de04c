# ----------------------------------------------------------------------------
# views.mk    hand-off views and their comparison with sign-off
# ----------------------------------------------------------------------------

STAMP_FILES_views := flow/views.tcl

VIEW_DIR     := $(BUILD)/views
VIEW_INPUTS  := $(FLOW_DIR)/jb2_chip.final.odb $(STAMP_DIR)/views.md5
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift mbist

VIEW_LEF     := $(VIEW_DIR)/jb2_chip.lef
VIEW_NETLIST := $(VIEW_DIR)/jb2_chip.v $(VIEW_DIR)/jb2_chip.pg.v
VIEW_SDC     := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/jb2_chip.$(mode).sdc)
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/jb2_chip_$(corner).spef)
VIEW_LIB     := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/jb2_chip_$(corner).lib)

# One view a session: its name, log, outputs, any further settings and the
# tool, laypnr unless named. A failed session or a missing or empty output
# removes the outputs, so that the next make runs it again.
define run_view
	@mkdir -p $(VIEW_DIR)/logs
	@start=$$(date +%s); \
	 $(FLOW_ENV) VIEW=$(1) VIEW_DIR=$(VIEW_DIR) $(4) $(or $(5),$(LAYPNR)) flow/views.tcl > $(VIEW_DIR)/logs/$(2).log 2>&1 \
	   || { rm -f $(3); tail -25 $(VIEW_DIR)/logs/$(2).log; exit 1; }; \
	 echo "views: $(2) in $$(( $$(date +%s) - start )) s"
	@for file in $(3); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; rm -f $(3); exit 1; }; \
	done
endef

.PHONY: views views-compare

views: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SDC) $(VIEW_SPEF) $(VIEW_LIB)

$(VIEW_LEF): $(VIEW_INPUTS)
	$(call run_view,lef,lef,$@)

$(VIEW_NETLIST) &: $(VIEW_INPUTS)
	$(call run_view,netlist,netlist,$(VIEW_NETLIST))

$(VIEW_SDC) &: $(VIEW_INPUTS)
	$(call run_view,sdc,sdc,$(VIEW_SDC))

# Parasitics come from openroad, whose extraction gives sign-off's figures
# where laypnr's does not (tools/README.rst)
$(VIEW_DIR)/jb2_chip_%.spef: $(VIEW_INPUTS)
	$(call run_view,spef,spef_$*,$@,VIEW_CORNER=$*,$(OPENROAD))

# Timing models are characterized in openroad, one session a corner: every
# port arc is timed with the corner's parasitics and the functional
# constraints at each table point, and the model is written from those paths.
# laypnr's model writer leaves out the constraints' derates and the board's
# driving cell (tools/README.rst).
VIEW_REPORTS := $(VIEW_DIR)/reports
VIEW_ARCS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/arcs_$(corner).rpt)

.SECONDARY: $(VIEW_ARCS)

$(VIEW_REPORTS)/arcs_%.rpt: $(VIEW_DIR)/jb2_chip_%.spef $(VIEW_DIR)/jb2_chip.func.sdc $(FLOW_DIR)/jb2_chip.final.odb \
                           flow/port_timing.tcl
	@mkdir -p $(VIEW_DIR)/logs
	@start=$$(date +%s); \
	 $(FLOW_ENV) PORT_POINTS=table PORT_CORNER=$* PORT_SPEF=$(VIEW_DIR)/jb2_chip_$*.spef \
	   PORT_SDC=$(VIEW_DIR)/jb2_chip.func.sdc PORT_REPORT=$@ $(OPENROAD) flow/port_timing.tcl \
	   > $(VIEW_DIR)/logs/arcs_$*.log 2>&1 \
	   || { rm -f $@; tail -25 $(VIEW_DIR)/logs/arcs_$*.log; exit 1; }; \
	 echo "views: arcs_$* in $$(( $$(date +%s) - start )) s"

$(VIEW_DIR)/jb2_chip_%.lib: $(VIEW_REPORTS)/arcs_%.rpt $(VIEW_DIR)/jb2_chip.v flow/port_model.py flow/compare_views.py
	@python3 flow/port_model.py --report $< --netlist $(VIEW_DIR)/jb2_chip.v --output $@ \
	   || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views against sign-off
# ----------------------------------------------------------------------------

# Every port arc of the models and the parasitics against the sign-off run
# in VIEW_SIGNOFF. The port arcs are timed in openroad at the board point
# with its parasitics of each corner and the views' functional constraints,
# and that run must give sign-off's figure on every port path that its
# reports hold, and the slack that it lists at every pin under a reset's
# bound.
VIEW_SIGNOFF         ?= $(BUILD)/signoff/jb2_chip
VIEW_PORT_REPORTS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/ports_$(corner).rpt)
VIEW_COMPARE_CASES   := $(wildcard tests/cases/views_*.sed tests/cases/views_*.py)
VIEW_COMPARE_ARGS     = --signoff $(VIEW_SIGNOFF) --own $(VIEW_REPORTS)
VIEW_SLOW_LIB        := $(VIEW_DIR)/jb2_chip_slow_1p08V_125C.lib

views-compare: $(VIEW_REPORTS)/compare.rst

$(VIEW_REPORTS)/ports_%.rpt: $(VIEW_SIGNOFF)/parasitics/%.spef $(VIEW_DIR)/jb2_chip.func.sdc $(FLOW_DIR)/jb2_chip.final.odb \
                            flow/port_timing.tcl
	@mkdir -p $(VIEW_DIR)/logs
	@echo "views: port paths at $*"
	@$(FLOW_ENV) PORT_CORNER=$* PORT_SPEF=$(VIEW_SIGNOFF)/parasitics/$*.spef PORT_SDC=$(VIEW_DIR)/jb2_chip.func.sdc \
	   PORT_REPORT=$@ $(OPENROAD) flow/port_timing.tcl > $(VIEW_DIR)/logs/ports_$*.log 2>&1 \
	   || { rm -f $@; tail -25 $(VIEW_DIR)/logs/ports_$*.log; exit 1; }

# Each case in tests/cases edits the slow model, a sed script as a stream
# and a Python script as a filter, and the comparison must fail on the
# edited copy with the message that the case names
$(VIEW_REPORTS)/compare.rst: $(VIEW_SIGNOFF)/report.json $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_PORT_REPORTS) \
                             flow/compare_views.py flow/port_model.py $(VIEW_COMPARE_CASES)
	@echo "views: compare with $(VIEW_SIGNOFF)"
	@$(if $(VIEW_COMPARE_CASES),,echo "views: no bad cases in tests/cases"; exit 1;)
	@for bad in $(VIEW_COMPARE_CASES); do \
	  name=$$(basename $$bad | sed 's/\.[a-z]*$$//'); \
	  mkdir -p $(VIEW_REPORTS)/$$name; \
	  case $$bad in \
	    *.sed) sed -f $$bad $(VIEW_SLOW_LIB) > $(VIEW_REPORTS)/$$name/jb2_chip_slow_1p08V_125C.lib ;; \
	    *.py)  python3 $$bad < $(VIEW_SLOW_LIB) > $(VIEW_REPORTS)/$$name/jb2_chip_slow_1p08V_125C.lib ;; \
	  esac || { echo "views: bad case $$name wrote no model"; exit 1; }; \
	  if cmp -s $(VIEW_SLOW_LIB) $(VIEW_REPORTS)/$$name/jb2_chip_slow_1p08V_125C.lib; then \
	    echo "views: bad case $$name changed nothing"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# fails with: //p' $$bad); \
	  test -n "$$expected" || { echo "views: $$bad names no message"; exit 1; }; \
	  if python3 flow/compare_views.py $(VIEW_COMPARE_ARGS) --models $(VIEW_REPORTS)/$$name \
	       --corners slow_1p08V_125C --spef-corners > $(VIEW_REPORTS)/$$name.log 2>&1; then \
	    echo "views: bad case $$name passed"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $(VIEW_REPORTS)/$$name.log \
	    || { echo "views: bad case $$name failed otherwise:"; tail -3 $(VIEW_REPORTS)/$$name.log; exit 1; }; \
	  echo "views: bad case $$name fails: $$(grep -F "$$expected" $(VIEW_REPORTS)/$$name.log | head -1)"; \
	done
	@python3 flow/compare_views.py $(VIEW_COMPARE_ARGS) --models $(VIEW_DIR) --corners $(VIEW_CORNERS) \
	   > $@.new 2> $(VIEW_REPORTS)/compare.log || { cat $(VIEW_REPORTS)/compare.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^Sign-off port paths/,/^Port arcs/p' $@ | head -n -1
