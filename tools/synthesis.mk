# ----------------------------------------------------------------------------
# synthesis.mk    synthesis of jb2_chip with gatesyn
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_THREADS := 4

# Fewest registers behind an inferred clock gate (doc/specification.rst)
SYNTH_GATE_BITS := 4
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MACROS   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SDC_FILES     := $(wildcard constraints/*.sdc)

synth: $(SYNTH_DIR)/$(TOP).v

# The script takes its inputs from the environment and writes the netlist,
# the stages for equivalence and the reports into SYNTH_OUT.
STAMP_FILES_synth := tools/synth.tcl tools/synthesis.mk design.json $(RTL_FILES) $(SDC_FILES)

$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth.md5
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_MACROS="$(SRAM_MACROS)" SYNTH_SDC=constraints/func.sdc \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001\|SEQ-011" $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/clock_gates.txt

$(SYNTH_DIR)/ref.v: $(SYNTH_DIR)/$(TOP).v ;
