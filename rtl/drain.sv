// ============================================================================
// drain.sv  Result words of swept stacks to the result port
// ============================================================================

module drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            start_stack,
  input  logic [1:0][4:0] written,
  output logic            req_valid,
  output logic [7:0]      req_address,
  input  logic            req_grant,
  input  logic            rd_valid,
  input  logic [63:0]     rd_data,
  output logic [63:0]     result_data,
  output logic            result_valid,
  input  logic            result_ready,
  output logic            done,
  output logic            done_stack
);

  localparam int DEPTH = 5;

  logic [1:0]                pending;
  logic                      stack;
  logic [3:0]                slice;
  logic [2:0]                word;
  logic                      reading;
  logic [6:0]                taken;
  logic [1:0]                in_flight;
  logic [2:0]                stored;
  logic [DEPTH-1:0][63:0]    buffer;
  logic [2:0]                head;
  logic [2:0]                tail;
  logic                      load_output;
  logic                      from_buffer;
  logic                      push;
  logic                      accepted;

  // Stacks are drained in the order their sweeps started
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      stack   <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (start && start_stack == k[0]) begin
          pending[k] <= 1'b1;
        end else if (done && stack == k[0]) begin
          pending[k] <= 1'b0;
        end
      end
      if (done) begin
        stack <= !stack;
      end
    end
  end

  // Reads of W_s, slice 15 first, once the sweep has written it; six words
  // can be held, so a stalled egress never loses a word
  assign reading     = pending[stack] && !(slice == 4'd0 && word == 3'd6);
  assign req_valid   = reading && (written[stack] >= 5'd16 - 5'(slice)) && (3'(in_flight) + stored + 3'(result_valid) < 3'd6);
  assign req_address = (stack ? 8'd96 : 8'd0) + 8'(slice) * 8'd6 + 8'(word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice <= 4'd15;
      word  <= '0;
    end else if (done) begin
      slice <= 4'd15;
      word  <= '0;
    end else if (req_valid && req_grant) begin
      if (word == 3'd5 && slice != 4'd0) begin
        word  <= '0;
        slice <= slice - 4'd1;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // Read data pass through a small buffer to the output register
  assign accepted    = result_valid && result_ready;
  assign load_output = !result_valid || result_ready;
  assign from_buffer = load_output && stored != 3'd0;
  assign push        = rd_valid && !(load_output && stored == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight    <= '0;
      stored       <= '0;
      head         <= '0;
      tail         <= '0;
      result_valid <= 1'b0;
      taken        <= '0;
    end else begin
      in_flight <= in_flight + 2'(req_valid && req_grant) - 2'(rd_valid);
      stored    <= stored + 3'(push) - 3'(from_buffer);
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (from_buffer) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (load_output) begin
        result_valid <= from_buffer || rd_valid;
      end
      taken <= done ? 7'd0 : taken + 7'(accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[tail] <= rd_data;
    end
    if (load_output) begin
      result_data <= from_buffer ? buffer[head] : rd_data;
    end
  end

  // The stack is free once its last word is taken
  assign done       = accepted && taken == 7'd95;
  assign done_stack = stack;

endmodule
