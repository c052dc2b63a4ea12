// ============================================================================
// egress_port.sv  Egress output register with a skid entry, at the east edge
// ============================================================================
//
// The port's egress_ready reaches only this unit: the output register's
// valid, the skid entry's valid, one clock gate enable and the word count.
// The collection side sees a registered ready (skid entry empty), so the
// port stays apart from the tile selection and the store. Words leave in the
// order they arrive, and a group is done when its last word is taken at the
// port.

module egress_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] egress_data,
  output logic        egress_first,
  output logic        egress_valid,
  input  logic        egress_ready,

  output logic        group_done
);

  localparam int GROUP_WORDS = 768;

  logic        out_load;
  logic        take;
  logic        pop;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_first;
  logic [9:0]  out_count;

  assign in_ready = !skid_valid;
  assign take     = in_valid && !skid_valid;
  assign pop      = egress_valid && egress_ready;
  assign out_load = pop || !egress_valid;

  // The output register loads from the skid entry first; a word taken while
  // the output register holds waits in the skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (out_load) begin
      egress_valid <= skid_valid || in_valid;
      skid_valid   <= 1'b0;
    end else if (take) begin
      skid_valid   <= 1'b1;
    end
  end

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk_in      (clk),
    .enable      (out_load && (skid_valid || in_valid)),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      egress_data  <= skid_data;
      egress_first <= skid_first;
    end else begin
      egress_data  <= in_data;
      egress_first <= in_first;
    end
  end

  // The skid entry captures every word offered while it is empty; the copy
  // is used only when the output register did not take the word
  clock_gate u_skid_gate (
    .clk_in      (clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_out     (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= in_data;
    skid_first <= in_first;
  end

  // Group count at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count  <= 10'd0;
      group_done <= 1'b0;
    end else begin
      group_done <= pop && (out_count == 10'(GROUP_WORDS - 1));
      if (pop) begin
        if (out_count == 10'(GROUP_WORDS - 1))
          out_count <= 10'd0;
        else
          out_count <= out_count + 10'd1;
      end
    end
  end

endmodule
