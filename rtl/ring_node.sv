// ============================================================================
// ring_node.sv  Control ring node, registers and coefficient crossing
// ============================================================================

module ring_node #(
  parameter int MULTIPLIERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        coef_request,
  output logic        coef_kind,
  output logic [5:0]  coef_index,
  output logic [27:0] coef_data,
  input  logic        coef_ack,
  output logic        ring_ready,

  input  logic        core_coef_dropped,
  input  logic        core_packet_error,
  input  logic        core_pass_active
);

  localparam logic [7:0]  ADDRESS_IDENT      = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH    = 8'h01;
  localparam logic [7:0]  ADDRESS_COEF_INDEX = 8'h02;
  localparam logic [7:0]  ADDRESS_COEF_DATA  = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h04;
  localparam logic [31:0] IDENT_VALUE        = {24'h445746, 8'(MULTIPLIERS)};

  localparam logic KIND_COEF  = 1'b0;
  localparam logic KIND_CLEAR = 1'b1;

  logic        ack_sync;
  logic        coef_dropped_sync;
  logic        packet_error_sync;
  logic        pass_active_sync;

  logic [2:0]  position;
  logic        frame_addressed;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [31:0] read_value;
  logic [23:0] write_low;
  logic [31:0] write_value;
  logic        write_strobe;
  logic [31:0] register_value;
  logic [7:0]  out_byte;

  logic [31:0] scratch;
  logic [5:0]  coef_next_index;
  logic        coef_overrun;
  logic        coef_busy;
  logic [31:0] status_value;

  logic        pending_valid;
  logic [5:0]  pending_index;
  logic [27:0] pending_data;
  logic [1:0]  clear_pending;
  logic        crossing_idle;
  logic        load_coef;
  logic        load_clear;
  logic        coef_write;
  logic        status_write;

  // ==========================================================================
  // Synchronisers from the core
  // ==========================================================================

  sync_cell u_ack_sync (
    .clk      (clk),
    .data_in  (coef_ack),
    .data_out (ack_sync)
  );

  sync_cell u_coef_dropped_sync (
    .clk      (clk),
    .data_in  (core_coef_dropped),
    .data_out (coef_dropped_sync)
  );

  sync_cell u_packet_error_sync (
    .clk      (clk),
    .data_in  (core_packet_error),
    .data_out (packet_error_sync)
  );

  sync_cell u_pass_active_sync (
    .clk      (clk),
    .data_in  (core_pass_active),
    .data_out (pass_active_sync)
  );

  // ==========================================================================
  // Register read
  // ==========================================================================

  assign status_value = {27'd0, coef_busy, pass_active_sync, coef_overrun, packet_error_sync, coef_dropped_sync};

  always_comb begin
    case (ring_in_data)
      ADDRESS_IDENT:      register_value = IDENT_VALUE;
      ADDRESS_SCRATCH:    register_value = scratch;
      ADDRESS_COEF_INDEX: register_value = {26'd0, coef_next_index};
      ADDRESS_STATUS:     register_value = status_value;
      default:            register_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Frame handling
  // ==========================================================================

  always_comb begin
    out_byte = ring_in_data;
    if (position == 3'd0) begin
      if (!ring_in_data[5] && (ring_in_data[3:0] != 4'd0))
        out_byte[3:0] = ring_in_data[3:0] - 4'd1;
      else if (!ring_in_data[5])
        out_byte[5] = 1'b1;
    end else if ((position >= 3'd2) && frame_addressed && !frame_write) begin
      case (position)
        3'd2:    out_byte = read_value[7:0];
        3'd3:    out_byte = read_value[15:8];
        3'd4:    out_byte = read_value[23:16];
        default: out_byte = read_value[31:24];
      endcase
    end
  end

  assign write_value  = {ring_in_data, write_low};
  assign write_strobe = ring_in_valid && (position == 3'd5) && frame_addressed && frame_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid  <= 1'b0;
      ring_out_data   <= 8'd0;
      position        <= 3'd0;
      frame_addressed <= 1'b0;
      frame_write     <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= out_byte;

      if (!ring_in_valid) begin
        position <= 3'd0;
      end else if (position == 3'd5) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end

      if (ring_in_valid && (position == 3'd0)) begin
        frame_addressed <= !ring_in_data[5] && (ring_in_data[3:0] == 4'd0);
        frame_write     <= ring_in_data[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && (position == 3'd1)) begin
      frame_address <= ring_in_data;
      read_value    <= register_value;
    end
    if (ring_in_valid) begin
      case (position)
        3'd2:    write_low[7:0]   <= ring_in_data;
        3'd3:    write_low[15:8]  <= ring_in_data;
        3'd4:    write_low[23:16] <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Register write
  // ==========================================================================

  assign coef_write   = write_strobe && (frame_address == ADDRESS_COEF_DATA);
  assign status_write = write_strobe && (frame_address == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch         <= 32'd0;
      coef_next_index <= 6'd0;
      coef_overrun    <= 1'b0;
      ring_ready      <= 1'b0;
    end else begin
      ring_ready <= 1'b1;

      if (write_strobe && (frame_address == ADDRESS_SCRATCH))
        scratch <= write_value;

      if (write_strobe && (frame_address == ADDRESS_COEF_INDEX))
        coef_next_index <= write_value[5:0];
      else if (coef_write)
        coef_next_index <= coef_next_index + 6'd1;

      if (coef_write && pending_valid && !load_coef)
        coef_overrun <= 1'b1;
      else if (status_write && write_value[2])
        coef_overrun <= 1'b0;
    end
  end

  // ==========================================================================
  // Coefficient crossing, ring side
  // ==========================================================================

  // One write waits here while the previous one crosses
  assign crossing_idle = !coef_request && !ack_sync;
  assign load_coef     = crossing_idle && pending_valid;
  assign load_clear    = crossing_idle && !pending_valid && (clear_pending != 2'd0);
  assign coef_busy     = pending_valid || ((coef_kind == KIND_COEF) && !crossing_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      clear_pending <= 2'd0;
      coef_request  <= 1'b0;
    end else begin
      if (coef_write && (!pending_valid || load_coef))
        pending_valid <= 1'b1;
      else if (load_coef)
        pending_valid <= 1'b0;

      if (load_clear)
        clear_pending <= status_write ? write_value[1:0] : 2'd0;
      else if (status_write)
        clear_pending <= clear_pending | write_value[1:0];

      if (load_coef || load_clear)
        coef_request <= 1'b1;
      else if (ack_sync)
        coef_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write && (!pending_valid || load_coef)) begin
      pending_index <= coef_next_index;
      pending_data  <= write_value[27:0];
    end
  end

  // Held data are never reset and change only while the handshake is idle
  always_ff @(posedge clk) begin
    if (load_coef) begin
      coef_kind  <= KIND_COEF;
      coef_index <= pending_index;
      coef_data  <= pending_data;
    end else if (load_clear) begin
      coef_kind  <= KIND_CLEAR;
      coef_index <= 6'd0;
      coef_data  <= {26'd0, clear_pending};
    end
  end

endmodule
