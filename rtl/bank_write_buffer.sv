// ============================================================================
// bank_write_buffer.sv  Two-beat write buffer and read-first port multiplexer
// ============================================================================

module bank_write_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [7:0]       push_addr,
  input  logic [WIDTH-1:0] push_data,
  output logic             write_done,

  input  logic             read_valid,
  input  logic [7:0]       read_addr,

  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [WIDTH-1:0] mem_wdata
);

  logic             head_valid;
  logic             tail_valid;
  logic [7:0]       head_addr;
  logic [7:0]       tail_addr;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;

  logic             write_now;
  logic             head_from_tail;
  logic             head_from_push;
  logic             tail_from_push;
  logic             head_clk;
  logic             tail_clk;

  // Port multiplexer, the read goes first
  assign write_now = head_valid && !read_valid;

  assign mem_ce    = read_valid || head_valid;
  assign mem_we    = write_now;
  assign mem_addr  = read_valid ? read_addr : head_addr;
  assign mem_wdata = head_data;

  // Entry moves
  assign head_from_tail = write_now && tail_valid;
  assign head_from_push = push_valid && (!head_valid || (write_now && !tail_valid));
  assign tail_from_push = push_valid && head_valid && (!write_now || tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      write_done <= 1'b0;
    end else begin
      head_valid <= head_from_push || head_from_tail || (head_valid && !write_now);
      tail_valid <= tail_from_push || (tail_valid && !write_now);
      write_done <= write_now;
    end
  end

  // Entry registers on gated clocks
  clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_from_tail || head_from_push),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  clock_gate u_tail_gate (
    .clk_in      (clk),
    .enable      (tail_from_push),
    .test_enable (scan_en),
    .clk_out     (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= head_from_tail ? tail_addr : push_addr;
    head_data <= head_from_tail ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_addr <= push_addr;
    tail_data <= push_data;
  end

endmodule
