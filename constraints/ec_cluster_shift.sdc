# ec_cluster, scan shift

# Clocks
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock test_clk
set core_clock_source [get_ports test_clk]

# PLL and clock switch
# test_mode holds the PLL in reset, which holds its output low and the
# switch's PLL branch in its clear, and the bypass mux passes test_clk. The
# PLL output is therefore held at 0. Neither gate of the switch clocks a
# core register here, so both have their clock arcs cut, because the
# constant alone does not keep pll_ref_clk off the core registers in the
# timer's clock checks.
set_case_analysis 0 [get_pins u_pll/clk_out]
set_disable_timing -from CLK -to GCLK [get_cells u_clock_switch.u_reference_gate.u_icg]
set_disable_timing -from CLK -to GCLK [get_cells u_clock_switch.u_pll_gate.u_icg]

# Test controls
# test_mode is a static strap, high for the whole test session, so the
# bypass mux passes test_clk to the core domain.
set_case_analysis 1 [get_ports test_mode]
# Shift is timed with every scan mux on its scan input.
set_case_analysis 1 [get_ports scan_en]
