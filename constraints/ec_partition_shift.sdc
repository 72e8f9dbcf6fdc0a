# ec_partition, scan shift

# Clocks
# In test modes the top drives core_clk from the test clock through its bypass mux.
create_clock -name test_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock test_clk

# Test controls
# test_mode is a static strap, high for the whole test session.
set_case_analysis 1 [get_ports test_mode]
# Shift is timed with every scan mux on its scan input.
set_case_analysis 1 [get_ports scan_en]
