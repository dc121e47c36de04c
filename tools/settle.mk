# ----------------------------------------------------------------------------
# settle.mk    synchronizer settling time on laypnr
# ----------------------------------------------------------------------------

# The routed DEF of SETTLE_BUILD with the slow parasitics of its sign-off
# folder, both copied into this build first, timed in func at the slow corner
SETTLE_BUILD   ?= $(BUILD)
SETTLE_SIGNOFF ?= $(SETTLE_BUILD)/signoff/$(TOP)
SETTLE_DIR     := $(BUILD)/settle
SETTLE_TABLE   := $(SETTLE_DIR)/settle.txt
SETTLE_SPEF    := $(SETTLE_DIR)/slow_1p08V_125C.spef

.PHONY: settle settle-cases

settle: $(SETTLE_TABLE)

$(SETTLE_TABLE): char/settle.tcl flow/corners.tcl constraints/func.sdc
	@mkdir -p $(SETTLE_DIR)/flow
	cp $(SETTLE_BUILD)/flow/$(TOP).final.def $(SETTLE_DIR)/flow/$(TOP).final.def
	cp $(SETTLE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(SETTLE_SPEF)
	FLOW_BUILD=$(SETTLE_DIR)/flow SETTLE_SPEF=$(SETTLE_SPEF) SETTLE_OUT=$@ \
	  laypnr -exit -no_splash -threads 4 char/settle.tcl > $(SETTLE_DIR)/settle.log 2>&1 \
	  || { tail -5 $(SETTLE_DIR)/settle.log; exit 1; }
	@tail -1 $(SETTLE_DIR)/settle.log

# The SPEF without the net between the stages of u_resets.u_sync_core_dp
# must stop the timing of the pairs
SETTLE_CASE := $(SETTLE_DIR)/cases/mtbf_wire_removed

settle-cases: $(SETTLE_TABLE) tests/cases/mtbf_wire_removed.awk
	@mkdir -p $(SETTLE_DIR)/cases
	awk -f tests/cases/mtbf_wire_removed.awk $(SETTLE_SPEF) > $(SETTLE_CASE).spef
	@if FLOW_BUILD=$(SETTLE_DIR)/flow SETTLE_SPEF=$(SETTLE_CASE).spef SETTLE_OUT=$(SETTLE_CASE).txt \
	     laypnr -exit -no_splash -threads 4 char/settle.tcl > $(SETTLE_CASE).log 2>&1; then \
	  echo "mtbf_wire_removed passed settle.tcl, which must refuse it"; exit 1; \
	elif ! grep -q "no parasitics for net u_core.u_resets.u_sync_core_dp.stage1 " $(SETTLE_CASE).log; then \
	  echo "mtbf_wire_removed failed settle.tcl for another reason"; tail -5 $(SETTLE_CASE).log; exit 1; \
	else \
	  echo "mtbf_wire_removed is refused by settle.tcl as it must be"; grep "no parasitics" $(SETTLE_CASE).log; \
	fi
