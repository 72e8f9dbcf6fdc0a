# Implementation side of the partition's sign-off
include = "signoff/ec_partition.limits.toml"
design = "designs/ec_partition.json"

[files]
synth = "build/ec_partition/1_synth.v"
odb = "build/ec_partition/final.odb"
gds = "build/ec_partition/final.gds"

# Modes
# Every mode reads the level's common SDC, which sources the mode's own
# file by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/ec_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_partition.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ec_partition.sdc"]

# Port budgets
# The delay outside the partition, from the mean clock arrival, for the
# farthest of the four placements.
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "ref_*"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "sel_*"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "norm_grant"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "norm_req"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "norm_valid"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "norm_data"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out"
modes = ["shift", "capture"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64_model.v"]

# The partition is tested inside the cluster's bench, whose RTL holds the PLL.
[[macro]]
name = "ec_pll"
model = ["views/ec_pll_model.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request", "u_ring_node.config_ack", "u_ring_node.mirror_request", "u_ring_node.mirror_ack"]
reason = "toggles of the configuration and status handshakes, each into an ec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address", "u_ring_node.held_data"]
reason = "held by the ring node until the core domain sees the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_ready", "u_ring_node.held_counter"]
reason = "held by the core domain until the ring domain sees the synchronized status toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n", "core_rst_n"]
reason = "asynchronous resets, each released through ec_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "ring_rst_n", "core_rst_n"]
reason = "with test_mode high the reset synchronizers are bypassed and the tester changes the resets only between test clock edges"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"
