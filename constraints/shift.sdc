# ----------------------------------------------------------------------------
# shift.sdc    scan shift and capture constraints
# ----------------------------------------------------------------------------

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks, 25 MHz from the tester on every scanned domain
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 40.0  [get_ports core_clk]
create_clock -name comp_clk -period 40.0  [get_ports comp_clk]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

# The tester holds spi_sclk high for 30 ns of the cycle. Its chain starts on
# the falling-edge spi_miso flip-flop, which with an even duty cycle would
# take scan data and scan_en at the instant that their 20 ns input delay ends.
create_clock -name spi_sclk -period 40.0 -waveform {0.0 30.0} [get_ports spi_sclk]

# comp_clk leaves again on the east edge, as in functional mode
create_generated_clock -name code_clk -source [get_ports comp_clk] -divide_by 1 [get_ports code_clk]

source [file join $here common.sdc]

# Test mode is a static strap during scan, while scan_en stays free so that
# shift, capture and the scan enable tree are all timed
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan chains on the data pads
# ----------------------------------------------------------------------------

# Chains 0 to 11 are clocked by core_clk, chain 12 by comp_clk and chain 13 by
# spi_sclk. Each pad is timed against the clock of its chain. The tester
# drives the three clocks in phase, so paths from a pad into another domain
# are timed against the same clock.
set core_scan_in  {}
set core_scan_out {}
for {set k 0} {$k < 12} {incr k} {
  lappend core_scan_in  comp_data[$k]
  lappend core_scan_out code_data[$k]
}

set_input_delay -clock core_clk -max 20.0 [get_ports $core_scan_in]
set_input_delay -clock core_clk -min 0.0  [get_ports $core_scan_in]
set_input_delay -clock comp_clk -max 20.0 [get_ports {comp_data[12]}]
set_input_delay -clock comp_clk -min 0.0  [get_ports {comp_data[12]}]
set_input_delay -clock spi_sclk -max 20.0 [get_ports {comp_data[13]}]
set_input_delay -clock spi_sclk -min 0.0  [get_ports {comp_data[13]}]

set_output_delay -clock core_clk -max 25.0 [get_ports $core_scan_out]
set_output_delay -clock core_clk -min 0.0  [get_ports $core_scan_out]
set_output_delay -clock comp_clk -max 25.0 [get_ports {code_data[12]}]
set_output_delay -clock comp_clk -min 0.0  [get_ports {code_data[12]}]
set_output_delay -clock spi_sclk -max 25.0 [get_ports {code_data[13]}]
set_output_delay -clock spi_sclk -min 0.0  [get_ports {code_data[13]}]

# scan_en reaches the flip-flops and clock gates of all three domains
set_input_delay -clock core_clk -max 20.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0  [get_ports scan_en]

# ----------------------------------------------------------------------------
# Functional ports, captured in the capture cycle
# ----------------------------------------------------------------------------

set_input_delay -clock comp_clk -max 20.0 [get_ports {comp_data[14] comp_data[15] comp_valid}]
set_input_delay -clock comp_clk -min 0.0  [get_ports {comp_data[14] comp_data[15] comp_valid}]

set_output_delay -clock comp_clk -max 25.0 [get_ports comp_ready]
set_output_delay -clock comp_clk -min 0.0  [get_ports comp_ready]

# The code port is timed against the forwarded code_clk, as in func: the
# receiver sees that strobe, whatever the mode
set_input_delay -clock code_clk -max 20.0 [get_ports code_ready]
set_input_delay -clock code_clk -min 0.0  [get_ports code_ready]

set_output_delay -clock code_clk -max 25.0 [get_ports {code_data[14] code_data[15] code_valid}]
set_output_delay -clock code_clk -min 0.0  [get_ports {code_data[14] code_data[15] code_valid}]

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

# The crossings between the three in-phase clocks keep their bounds and lose
# their hold cut
set clocks_in_phase 1
source [file join $here crossings.sdc]
