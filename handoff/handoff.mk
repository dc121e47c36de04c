# ----------------------------------------------------------------------------
# handoff.mk    hand-off folder of a signed-off build
# ----------------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_LIST    := $(HANDOFF_WORK)/files.tsv
HANDOFF_WINDOW  := $(HANDOFF_WORK)/window.txt
HANDOFF_SIGNOFF := $(BUILD)/signoff/$(TOP)
HANDOFF_CASES   := $(wildcard tests/cases/handoff_*.sed)
MANIFEST        := python3 handoff/manifest.py

.PHONY: handoff

# ----------------------------------------------------------------------------
# Contents: make target, folder, files
# ----------------------------------------------------------------------------

# The views follow the lists of views.mk, so a view added or renamed there is
# handed off, and checked, without an edit here
HANDOFF_GROUPS := layout views report ir em trunk power activity window scan bist reset

HANDOFF_layout   = gds          .         $(FLOW_DIR)/$(TOP).gds
HANDOFF_views    = views        views     $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_LIB) $(VIEW_SDC)
HANDOFF_report   = signoff      signoff   $(HANDOFF_SIGNOFF)/report.json
HANDOFF_ir       = signoff      ir        $(foreach net,VDD VSS,$(addprefix $(HANDOFF_SIGNOFF)/ir/$(net),.log .voltage.csv .current.csv))
HANDOFF_em       = check-em     checks    $(CHECK_DIR)/em.log
HANDOFF_trunk    = check-trunk  checks    $(CHECK_DIR)/trunk.log
HANDOFF_power    = signoff      power     $(addprefix $(HANDOFF_SIGNOFF)/power/,power.log instances.tsv)
HANDOFF_activity = signoff      activity  $(addprefix $(HANDOFF_SIGNOFF)/activity/,activity.tcl run.log)
HANDOFF_window   = handoff      activity  $(HANDOFF_WINDOW)
HANDOFF_scan     = scan-sim     sims      $(addprefix $(SIM_DIR)/,scan.log scan_cut_chain.log)
HANDOFF_bist     = bist-sim     sims      $(addprefix $(SIM_DIR)/,bist.log bist_blind_collar.log)
HANDOFF_reset    = reset-x      sims      $(addprefix $(SIM_DIR)/,reset_x_rtl.log reset_x_netlist.log reset_x_irq_unreset.log)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The netlist simulations must have run on the delivered simulation netlist,
# the GDS must be the one that sign-off checked, and each report must hold
# its result
HANDOFF_NETLIST   = views/$(TOP).v
HANDOFF_SIGNED    = signoff/report.json $(TOP).gds=$(FLOW_DIR)/$(TOP).gds
HANDOFF_SIMULATED = sims/scan.log sims/bist.log sims/reset_x_netlist.log
HANDOFF_EXPECT    = $(foreach net,VDD VSS,--expect ir/$(net).log 'Worstcase IR drop') \
                    --expect checks/em.log '^(PASS|FAIL) em:' \
                    --expect checks/trunk.log '^(PASS|FAIL) trunk:' \
                    $(foreach log,$(HANDOFF_SIMULATED),--expect $(log) '^(PASS|FAIL) ')
HANDOFF_CHECK     = $(MANIFEST) check --netlist $(HANDOFF_NETLIST) --simulated $(HANDOFF_SIMULATED) \
                    --signed $(HANDOFF_SIGNED) $(HANDOFF_EXPECT)

# ----------------------------------------------------------------------------
# File list and activity window
# ----------------------------------------------------------------------------

$(HANDOFF_LIST): FORCE
	@mkdir -p $(@D)
	@$(MANIFEST) list $(foreach group,$(HANDOFF_GROUPS),--group $(HANDOFF_$(group))) > $@.new \
	  || { cat $@.new; rm -f $@.new $@; exit 1; }
	@mv $@.new $@

$(HANDOFF_WINDOW): FORCE
	@mkdir -p $(@D)
	@$(MANIFEST) window --config signoff/$(TOP).toml --activity $(HANDOFF_SIGNOFF)/activity \
	   --report $(HANDOFF_SIGNOFF)/report.json > $@.new || { cat $@.new; rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The models must pass the comparison with sign-off first, so a failing
# make views-compare stops the hand-off.
# Every bad list must be refused before the real list is checked and copied,
# so that the last line is the verdict on the real one. A refusal must come
# from the check itself, with its FAIL lines, and not from a crash.
handoff: $(VIEW_REPORTS)/compare.rst $(HANDOFF_LIST) $(HANDOFF_WINDOW) handoff/manifest.py $(HANDOFF_CASES)
	@$(if $(HANDOFF_CASES),,echo "handoff: no bad list in tests/cases"; exit 1;) \
	 for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(HANDOFF_LIST) > $(HANDOFF_WORK)/$$name.tsv || exit 1; \
	  if cmp -s $(HANDOFF_LIST) $(HANDOFF_WORK)/$$name.tsv; then echo "$$name changed nothing in the list"; exit 1; fi; \
	  if $(HANDOFF_CHECK) --list $(HANDOFF_WORK)/$$name.tsv > $(HANDOFF_WORK)/$$name.log 2>&1; then \
	    echo "$$name passed the hand-off check, which must fail it"; exit 1; \
	  elif ! grep -q "^FAIL handoff: " $(HANDOFF_WORK)/$$name.log; then \
	    echo "$$name stopped the hand-off check without a verdict"; tail -5 $(HANDOFF_WORK)/$$name.log; exit 1; \
	  else \
	    echo "$$name fails the hand-off check as it must"; grep -h "^FAIL" $(HANDOFF_WORK)/$$name.log; \
	  fi; \
	done
	@$(HANDOFF_CHECK) --list $(HANDOFF_LIST) --out $(HANDOFF_DIR)
