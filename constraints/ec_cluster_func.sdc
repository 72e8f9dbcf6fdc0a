# ec_cluster, functional mode

# Clocks
create_clock -name pll_ref_clk -period 10000 [get_ports pll_ref_clk]
# The core clock is made inside the PLL, so it is created on the PLL's
# output pin. Its reference clock stops there.
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set core_domain_clock core_clk
set core_clock_source [get_pins u_pll/clk_out]

# Clock switch
# Before lock, and while the PLL is held in reset, the switch passes the
# reference to the whole core tree. The reference is a tenth of the core's
# rate over the same tree below the switch, so setup is covered by the
# 1 GHz timing and hold is the same, and the forwarded clocks come from
# that tree too. Functional timing therefore cuts the reference gate's
# clock arc. The testbench checks the hand-overs in every run: no high or
# low phase of the forwarded clock under 500 ps, but for the one PLL pulse
# that a falling rst_n may cut.
set_disable_timing -from CLK -to GCLK [get_cells u_clock_switch.u_reference_gate.u_icg]

# Test controls
# test_mode is a static strap that only the tester raises, so functional
# timing holds it low and the bypass mux passes the PLL clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever the core clock runs from the PLL.
set_case_analysis 0 [get_ports scan_en]
