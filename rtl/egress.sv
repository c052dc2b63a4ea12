// ============================================================================
// egress.sv  Result collection from the tiles, in tile order, with a store
// ============================================================================

module egress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0][63:0] result_data,
  input  logic [7:0]       result_valid,
  output logic [7:0]       result_ready,

  output logic [63:0]      out_data,
  output logic             out_first,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int STORE_DEPTH = 3;

  logic [2:0]  tile;
  logic [2:0]  word;
  logic [2:0]  tile_next;
  logic        push;
  logic [63:0] push_data;
  logic        push_first;
  logic        pop;
  logic        out_load;
  logic        bypass;
  logic        store_push;
  logic        store_pop;
  logic [1:0]  store_count;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  total_next;

  logic [63:0] store_data  [STORE_DEPTH];
  logic        store_first [STORE_DEPTH];

  // ==========================================================================
  // Tile order
  // ==========================================================================

  assign push       = result_valid[tile] && result_ready[tile];
  assign push_data  = result_data[tile];
  assign push_first = (word == 3'd0);
  assign tile_next  = (push && (word == 3'd5)) ? tile + 3'd1 : tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile <= 3'd0;
      word <= 3'd0;
    end else if (push) begin
      if (word == 3'd5) begin
        word <= 3'd0;
        tile <= tile + 3'd1;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // Registered ready leaves room for the word that may arrive meanwhile
  assign total_next = 3'(store_count) + 3'(out_valid) + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n)
        result_ready[index] <= 1'b0;
      else
        result_ready[index] <= (tile_next == 3'(index)) && (total_next < 3'(STORE_DEPTH + 1));
    end
  end

  // ==========================================================================
  // Output register and store
  // ==========================================================================

  // out_ready is the egress port's registered ready
  assign pop        = out_valid && out_ready;
  assign out_load   = pop || !out_valid;
  assign bypass     = out_load && (store_count == 2'd0);
  assign store_pop  = out_load && (store_count != 2'd0);
  assign store_push = push && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      store_count   <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      if (out_load)
        out_valid <= (store_count != 2'd0) || push;
      store_count <= store_count + 2'(store_push) - 2'(store_pop);
      if (store_push)
        write_pointer <= (write_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      if (store_pop)
        read_pointer <= (read_pointer == 2'(STORE_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  // The output register and the store entries are clocked with the other
  // registers and load through their enables: a clock gate's clock pin
  // comes earlier than the registers' clock, and these enables, which
  // follow a tile's result_valid, missed it at the clock-tree stage.
  logic out_enable;

  assign out_enable = store_pop || (bypass && push);

  always_ff @(posedge clk) begin
    if (out_enable) begin
      if (store_count != 2'd0) begin
        out_data  <= store_data[read_pointer];
        out_first <= store_first[read_pointer];
      end else begin
        out_data  <= push_data;
        out_first <= push_first;
      end
    end
  end

  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_store
    logic        store_enable;
    logic [63:0] data;
    logic        first;

    assign store_enable = store_push && (write_pointer == 2'(index));

    always_ff @(posedge clk) begin
      if (store_enable) begin
        data  <= push_data;
        first <= push_first;
      end
    end

    assign store_data[index]  = data;
    assign store_first[index] = first;
  end

endmodule
