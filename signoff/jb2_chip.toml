# ----------------------------------------------------------------------------
# jb2_chip.toml    sign-off configuration of the chip
# ----------------------------------------------------------------------------

include = "signoff/jb2_chip.limits.toml"
design  = "design.json"

# The netlist checks can be run on an earlier layout with
# -D layout_def=build/flow/jb2_chip.place.def
[files]
synth = "build/synth/jb2_chip.v"
def   = "$layout_def"
gds   = "build/flow/jb2_chip.gds"

# Release 3.2 is a full mask set, so no layer is frozen. Release 3.1's
# frozen check against release 3.0's layout stays in its own commit, and a
# metal-only change on release 3.2 adds one against release 3.2's final DEF.

# ----------------------------------------------------------------------------
# Corners: the pads' views beside the kit's cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Views: the kit's cells with its pads and bond pads
# ----------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The banks take the kit's array model behind a bench wrapper that reports
# every functional access to the testbench's check of the lane read rule.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/jb2_tb_bank_sram.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The queue SRAMs take the kit's array model behind a bench wrapper that
# can plant a read fault, so that a BIST run can show a port's fail bit.
[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/jb2_tb_queue_sram.sv"]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan flip-flops are swapped in and stitched in the layout. The scan ports
# share the data pads and stand in the RTL, so no port is added; with
# test_mode and scan_en low the pads carry their functional signals.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops and chains are added after the floorplan"

# ----------------------------------------------------------------------------
# Output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_comp_ready/pad", "u_pad_code_clk/pad", "g_code_data*.u_pad/pad", "u_pad_code_valid/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_jtag_tdo/pad"]
reason = "the 5 pF board load lies above the pads' own 2.1 pF limit, within their delay tables"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Test mode takes every reset net from rst_n alone, bypassing the
# synchronizers, and the tester holds both pad resets still through shift
# and capture.
[[crossing]]
scheme = "other"
from   = ["rst_n", "jtag_trst_n"]
modes  = ["shift"]
reason = "test-mode reset bypass, held inactive by the tester during scan"

# The tester drives the three scan clocks in phase from one source, so a
# scan pad timed against one of them is synchronous to the others too.
[[crossing]]
scheme = "other"
from   = ["comp_data*"]
modes  = ["shift"]
reason = "scan clocks driven in phase by the tester"

# spi_sclk runs only in frames and no frame may start until rst_n has been
# high for the host's lead time, so the SPI logic is released directly.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "mbist"]
reason = "spi_sclk is stopped while the SPI logic leaves reset"

# The TAP leaves reset with TMS high, as the boundary-scan standard requires,
# so it stays in Test-Logic-Reset whichever edge of jtag_tck comes first.
[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
to     = ["u_core.u_tap.*"]
modes  = ["func", "mbist", "shift"]
reason = "TAP reset released with TMS high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "jtag_trst_n", "u_core.u_resets.dp_hold*"]
modes  = ["func", "mbist"]
reason = "pad resets and the datapath reset, each released through the reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in_queue.wr_gray*", "u_core.u_in_queue.rd_gray*", "u_core.u_out_queue.wr_gray*", "u_core.u_out_queue.rd_gray*"]
reason = "Gray-coded queue pointers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.req_toggle*", "u_core.u_tap.req_toggle*", "u_core.u_mbist.comp_request*", "u_core.u_mbist.comp_done*"]
reason = "request and done toggles of the SPI, TAP and port BIST handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_regs.port_en*", "u_core.u_regs.bist_lock*", "u_core.u_mbist.busy*", "u_core.u_mbist.done*", "u_core.u_resets.u_sync_comp_dp.*"]
reason = "level controls and status: port enable, BIST lock, BIST busy and done, the port side's datapath reset"

# The TAP reads the fail bits through the mask of selected ports, which holds
# from the request until the next one.
[[crossing]]
scheme = "other"
from   = ["u_core.u_mbist.selected*"]
to     = ["u_core.u_tap.*"]
reason = "port selection that masks the fail bits, stable while they are read"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.req_write*", "u_core.u_spi.req_addr*", "u_core.u_spi.write_data*", "u_core.u_tap.select*", "u_core.u_mbist.selected*"]
reason = "request data held stable while its toggle is synchronized, and taken only when it arrives"

# A read frame requests its register at rising edge 7 of spi_sclk and loads
# the read data at edge 15 of the same frame. The eight dummy bits between
# them (400 ns at 20 MHz) cover the register side's five core_clk cycles or
# so, so rd_data has settled when it is loaded. The TAP takes the fail bits
# only once done has passed its synchronizer.
[[crossing]]
scheme = "other"
from   = ["u_core.u_regs.rd_data*", "u_core.*u_collar*.fail"]
reason = "read data settled within the read frame's eight dummy bits (400 ns) before edge 15 loads it, and sticky BIST fail bits taken after done is synchronized"

# Bits 12 and 15 of the core-side BIST select stand for port-clock ports,
# which only the port-clock controller selects, so they stay 0 from reset.
[[crossing]]
scheme = "static"
from   = ["u_core.u_mbist.core_sel[12]", "u_core.u_mbist.core_sel[15]"]
reason = "select bits that the core-side controller never sets"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# Sign-off power is taken over the peak load: the search burst of the
# workload run's full-read phase, in which every lane reads every pair of
# every candidate while the coder codes refinement pixels and both ports
# stream. The power runs of the other workloads set another run and window
# with -D (signoff/power.mk). The feed points are copied from the power grid
# stage's report of every supply pad's feeds (flow/power_grid.tcl), and
# make check-sources holds the two equal.
[vars]
layout_def = "build/flow/jb2_chip.final.def"
power_run  = "test=workload"
power_from = "full_read_peak_start_ns"
power_to   = "full_read_peak_end_ns"

[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"
sources.VDD = [["TopMetal2", 1381.00, 2472.00], ["TopMetal2", 797.00, 289.00], ["TopMetal2", 1858.00, 289.00], ["TopMetal2", 2480.00, 1452.99], ["TopMetal2", 281.00, 549.50], ["TopMetal2", 281.00, 425.00], ["TopMetal2", 281.00, 1963.49], ["TopMetal2", 281.00, 1851.99]]
sources.VSS = [["TopMetal1", 1485.52, 2452.00], ["TopMetal1", 1435.52, 2452.00], ["TopMetal1", 935.52, 309.00], ["TopMetal1", 885.52, 309.00], ["TopMetal1", 1985.52, 309.00], ["TopMetal1", 1935.52, 309.00], ["TopMetal2", 2460.00, 1479.65], ["TopMetal2", 301.00, 919.15], ["TopMetal2", 301.00, 799.59], ["TopMetal2", 301.00, 766.15], ["TopMetal2", 301.00, 856.65], ["TopMetal2", 301.00, 2333.16], ["TopMetal2", 301.00, 2213.59], ["TopMetal2", 301.00, 2180.16], ["TopMetal2", 301.00, 2270.66]]

# Clock energy of each SRAM that the timer's independent MEN, WEN and REN
# probabilities leave out, at least the largest gap of its copies on the
# peak window (signoff/sram_power.py, make check-sram-power)
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.12
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.50
macro_mw.RM_IHPSG13_2P_256x16_c2_bm_bist = 0.20

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The extra rules are left out, as at a release of over 10,000 cells
[decks]
extra_rules = false
