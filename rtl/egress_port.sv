// ============================================================================
// egress_port.sv  Egress output register with a skid entry, at the east edge
// ============================================================================
//
// The port's egress_ready reaches only this unit: the output register's
// valid, the skid entry's valid, the output register's load enable and the
// register that counts a word taken. The output register is clocked with
// the other registers and loads through its enable: a clock gate's clock
// pin comes earlier than the registers' clock, and the enable from the
// port, which arrives late in the cycle, missed it at the clock-tree stage. The collection side sees a registered ready
// (skid entry empty). A group is done when its last word is taken at the
// port, counted a cycle later.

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
  logic        popped;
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

  logic skid_clk;
  logic out_enable;

  assign out_enable = out_load && (skid_valid || in_valid);

  always_ff @(posedge clk) begin
    if (out_enable) begin
      if (skid_valid) begin
        egress_data  <= skid_data;
        egress_first <= skid_first;
      end else begin
        egress_data  <= in_data;
        egress_first <= in_first;
      end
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

  // Group count of the words taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped     <= 1'b0;
      out_count  <= 10'd0;
      group_done <= 1'b0;
    end else begin
      popped     <= pop;
      group_done <= popped && (out_count == 10'(GROUP_WORDS - 1));
      if (popped) begin
        if (out_count == 10'(GROUP_WORDS - 1))
          out_count <= 10'd0;
        else
          out_count <= out_count + 10'd1;
      end
    end
  end

endmodule
