// Top ring node (hop 0) with the PLL control registers and the ring output register

module ec_top_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       config_rst_n,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       node_out_valid,
  output logic [7:0] node_out_data,
  input  logic       ring_return_valid,
  input  logic [7:0] ring_return_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic       pll_lock,
  output logic       pll_reset,
  output logic       soft_reset,
  output logic [5:0] pll_multiplier,
  output logic [1:0] pll_bandwidth
);

  import ec_pkg::*;

  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [1:0]  byte_position;
  logic        header_target;
  logic        packet_target;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic        reading;
  logic [15:0] read_value;
  logic [7:0]  out_byte;
  logic        write_strobe;
  logic        lock_ring;

  // Byte stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    byte_data <= ring_in_data;
    byte_position <= byte_valid ? byte_position + 2'd1 : 2'd0;
  end

  // Packet fields
  assign header_target = byte_data[2:0] == 3'd0;

  always_ff @(posedge ring_clk) begin
    if (byte_valid) begin
      case (byte_position)
        2'd0: begin
          packet_target <= header_target;
          packet_write <= byte_data[7];
        end
        2'd1: packet_address <= byte_data;
        default: ;
      endcase
    end
  end

  // Lock status
  ec_sync u_lock_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (pll_lock),
    .q     (lock_ring)
  );

  // Register reads
  always_comb begin
    case (packet_address)
      ADDR_ID:          read_value = ID_TOP;
      ADDR_PLL_CONTROL: read_value = {14'd0, soft_reset, pll_reset};
      ADDR_PLL_CONFIG:  read_value = {8'd0, pll_bandwidth, pll_multiplier};
      ADDR_TOP_STATUS:  read_value = {15'd0, lock_ring};
      default:          read_value = 16'd0;
    endcase
  end

  // Output byte
  assign reading = packet_target && !packet_write;

  always_comb begin
    case (byte_position)
      2'd0: out_byte = {byte_data[7], byte_data[6] || header_target, byte_data[5:3], byte_data[2:0] - 3'd1};
      2'd1: out_byte = byte_data;
      2'd2: out_byte = reading ? read_value[15:8] : byte_data;
      default: out_byte = reading ? read_value[7:0] : byte_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_out_valid <= 1'b0;
    end else begin
      node_out_valid <= byte_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_out_data <= out_byte;
  end

  // PLL control registers
  assign write_strobe = byte_valid && (byte_position == 2'd3) && packet_target && packet_write;

  always_ff @(posedge ring_clk) begin
    if (!config_rst_n) begin
      pll_reset <= RESET_PLL_CONTROL[0];
      soft_reset <= RESET_PLL_CONTROL[1];
    end else if (write_strobe && (packet_address == ADDR_PLL_CONTROL)) begin
      pll_reset <= byte_data[0];
      soft_reset <= byte_data[1];
    end
  end

  // The PLL configuration pins carry no timing, which holds only because
  // they change while the PLL is in reset. A write with pll_reset clear is dropped.
  always_ff @(posedge ring_clk) begin
    if (!config_rst_n) begin
      pll_multiplier <= RESET_PLL_CONFIG[5:0];
      pll_bandwidth <= RESET_PLL_CONFIG[7:6];
    end else if (write_strobe && (packet_address == ADDR_PLL_CONFIG) && pll_reset) begin
      pll_multiplier <= byte_data[5:0];
      pll_bandwidth <= byte_data[7:6];
    end
  end

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_return_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_return_data;
  end

endmodule
