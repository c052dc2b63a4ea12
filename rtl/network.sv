// ============================================================================
// network.sv  Bank-to-tile crossbar and command and coefficient registers
// ============================================================================

module network (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0][127:0] bank_rdata,
  input  logic              bank_read_valid,
  input  logic [7:0][2:0]   tile_select,

  input  logic              cmd_valid_in,
  input  logic [2:0]        cmd_direction_in,
  input  logic [3:0]        cmd_slice_in,
  input  logic [7:0][2:0]   cmd_link_slot_in,

  input  logic              copy_valid,
  input  logic [5:0]        copy_index,
  input  logic [27:0]       table_rdata,

  output logic [7:0][127:0] net_data,
  output logic [7:0]        net_valid,
  output logic [7:0]        cmd_valid,
  output logic [7:0][2:0]   cmd_direction,
  output logic [7:0][3:0]   cmd_slice,
  output logic [7:0][2:0]   cmd_link_slot,
  output logic              coef_valid,
  output logic [5:0]        coef_index,
  output logic [27:0]       coef_data
);

  logic              read_valid_macro;
  logic              read_valid_bank;
  logic [7:0][2:0]   select_macro;
  logic [7:0][7:0]   select_bank;
  logic [7:0][127:0] bank_word;
  logic              copy_valid_macro;
  logic [5:0]        copy_index_macro;

  // ==========================================================================
  // Bank output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_macro <= 1'b0;
      read_valid_bank  <= 1'b0;
    end else begin
      read_valid_macro <= bank_read_valid;
      read_valid_bank  <= read_valid_macro;
    end
  end

  // Selects become one-hot for an and-or crossbar
  always_ff @(posedge clk) begin
    select_macro <= tile_select;
    for (int tile = 0; tile < 8; tile++) begin
      select_bank[tile] <= 8'b1 << select_macro[tile];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_word
    logic         word_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (read_valid_macro),
      .test_enable (scan_en),
      .clk_out     (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= bank_rdata[bank];
    end

    assign bank_word[bank] = word;
  end

  // ==========================================================================
  // Crossbar output registers
  // ==========================================================================

  // One valid register for each tile, beside its own crossbar output
  for (genvar tile = 0; tile < 8; tile++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n)
        net_valid[tile] <= 1'b0;
      else
        net_valid[tile] <= read_valid_bank;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_crossbar
    logic         net_clk;
    logic [127:0] selected;
    logic [127:0] word;

    always_comb begin
      selected = 128'd0;
      for (int bank = 0; bank < 8; bank++) begin
        selected = selected | ({128{select_bank[tile][bank]}} & bank_word[bank]);
      end
    end

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (read_valid_bank),
      .test_enable (scan_en),
      .clk_out     (net_clk)
    );

    always_ff @(posedge net_clk) begin
      word <= selected;
    end

    assign net_data[tile] = word;
  end

  // ==========================================================================
  // Direction commands
  // ==========================================================================

  // One command register for each tile, placed near it. The copies have
  // equal inputs, and synthesis keeps them apart (the flow marks the *_dist
  // registers keep).
  for (genvar tile = 0; tile < 8; tile++) begin : g_command
    logic       valid_dist;
    logic [2:0] direction_dist;
    logic [3:0] slice_dist;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_dist <= 1'b0;
      else
        valid_dist <= cmd_valid_in;
    end

    always_ff @(posedge clk) begin
      if (cmd_valid_in) begin
        direction_dist      <= cmd_direction_in;
        slice_dist          <= cmd_slice_in;
        cmd_link_slot[tile] <= cmd_link_slot_in[tile];
      end
    end

    assign cmd_valid[tile]     = valid_dist;
    assign cmd_direction[tile] = direction_dist;
    assign cmd_slice[tile]     = slice_dist;
  end

  // ==========================================================================
  // Coefficient copy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid_macro <= 1'b0;
      coef_valid       <= 1'b0;
    end else begin
      copy_valid_macro <= copy_valid;
      coef_valid       <= copy_valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    copy_index_macro <= copy_index;
    if (copy_valid_macro) begin
      coef_index <= copy_index_macro;
      coef_data  <= table_rdata;
    end
  end

endmodule
