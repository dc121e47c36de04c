# ----------------------------------------------------------------------------
# equivalence.mk    RTL against a netlist with eqcheck
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with every input copied one level down.
EQ_DIR     := $(realpath $(BUILD))/eq
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_LIBS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# eqcheck keeps a cell marked pad_cell as a box and leaves its core-side pin
# free, so scan_en and test_mode held at their ports would not reach the scan
# flip-flops and output multiplexers of a stitched netlist. The pads' copy of
# the library drops that mark, and every pad is read by its own function
# (p2c = pad, pad = c2p) in both designs. The job's budget_wall_s ends the
# search, and timeout also ends a run that hangs outside it.
eq: $(EQ_NETLIST) $(SYNTH_DIR)/ref.v tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in/lib
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQ_DIR)/in/
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	cp $(EQ_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EQ_DIR)/in/lib/cells.lib
	sed '/pad_cell : true;/d' $(EQ_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > $(EQ_DIR)/in/lib/pads.lib
	cp $(EQ_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(EQ_DIR)/in/lib/sram_1p512x64.lib
	cp $(EQ_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(EQ_DIR)/in/lib/sram_2p512x32.lib
	cp $(EQ_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib $(EQ_DIR)/in/lib/sram_2p256x16.lib
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && { timeout 900 eqcheck --config job.yaml > run.txt 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status; }
