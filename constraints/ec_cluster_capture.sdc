# ec_cluster, scan capture

# Clocks
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock test_clk
set core_clock_source [get_ports test_clk]

# Clock switch
# The bypass mux passes test_clk, so neither branch of the clock switch
# clocks a core register. Both gates' clock arcs are cut so that
# pll_ref_clk, which also passes the PLL's own arc, does not reach the core
# registers as a second clock.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_switch.u_reference_gate.u_icg]
set_disable_timing -from CLK -to GCLK [get_cells u_clock_switch.u_pll_gate.u_icg]

# Test controls
# test_mode is a static strap, high for the whole test session, so the
# bypass mux passes test_clk to the core domain.
set_case_analysis 1 [get_ports test_mode]
# Capture is timed with every scan mux on its functional input.
set_case_analysis 0 [get_ports scan_en]
