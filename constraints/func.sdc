# ----------------------------------------------------------------------------
# func.sdc    functional mode constraints
# ----------------------------------------------------------------------------

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.0   [get_ports core_clk]
create_clock -name comp_clk -period 10.0  [get_ports comp_clk]
create_clock -name spi_sclk -period 50.0  [get_ports spi_sclk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

# comp_clk leaves again on the east edge as the strobe of code_data
create_generated_clock -name code_clk -source [get_ports comp_clk] -divide_by 1 [get_ports code_clk]

source [file join $here common.sdc]

# Scan and test muxes stay in their functional state in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Component port, north edge
# ----------------------------------------------------------------------------

set_input_delay -clock comp_clk -max 4.5 [get_ports {comp_data[*] comp_valid}]
set_input_delay -clock comp_clk -min 0.0 [get_ports {comp_data[*] comp_valid}]

# comp_data[0] to [13] also carry scan data, each to the head of its chain
# through an AND gate with test_mode, which is held low here: no scan path
# leaves these pads in this mode.

# The output pad alone takes about 3.4 ns with the board load
set_output_delay -clock comp_clk -max 2.0 [get_ports comp_ready]
set_output_delay -clock comp_clk -min 0.0 [get_ports comp_ready]

# ----------------------------------------------------------------------------
# Code port, east edge, against the forwarded code_clk
# ----------------------------------------------------------------------------

set_output_delay -clock code_clk -max 5.0 [get_ports {code_data[*] code_valid}]
set_output_delay -clock code_clk -min 0.0 [get_ports {code_data[*] code_valid}]

set_input_delay -clock code_clk -max 4.5 [get_ports code_ready]
set_input_delay -clock code_clk -min 0.0 [get_ports code_ready]

# ----------------------------------------------------------------------------
# Host port, south edge
# ----------------------------------------------------------------------------

set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0  [get_ports {spi_mosi spi_cs_n}]

# spi_miso is launched on a falling edge and the host samples it on the next
set_output_delay -clock spi_sclk -clock_fall -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -clock_fall -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Test access port, south edge
# ----------------------------------------------------------------------------

set_input_delay -clock jtag_tck -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0  [get_ports {jtag_tms jtag_tdi}]

# jtag_tdo changes on the falling edge and is sampled on the next rising one
set_output_delay -clock jtag_tck -max 25.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0  [get_ports jtag_tdo]

# The four clocks run apart, so every crossing keeps its hold cut
set clocks_in_phase 0
source [file join $here crossings.sdc]
