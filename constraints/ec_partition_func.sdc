# ec_partition, functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock core_clk

# Test controls
# test_mode is a static strap that only the tester raises, so functional
# timing holds it low.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever the core clock runs from the PLL.
set_case_analysis 0 [get_ports scan_en]
