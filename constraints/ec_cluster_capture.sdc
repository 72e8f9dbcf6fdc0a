# ec_cluster, scan capture

# Clocks
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock test_clk
set core_clock_source [get_ports test_clk]

# Test controls
# test_mode is a static strap, high for the whole test session, so the
# bypass mux passes test_clk to the core domain.
set_case_analysis 1 [get_ports test_mode]
# Capture is timed with every scan mux on its functional input.
set_case_analysis 0 [get_ports scan_en]
