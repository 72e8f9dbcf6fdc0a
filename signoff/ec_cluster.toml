# Implementation side of the cluster's sign-off
include = ["signoff/ec_cluster.limits.toml", "signoff/ec_cluster.bumps.toml"]

[files]
synth = "build/ec_cluster/1_synth.v"
odb = "build/ec_cluster/final.odb"
gds = "build/ec_cluster/final.gds"

# Modes
# Every mode reads the level's common SDC, which sources the mode's own
# file by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/ec_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_cluster.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ec_cluster.sdc"]

# The tester keeps the PLL reference running in test modes, so the lock
# synchronizers stay clocked there too.
[[timing.clock]]
name = "pll_ref_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The forwarded clocks are the core clock at the cluster's pins, so they
# take its limits.
[[timing.clock]]
name = "core_clk_south"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk_north"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in test modes
# The functional budgets stand, timed on the test clock.
[[timing.port]]
name = "rx*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ref*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "out*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64_model.v"]

[[macro]]
name = "ec_pll"
lef = "views/ec_pll.lef"
lib = { slow = "views/ec_pll_ss.lib", typical = "views/ec_pll_tt.lib", fast = "views/ec_pll_ff.lib" }
model = ["views/ec_pll_model.sv"]

# The partition is simulated at the top from its own final netlist, the
# hardened block that the top places. Its RTL does not serve there: its reset
# synchronizers are RTL flip-flops whose asynchronous reset is low from time
# zero, which Verilator takes as no edge, so they keep their random start
# value up to the first core edge, and the coefficient store's assertion
# samples that edge (the synthesized top with the partition's RTL failed 4 of
# 12 runs from three of four starts; with this model all 12 pass).
[[macro]]
name = "ec_partition"
model = ["build/ec_partition/views/ec_partition.v"]
lef = "build/ec_partition/views/ec_partition.lef"
gds = "build/ec_partition/views/ec_partition.gds"
lib = { slow = "build/ec_partition/views/ec_partition_ss.lib", typical = "build/ec_partition/views/ec_partition_tt.lib", fast = "build/ec_partition/views/ec_partition_ff.lib" }

# Crossings
# The handshakes between the ring and core domains lie inside the
# partitions and are listed in their own configuration. The top's core
# registers sit behind the clock switch and form one domain on core_clk and
# pll_ref_clk.
[[crossing]]
scheme = "other"
from = ["u_clock_switch.pll_allowed"]
to = ["u_clock_switch.u_pll_gate*"]
reason = "the PLL branch's qualifier, launched on the reference, is the second enable of the branch's clock gate; it rises only at the edge where the reference gate closes, a reference cycle before the request, while the branch's two flops on the PLL clock hold the gate's enable low, and it falls only at an edge where the PLL reset pin has held the PLL output low and cleared those flops, so it never changes the gate's enable near a PLL edge (the bench's lock drops at 25 phases of the PLL clock check this)"

# The qualifier's clear is the PLL reset pin, which carries rst_n
# unsynchronized (design review, Lock term of the PLL gate, F5).
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_clock_switch.pll_allowed"]
reason = "rst_n reaches the PLL branch's qualifier through the PLL reset pin (!rst_n || test_mode || pll_hold), whose high level clears it at the next reference edge; a fall of rst_n can land at that edge, but the pin then holds the PLL output low, so the gate's clock stays low, and forces the branch's active term low ahead of the selected synchronizer, so neither takes the qualifier before it settles; rst_n stays low at least 120 ns, twelve reference edges, each of which clears it again; a rise of rst_n leaves the qualifier low, since it can rise only once the PLL has locked, at least 32 reference cycles later"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "PLL lock, into an ec_sync in the ring domain; the switch's state machine runs on the PLL's own reference clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.soft_reset"]
reason = "soft reset bit, into an ec_sync on the core clock ahead of the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["pll_stop"]
reason = "the ring's PLL stop, into the clock switch's two-stage synchronizer on the reference"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.pll_request", "u_clock_switch.pll_enable", "u_clock_switch.core_run"]
reason = "clock switch hand-over: the request into two flops on the PLL clock, the PLL branch's state back into two flops on the reference, and the run request into the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.pll_hold"]
to = ["u_pll_hold_sync.*"]
reason = "PLL held in reset, into an ec_sync in the ring domain that lets the configuration pins load"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.pll_hold"]
to = ["u_clock_switch.pll_first_stage", "u_clock_switch.pll_enable"]
reason = "the PLL reset pin clears the switch's PLL branch while the PLL holds its output low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
reason = "resets into the partitions, each synchronized there by ec_reset_sync and checked in the partition's own crossings"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each released through a reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "ring_rst_n"]
reason = "with test_mode high the reset synchronizers are bypassed, the soft reset is masked, and the tester changes the resets only between test clock edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "with scan_en held low the partitions' scan inputs reach no flop's data, and the chains shift only in the test modes"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# Power
# The feed points stand in signoff/ec_cluster.bumps.toml, written by
# `make bumps` from the top's grid: VDD and VSS on the M7 straps under each
# core bump, 30 um apart per rail, and one point each for VDD_PLL and
# VSS_PLL on the PLL's own straps at its dedicated bumps.
[power]
mode = "func"
