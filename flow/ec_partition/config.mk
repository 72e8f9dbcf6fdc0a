# ec_partition, one channel's echo canceller

export PLATFORM = asap7
export DESIGN_NAME = ec_partition
export DESIGN_NICKNAME = ec_partition

# Synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_wrappers.tcl
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE :=
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Views read by the placement stages
export VIEW_LEFS = $(ADDITIONAL_LEFS)
export VIEW_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
export FLOORPLAN_DIE_HEIGHT = 112.32
# Width fixed at RTL freeze (run P3); the top is built around it.
export FLOORPLAN_DIE_WIDTH = 87.912
export FLOORPLAN_GROWTH = 1.14
export FLOORPLAN_UTILISATION = 0.565
export FLOORPLAN_CORE_MARGIN = 1.08

# Macros
export MACRO_PAIR_CHANNEL = 8.0
export MACRO_MOUTH_DEPTH = 6.0

# Pins
export PIN_LAYER = M4

# Taps
export TAP_DISTANCE = 25
export TAP_HALO_X = 1.08
# A halo of four rows above and below a macro also clears the short rows
# between the statistics memory and the banks, which sit far from the straps.
export TAP_HALO_Y = 1.08

# Power grid
export PDN_RAIL_PITCH = 0.54
export PDN_M5_PITCH = 2.7
export PDN_M6_PITCH = 5.4

# Scan
export SCAN_CORE_PORTS = 0 1
export SCAN_RING_PORTS = 2
export SCAN_ROW_HEIGHT = 5.4

# Placement
export PLACE_DENSITY = 0.62
export PLACE_PAD = 1
export PLACE_TOP_LAYER = M6
export PLACE_STRICT_CHECKS = 1

# Repair
export REPAIR_SETUP_MARGIN = 20
export REPAIR_MAX_UTILIZATION = 75
export REPAIR_TOP_LAYER = M6

# Detailed placement
export DETAIL_IR_NETS = VDD VSS
export DETAIL_TOP_LAYER = M6

# Clock tree
export CTS_MODE = func
export CTS_TOP_LAYER = M6
export CTS_DETACH_MASTERS = fakeram*
export CTS_DETACH_PIN = clk
export CTS_FORWARDED_PORTS = 
export CTS_FORWARD_BUFFER = BUFx6f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
# Leaf clusters 40 um across left leaf delays from 21 to 50 ps, and the
# late end held the statistics write registers, which are port registers.
export CTS_CLUSTER_DIAMETER = 20
export CTS_SETUP_MARGIN = 10
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so the block keeps 10 ps beyond the 8 ps uncertainty.
export CTS_HOLD_MARGIN = 10
export CTS_MAX_UTILIZATION = 75

# Global routing
export GROUTE_TOP_LAYER = M6
export GROUTE_ADJUST_LOW = 0.30
export GROUTE_ADJUST_HIGH = 0.20
export GROUTE_SETUP_MARGIN = 5
export GROUTE_HOLD_MARGIN = 10
export GROUTE_MAX_UTILIZATION = 75

# Detailed routing
export DROUTE_TOP_LAYER = M6
export DROUTE_END_ITERATION = 64

# ECO on the routed database
# The level is routed again after the ECO, which moved slack by up to 10 ps
# in run P3, so the repair keeps margins above that.
export ECO_TOP_LAYER = M6
export ECO_SRAM_MASTERS = fakeram*
export ECO_SRAM_CLOCK_PIN = clk
export ECO_FORWARDED_PORTS = 
export ECO_REPAIR_DESIGN = 0
export ECO_SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 12
export ECO_ROUTE_END_ITERATION = 64

# Fill
# Each Vt flavour needs fill of its own implant.
export FINAL_FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5))
export FINAL_GDS_ALLOW_EMPTY = fakeram.*
