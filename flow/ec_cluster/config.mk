# ec_cluster, four partitions around the spine

export PLATFORM = asap7
export DESIGN_NAME = ec_cluster
export DESIGN_NICKNAME = ec_cluster

# Synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = ec_partition
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_wrappers.tcl
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE :=
export ADDITIONAL_LEFS = views/ec_pll.lef
# The SRAM views are read only so that the partition's wrappers elaborate.
export ADDITIONAL_LIBS = views/ec_pll_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Views read by the placement stages
# The top is built on the routed partition's views, or on the placed
# partition's abstract with PARTITION_VIEWS = abstract (as in CI).
export VIEW_LEFS = build/ec_partition/$(PARTITION_VIEWS)/ec_partition.lef views/ec_pll.lef
export VIEW_LIBS = build/ec_partition/$(PARTITION_VIEWS)/ec_partition_CORNER.lib views/ec_pll_CORNER.lib

# Floorplan
export FLOORPLAN_SPINE_WIDTH = 70.2
export FLOORPLAN_EDGE_CHANNEL = 8.64
export FLOORPLAN_PARTITION_GAP = 4.32
export FLOORPLAN_GROWTH = 1.3
export FLOORPLAN_CORE_MARGIN = 1.08

# Macros
export MACRO_PLL_LIFT = 10.0
export MACRO_PLL_KEEPOUT = 10.0

# Pins
export PIN_LAYER = M5

# Taps
export TAP_DISTANCE = 25
export TAP_HALO_X = 1.08
export TAP_HALO_Y = 0.54

# Power grid
export PDN_RAIL_PITCH = 0.54
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4
export PDN_M7_PITCH = 10.8
export PDN_PARTITION_M7_PITCH = 2.16
export PDN_PLL_M7_PITCH = 3.0

# Scan
export SCAN_CORE_PORTS = 12
export SCAN_RING_PORTS = 13
export SCAN_ROW_HEIGHT = 5.4

# Placement
export PLACE_DENSITY = 0.55
export PLACE_PAD = 1
export PLACE_TOP_LAYER = M7
export PLACE_STRICT_CHECKS = 1

# Repair
export REPAIR_SETUP_MARGIN = 20
export REPAIR_MAX_UTILIZATION = 75
export REPAIR_TOP_LAYER = M7

# Detailed placement
export DETAIL_IR_NETS = 
export DETAIL_TOP_LAYER = M7

# Clock tree
# The tree builder clocks the top's registers only. Each partition clock
# pin and each forwarded clock port then gets its own buffer, tapped where
# its arrival (plus the partition's insertion delay from its Liberty view)
# meets the registers' mean arrival within CTS_BALANCE_TOLERANCE ps. Times
# are in ps and distances in um.
export CTS_MODE = shift
export CTS_MODE_CASE_PINS = u_pll/clk_out
export CTS_TOP_LAYER = M7
export CTS_DETACH_MASTERS =
export CTS_DETACH_PIN = clk
export CTS_BLOCK_MASTERS = ec_partition
export CTS_BLOCK_CLOCK_PINS = core_clk ring_clk
export CTS_BLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# The partition's port registers sit later in its tree than the midpoint of
# its Liberty clock tree paths (211 ps after the pin against 197 ps at SS in
# the flat run of T5), and flat timing holds them to the top's mean, so the
# partition counts 14 ps more.
export CTS_BLOCK_INSERTION_OFFSET = 14
export CTS_DELAY_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_DELAY_MARGIN = 20
export CTS_BALANCE_TOLERANCE = 4
export CTS_TAP_REACH = 120
export CTS_LEAF_REACH = 20
# Sign-off's limit on clock-pin slew, judged at TT after the stage
export CTS_CLOCK_SLEW_LIMIT = 60
export CTS_FORWARDED_PORTS = core_clk_south core_clk_north
export CTS_FORWARD_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_SETUP_MARGIN = 10
export CTS_HOLD_MARGIN = 5
export CTS_MAX_UTILIZATION = 75

# Global routing
export GROUTE_TOP_LAYER = M7
export GROUTE_ADJUST_LOW = 0.30
export GROUTE_ADJUST_HIGH = 0.20
export GROUTE_SETUP_MARGIN = 5
export GROUTE_HOLD_MARGIN = 5
export GROUTE_MAX_UTILIZATION = 75
# Repair leaves 20% below the slew and capacitance limits and splits wires
# longer than 70 um (in um), because the stream nets that cross to the south
# stations extract slower than global routing estimates them.
export GROUTE_SLEW_MARGIN = 20
export GROUTE_CAP_MARGIN = 20
export GROUTE_MAX_WIRE_LENGTH = 70

# Detailed routing
export DROUTE_TOP_LAYER = M7
export DROUTE_END_ITERATION = 64

# ECO on the routed database
export ECO_TOP_LAYER = M7
export ECO_SRAM_MASTERS = 
export ECO_SRAM_CLOCK_PIN = clk
export ECO_FORWARDED_PORTS = core_clk_south core_clk_north
# repair_design in the ECO judged the buffers it added on nets without
# extracted parasitics, and the rerouted top then missed an output by 232 ps
# and slew on 21 pins (run T3), so it is left off.
export ECO_REPAIR_DESIGN = 0
export ECO_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 12
export ECO_ROUTE_END_ITERATION = 64

# Post-route fixes (15_fix)
# Top port registers more than this (ps) before their mean at SS move
# their clock pin; the flat check allows 30 ps, and placement estimates
# and the partitions' own port registers take the rest.
export FIX_PORT_TOLERANCE = 15
export FIX_HOLD_MARGIN = 10
# A delay cell's gain in hold at FF, as a share of its gain at SS on
# estimates, and the threads of the FF session
export FIX_HOLD_FF_RATIO = 0.5
export FIX_HOLD_THREADS = 4
export FIX_HOLD_MODES = func shift capture
# Endpoints within this (ps) of a hold miss at FF get a delay cell, but for
# the synchronizer stages named here
export FIX_HOLD_FF_MARGIN = 5
export FIX_HOLD_SKIP = *_stage*
export FIX_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export FIX_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
export FIX_TOP_LAYER = M7
# Partition clock pins more than FIX_BLOCK_TOLERANCE (ps) before the latest
# pin of their name at SS get their sink buffer resized, or a buffer after
# it. Only core_clk has port registers in the partitions.
export FIX_BLOCK_CLOCK_PINS = core_clk
export FIX_BLOCK_TOLERANCE = 2
export FIX_BLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export FIX_BLOCK_DELAYS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export FIX_MARKER_REPORT = build/ec_cluster/reports/eco_drc.rpt
export FIX_ROUTE_END_ITERATION = 64

# Fill
# Each Vt flavour needs fill of its own implant.
export FINAL_FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))
export FINAL_GDS_ALLOW_EMPTY = fakeram.*|ec_pll
export FINAL_GDS_EXTRA = build/ec_partition/views/ec_partition.gds
