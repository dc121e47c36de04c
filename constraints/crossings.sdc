# ----------------------------------------------------------------------------
# crossings.sdc    clock crossings and asynchronous ports
# ----------------------------------------------------------------------------

# Flip-flops of each clock. The SRAMs are left out because a two-port macro
# belongs to two clocks, and its pins keep the checks of their own port.
set core_flops [get_cells -filter "is_memory == 0" [all_registers -clock core_clk]]
set comp_flops [get_cells -filter "is_memory == 0" [all_registers -clock comp_clk]]
set spi_flops  [get_cells -filter "is_memory == 0" [all_registers -clock spi_sclk]]
set jtag_flops [get_cells -filter "is_memory == 0" [all_registers -clock jtag_tck]]

# The four clocks are asynchronous to each other. Each crossing is bounded
# from the launching flip-flop to whatever the other clock captures, so that
# a synchronizer sees at most one period of skew between bits, and its hold
# check is cut because the edges have no fixed relation. Paths from ports
# keep their budgets.

# In shift mode the tester pulses core_clk, comp_clk and spi_sclk together
# (clocks_in_phase, set by the file that sources this one), so a capture
# pulse launches and captures on all three at once. Hold between them is
# then timed and repaired, and only the jtag_tck crossings keep their cut.

# Core and port clocks: queue pointers, forwarded resets, port BIST
set_max_delay 8.0 -ignore_clock_latency -from $core_flops -to [get_clocks comp_clk]
set_max_delay 8.0 -ignore_clock_latency -from $comp_flops -to [get_clocks core_clk]
if {!$clocks_in_phase} {
  set_false_path -hold -from $core_flops -to [get_clocks comp_clk]
  set_false_path -hold -from $comp_flops -to [get_clocks core_clk]
}

# Core and SPI clocks: request toggle with its held address and data, read data
set_max_delay 8.0 -ignore_clock_latency -from $spi_flops -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from $core_flops -to [get_clocks spi_sclk]
if {!$clocks_in_phase} {
  set_false_path -hold -from $spi_flops -to [get_clocks core_clk]
  set_false_path -hold -from $core_flops -to [get_clocks spi_sclk]
}

# Core and TAP clocks: BIST request toggle with its held select, status
set_max_delay 8.0 -ignore_clock_latency -from $jtag_flops -to [get_clocks core_clk]
set_false_path -hold                    -from $jtag_flops -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from $core_flops -to [get_clocks jtag_tck]
set_false_path -hold                    -from $core_flops -to [get_clocks jtag_tck]

# Asynchronous resets reach the reset synchronizers, and in test mode every
# clear pin, at any time. They are bounded from the pad with no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold                    -from [get_ports {rst_n jtag_trst_n}]

# The interrupt is a level read by software at any time, so it is only
# bounded from its register to the pad.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold                    -to [get_ports irq]
