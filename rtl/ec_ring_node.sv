// The ring node passes every ring byte on two ring cycles later, counting the
// hop down, and serves the packets whose hop reaches it. Writes cross into
// the core domain by a toggle handshake that carries one held address and
// value at a time. The core domain keeps the counters and returns them with
// the ready bit over a second handshake that repeats continuously, and reads
// are answered from the ring's own copies. A counter write makes the ring's
// copy of that counter read 0 at once, until a handover value captured after
// the core has applied the clear has reached it.

module ec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_config_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_config_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Core-domain configuration
  output logic        adapt_enable,
  output logic [3:0]  mu_shift,
  output logic [3:0]  bound_gain,
  output logic [15:0] bound_floor,
  output logic [15:0] bound_ceiling,

  // Core-domain status and counter events
  input  logic        ready,
  input  logic        count_symbol,
  input  logic        count_short,
  input  logic        count_long,
  input  logic        count_mismatch,
  input  logic        count_late
);

  import ec_pkg::*;

  localparam int COUNTERS = 5;

  // Ring domain
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [1:0]  byte_position;
  logic        header_target;
  logic        packet_target;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic [7:0]  packet_data_high;
  logic        reading;
  logic [15:0] read_value;
  logic [7:0]  out_byte;
  logic [7:0]  read_low_byte;
  logic        write_strobe;
  logic        writable;
  logic        handshake_busy;
  logic        write_overrun;

  logic        config_request;
  logic        config_ack_ring;
  logic [7:0]  held_address;
  logic [15:0] held_data;

  logic        copy_adapt_enable;
  logic [3:0]  copy_mu_shift;
  logic [3:0]  copy_bound_gain;
  logic [15:0] copy_bound_floor;
  logic [15:0] copy_bound_ceiling;

  logic        mirror_request_ring;
  logic        mirror_ack;
  logic        mirror_ready;
  logic [15:0] mirror_counter [COUNTERS];
  logic [COUNTERS-1:0] clear_strobe;
  logic [1:0]  clear_state [COUNTERS];
  logic [COUNTERS-1:0] copy_valid;
  logic        mirror_take;

  // Core domain
  logic        config_request_core;
  logic        config_ack;
  logic        config_apply;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0] counter [COUNTERS];

  logic        mirror_request;
  logic        mirror_ack_core;
  logic        held_ready;
  logic [15:0] held_counter [COUNTERS];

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
        2'd2: packet_data_high <= byte_data;
        default: ;
      endcase
    end
  end

  // Register reads
  always_comb begin
    case (packet_address)
      ADDR_ID:              read_value = ID_PARTITION;
      ADDR_CONTROL:         read_value = {15'd0, copy_adapt_enable};
      ADDR_MU_SHIFT:        read_value = {12'd0, copy_mu_shift};
      ADDR_BOUND_GAIN:      read_value = {12'd0, copy_bound_gain};
      ADDR_BOUND_FLOOR:     read_value = copy_bound_floor;
      ADDR_BOUND_CEILING:   read_value = copy_bound_ceiling;
      ADDR_STATUS:          read_value = {14'd0, write_overrun, mirror_ready};
      ADDR_SYMBOLS:         read_value = copy_valid[0] ? mirror_counter[0] : 16'd0;
      ADDR_SHORT_BURSTS:    read_value = copy_valid[1] ? mirror_counter[1] : 16'd0;
      ADDR_LONG_BURSTS:     read_value = copy_valid[2] ? mirror_counter[2] : 16'd0;
      ADDR_VALID_MISMATCH:  read_value = copy_valid[3] ? mirror_counter[3] : 16'd0;
      ADDR_LATE_SELECTIONS: read_value = copy_valid[4] ? mirror_counter[4] : 16'd0;
      default:              read_value = 16'd0;
    endcase
  end

  // Output byte
  // The low byte of a read is held from the cycle of the high byte, so the
  // reply carries one value even when a counter copy moves between them.
  assign reading = packet_target && !packet_write;

  always_ff @(posedge ring_clk) begin
    if (byte_position == 2'd2) begin
      read_low_byte <= read_value[7:0];
    end
  end

  always_comb begin
    case (byte_position)
      2'd0: out_byte = {byte_data[7], byte_data[6] || header_target, byte_data[5:3], byte_data[2:0] - 3'd1};
      2'd1: out_byte = byte_data;
      2'd2: out_byte = reading ? read_value[15:8] : byte_data;
      default: out_byte = reading ? read_low_byte : byte_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  // Write acceptance
  assign write_strobe = byte_valid && (byte_position == 2'd3) && packet_target && packet_write;
  assign writable = ((packet_address >= ADDR_CONTROL) && (packet_address <= ADDR_BOUND_CEILING))
                 || ((packet_address >= ADDR_SYMBOLS) && (packet_address <= ADDR_LATE_SELECTIONS));
  assign handshake_busy = config_request != config_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_overrun <= 1'b0;
    end else if (write_strobe && writable && handshake_busy) begin
      write_overrun <= 1'b1;
    end
  end

  // Configuration request and the ring's copy
  always_ff @(posedge ring_clk) begin
    if (!ring_config_rst_n) begin
      config_request <= 1'b0;
      held_address <= 8'd0;
      held_data <= 16'd0;
      copy_adapt_enable <= RESET_CONTROL[0];
      copy_mu_shift <= RESET_MU_SHIFT[3:0];
      copy_bound_gain <= RESET_BOUND_GAIN[3:0];
      copy_bound_floor <= RESET_BOUND_FLOOR;
      copy_bound_ceiling <= RESET_BOUND_CEILING;
    end else if (write_strobe && writable && !handshake_busy) begin
      config_request <= !config_request;
      held_address <= packet_address;
      held_data <= {packet_data_high, byte_data};
      case (packet_address)
        ADDR_CONTROL:       copy_adapt_enable <= byte_data[0];
        ADDR_MU_SHIFT:      copy_mu_shift <= byte_data[3:0];
        ADDR_BOUND_GAIN:    copy_bound_gain <= byte_data[3:0];
        ADDR_BOUND_FLOOR:   copy_bound_floor <= {packet_data_high, byte_data};
        ADDR_BOUND_CEILING: copy_bound_ceiling <= {packet_data_high, byte_data};
        default: ;
      endcase
    end
  end

  ec_sync u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_config_rst_n),
    .d     (config_ack),
    .q     (config_ack_ring)
  );

  // Configuration apply in the core domain
  ec_sync u_config_request_sync (
    .clk   (core_clk),
    .rst_n (core_config_rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  assign config_apply = config_request_core != config_ack;

  always_ff @(posedge core_clk) begin
    if (!core_config_rst_n) begin
      config_ack <= 1'b0;
      adapt_enable <= RESET_CONTROL[0];
      mu_shift <= RESET_MU_SHIFT[3:0];
      bound_gain <= RESET_BOUND_GAIN[3:0];
      bound_floor <= RESET_BOUND_FLOOR;
      bound_ceiling <= RESET_BOUND_CEILING;
    end else if (config_apply) begin
      config_ack <= config_request_core;
      case (held_address)
        ADDR_CONTROL:       adapt_enable <= held_data[0];
        ADDR_MU_SHIFT:      mu_shift <= held_data[3:0];
        ADDR_BOUND_GAIN:    bound_gain <= held_data[3:0];
        ADDR_BOUND_FLOOR:   bound_floor <= held_data;
        ADDR_BOUND_CEILING: bound_ceiling <= held_data;
        default: ;
      endcase
    end
  end

  // Counters
  assign counter_event = {count_late, count_mismatch, count_long, count_short, count_symbol};

  for (genvar number = 0; number < COUNTERS; number++) begin : g_counter

    assign counter_clear[number] = config_apply && (held_address == ADDR_SYMBOLS + 8'(number));

    // A write clears the counter even when an event falls in the same cycle
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || counter_clear[number]) begin
        counter[number] <= 16'd0;
      end else if (counter_event[number] && (counter[number] != 16'hFFFF)) begin
        counter[number] <= counter[number] + 16'd1;
      end
    end

  end

  // Status mirror, core side
  ec_sync u_mirror_ack_sync (
    .clk   (core_clk),
    .rst_n (core_config_rst_n),
    .d     (mirror_ack),
    .q     (mirror_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_config_rst_n) begin
      mirror_request <= 1'b0;
      held_ready <= 1'b0;
      for (int number = 0; number < COUNTERS; number++) begin
        held_counter[number] <= 16'd0;
      end
    end else if (mirror_ack_core == mirror_request) begin
      mirror_request <= !mirror_request;
      held_ready <= ready;
      for (int number = 0; number < COUNTERS; number++) begin
        held_counter[number] <= counter[number];
      end
    end
  end

  // Status mirror, ring side
  ec_sync u_mirror_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_config_rst_n),
    .d     (mirror_request),
    .q     (mirror_request_ring)
  );

  assign mirror_take = mirror_request_ring != mirror_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_config_rst_n) begin
      mirror_ack <= 1'b0;
      mirror_ready <= 1'b0;
    end else if (mirror_take) begin
      mirror_ack <= mirror_request_ring;
      mirror_ready <= held_ready;
    end
  end

  // Counter copies after a clear
  // An accepted counter write makes the copy read 0 from its own packet on.
  // Rounds that the core captured before it applied the clear are still on
  // their way, so the copy waits for the core's acknowledge, skips the next
  // round, which may have been captured before it, and reads again from the
  // round after, which holds the count from after the clear.
  localparam logic [1:0] COPY = 2'd0;
  localparam logic [1:0] WAIT_ACK = 2'd1;
  localparam logic [1:0] SKIP_ROUND = 2'd2;
  localparam logic [1:0] WAIT_COUNT = 2'd3;

  for (genvar number = 0; number < COUNTERS; number++) begin : g_mirror

    assign clear_strobe[number] = write_strobe && !handshake_busy
                               && (packet_address == ADDR_SYMBOLS + 8'(number));
    assign copy_valid[number] = clear_state[number] == COPY;

    always_ff @(posedge ring_clk) begin
      if (!ring_config_rst_n) begin
        clear_state[number] <= COPY;
      end else if (clear_strobe[number]) begin
        clear_state[number] <= WAIT_ACK;
      end else begin
        case (clear_state[number])
          WAIT_ACK:   if (!handshake_busy) clear_state[number] <= SKIP_ROUND;
          SKIP_ROUND: if (mirror_take) clear_state[number] <= WAIT_COUNT;
          WAIT_COUNT: if (mirror_take) clear_state[number] <= COPY;
          default: ;
        endcase
      end
    end

    always_ff @(posedge ring_clk) begin
      if (!ring_config_rst_n) begin
        mirror_counter[number] <= 16'd0;
      end else if (mirror_take && ((clear_state[number] == COPY) || (clear_state[number] == WAIT_COUNT))) begin
        mirror_counter[number] <= held_counter[number];
      end
    end

  end

endmodule
