// Constants shared by the cluster top and the partitions

// The top and the partition each use only part of this package
/* verilator lint_off UNUSEDPARAM */
package ec_pkg;

  // Burst and block geometry
  localparam int BINS = 2048;
  localparam int BLOCKS = 128;
  localparam int BINS_PER_BLOCK = 16;

  // Selection per symbol
  localparam int SELECT_LARGEST = 16;
  localparam int SELECT_ROTATING = 8;

  // Memory sweep after a core reset
  localparam int SWEEP_CYCLES = 256;

  // Ring nodes
  localparam int RING_HOP_BITS = 3;
  localparam int RING_NODE_DELAY = 2;

  // ID codes
  localparam logic [15:0] ID_TOP = 16'hEC00;
  localparam logic [15:0] ID_PARTITION = 16'hEC01;

  // Partition register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_MU_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_BOUND_GAIN = 8'h03;
  localparam logic [7:0] ADDR_BOUND_FLOOR = 8'h04;
  localparam logic [7:0] ADDR_BOUND_CEILING = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h11;
  localparam logic [7:0] ADDR_SHORT_BURSTS = 8'h12;
  localparam logic [7:0] ADDR_LONG_BURSTS = 8'h13;
  localparam logic [7:0] ADDR_VALID_MISMATCH = 8'h14;
  localparam logic [7:0] ADDR_LATE_SELECTIONS = 8'h15;

  // Partition register reset values
  localparam logic [15:0] RESET_CONTROL = 16'h0001;
  localparam logic [15:0] RESET_MU_SHIFT = 16'h0001;
  localparam logic [15:0] RESET_BOUND_GAIN = 16'h0006;
  localparam logic [15:0] RESET_BOUND_FLOOR = 16'h0010;
  localparam logic [15:0] RESET_BOUND_CEILING = 16'h0100;

  // Top register addresses
  localparam logic [7:0] ADDR_PLL_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PLL_CONFIG = 8'h02;
  localparam logic [7:0] ADDR_TOP_STATUS = 8'h03;

  // Top register reset values
  localparam logic [15:0] RESET_PLL_CONTROL = 16'h0000;
  localparam logic [15:0] RESET_PLL_CONFIG = 16'h004A;

endpackage
/* verilator lint_on UNUSEDPARAM */
