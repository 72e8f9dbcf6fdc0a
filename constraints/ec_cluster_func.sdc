# ec_cluster, functional mode

# Clocks
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
# The core clock is made inside the PLL, so it is created on the PLL's
# output pin. Its reference clock stops there.
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock core_clk
set core_clock_source [get_pins u_pll/clk_out]

# Test controls
# test_mode is a static strap that only the tester raises, so functional
# timing holds it low and the bypass mux passes the PLL clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever the core clock runs from the PLL.
set_case_analysis 0 [get_ports scan_en]
