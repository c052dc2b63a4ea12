// ============================================================================
// pairing_buffer.sv  Lower-half terms with the pairing and phase applied
// ============================================================================

module pairing_buffer #(
  parameter int STREAMS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [STREAMS-1:0]        in_valid,
  input  logic [STREAMS-1:0][33:0]  in_value,
  input  logic [STREAMS-1:0][3:0]   in_index,
  input  logic [STREAMS-1:0][2:0]   in_direction,
  input  logic [STREAMS-1:0][3:0]   in_slice,
  input  logic [STREAMS-1:0][7:0]   in_exponent,
  output logic [STREAMS-1:0]        out_valid,
  output logic [STREAMS-1:0][33:0]  out_value,
  output logic [STREAMS-1:0][3:0]   out_index,
  output logic [STREAMS-1:0][2:0]   out_direction,
  output logic [STREAMS-1:0][3:0]   out_slice,
  output logic [STREAMS-1:0][7:0]   out_exponent
);

  typedef struct packed {
    logic [STREAMS-1:0][3:0] start;
    logic [2:0]              length;
    logic [2:0]              direction;
    logic [3:0]              slice;
    logic [7:0]              exponent;
  } run_t;

  logic [11:0][33:0]        entries;

  logic                     request;
  run_t                     request_run;
  logic                     waiting;
  run_t                     waiting_run;
  logic                     active;
  run_t                     run;
  logic [2:0]               position;
  logic                     finishing;
  logic                     take;

  logic [1:0][1:0]          phase;
  logic                     swap;

  // Entries in upper order 4 colour + 2 spin + part
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (in_valid[s]) begin
        entries[in_index[s]] <= in_value[s];
      end
    end
  end

  // A colour group is complete with its last value; at N = 8 colours 0 and 2
  // complete together, then colour 1 on both streams
  always_comb begin
    request     = 1'b0;
    request_run = '0;
    request_run.direction = in_direction[0];
    request_run.slice     = in_slice[0];
    request_run.exponent  = in_exponent[0];
    if (STREAMS == 1) begin
      if (in_valid[0] && in_index[0][1:0] == 2'd3) begin
        request               = 1'b1;
        request_run.start[0]  = {in_index[0][3:2], 2'd0};
        request_run.length    = 3'd4;
      end
    end else begin
      if (in_valid[0] && in_index[0] == 4'd3) begin
        request                       = 1'b1;
        request_run.start[0]          = 4'd0;
        request_run.start[STREAMS-1]  = 4'd8;
        request_run.length            = 3'd4;
      end
      if (in_valid[0] && in_index[0] == 4'd5) begin
        request                       = 1'b1;
        request_run.start[0]          = 4'd4;
        request_run.start[STREAMS-1]  = 4'd6;
        request_run.length            = 3'd2;
      end
    end
  end

  // Run queue and emission; one run can wait behind the running one
  assign finishing = active && (position == run.length - 3'd1);
  assign take      = (!active || finishing) && (waiting || request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting  <= 1'b0;
      active   <= 1'b0;
      position <= '0;
    end else begin
      if (take) begin
        active   <= 1'b1;
        position <= '0;
      end else if (finishing) begin
        active <= 1'b0;
      end else if (active) begin
        position <= position + 3'd1;
      end
      if (request) begin
        waiting <= waiting || !take;
      end else if (take) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      run <= waiting ? waiting_run : request_run;
    end
    if (request) begin
      waiting_run <= request_run;
    end
  end

  // Pairing and phase of the running direction
  always_comb begin
    case (run.direction)
      3'd0:    phase = {2'd3, 2'd3};
      3'd1:    phase = {2'd2, 2'd2};
      3'd2:    phase = {2'd1, 2'd0};
      3'd3:    phase = {2'd0, 2'd1};
      3'd4:    phase = {2'd2, 2'd3};
      3'd5:    phase = {2'd3, 2'd2};
      3'd6:    phase = {2'd1, 2'd1};
      default: phase = {2'd0, 2'd0};
    endcase
    swap = !run.direction[2];
  end

  // Lower value l = 4a + 2 ls + part is conj(f) chi of the upper spin s
  // paired with ls: +1 and -1 keep the part, +i and -i exchange the parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= {STREAMS{active}};
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      for (int s = 0; s < STREAMS; s++) begin
        logic [3:0]  lower;
        logic        source_spin;
        logic        source_part;
        logic        negate;
        logic [33:0] source;
        lower       = run.start[s] + 4'(position);
        source_spin = lower[1] ^ swap;
        case (phase[source_spin])
          2'd0: begin
            source_part = lower[0];
            negate      = 1'b0;
          end
          2'd1: begin
            source_part = lower[0];
            negate      = 1'b1;
          end
          2'd2: begin
            source_part = !lower[0];
            negate      = lower[0];
          end
          default: begin
            source_part = !lower[0];
            negate      = !lower[0];
          end
        endcase
        source           = entries[{lower[3:2], source_spin, source_part}];
        out_value[s]     <= negate ? -source : source;
        out_index[s]     <= lower;
        out_direction[s] <= run.direction;
        out_slice[s]     <= run.slice;
        out_exponent[s]  <= run.exponent;
      end
    end
  end

endmodule
