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

.PHONY: settle

settle: $(SETTLE_TABLE)

$(SETTLE_TABLE): char/settle.tcl flow/corners.tcl constraints/func.sdc
	@mkdir -p $(SETTLE_DIR)/flow
	cp $(SETTLE_BUILD)/flow/$(TOP).final.def $(SETTLE_DIR)/flow/$(TOP).final.def
	cp $(SETTLE_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(SETTLE_SPEF)
	FLOW_BUILD=$(SETTLE_DIR)/flow SETTLE_SPEF=$(SETTLE_SPEF) SETTLE_OUT=$@ \
	  laypnr -exit -no_splash -threads 4 char/settle.tcl > $(SETTLE_DIR)/settle.log 2>&1 \
	  || { tail -5 $(SETTLE_DIR)/settle.log; exit 1; }
	@tail -1 $(SETTLE_DIR)/settle.log
