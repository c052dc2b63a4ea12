// ============================================================================
// dwf_tile.sv  Hop, LU sweep and drain of one site stream
// ============================================================================

module dwf_tile #(
  parameter int MULTIPLIERS = dwf_pkg::MULTIPLIERS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_direction,
  input  logic [3:0]   cmd_slice,
  input  logic [2:0]   cmd_link_slot,
  input  logic [127:0] net_data,
  input  logic         net_valid,
  input  logic         coef_valid,
  input  logic [5:0]   coef_index,
  input  logic [27:0]  coef_data,
  output logic         link_ce,
  output logic [7:0]   link_addr,
  input  logic [63:0]  link_rdata,
  output logic         scratch_ce,
  output logic         scratch_we,
  output logic [7:0]   scratch_addr,
  output logic [63:0]  scratch_wdata,
  input  logic [63:0]  scratch_rdata,
  output logic [63:0]  result_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         stack_free
);

  // Only 4, 6 and 8 divide the 72 products of a direction
  if (MULTIPLIERS != 4 && MULTIPLIERS != 6 && MULTIPLIERS != 8) begin : g_illegal
    dwf_tile_multipliers_must_be_4_6_or_8 u_illegal ();
  end

  logic              clk;
  logic              rst_n;

  logic              copy_valid;
  logic [7:0]        copy_address;
  logic [63:0]       copy_data;

  logic              hop_valid;
  logic [7:0]        hop_address;
  logic [63:0]       hop_data;
  logic              hop_ready;
  logic              site_start;
  logic              site_stack;
  logic              stack_complete;
  logic              completed_stack;

  logic              sweep_start;
  logic              sweep_stack;
  logic              sweep_next;
  logic [1:0]        sweep_pending;
  logic              sweep_busy;
  logic              sweep_valid;
  logic              sweep_write;
  logic [7:0]        sweep_address;
  logic [63:0]       sweep_data;
  logic [5:0]        sweep_tag;
  logic              sweep_grant;
  logic              sweep_rd_valid;
  logic              slice_written;
  logic              slice_backward;

  logic              drain_valid;
  logic [7:0]        drain_address;
  logic              drain_grant;
  logic              drain_rd_valid;
  logic              drain_done;
  logic              drain_stack;

  logic [5:0]        rd_tag;
  logic [63:0]       rd_data;

  logic [1:0]        busy;
  logic [1:0]        busy_next;
  logic [1:0][4:0]   written;

  assign clk      = core_clk;
  assign rst_n    = core_rst_n;
  assign scan_out = '0;

  // Coefficient copy straight into words 192 to 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      copy_address <= 8'd192 + 8'(coef_index);
      copy_data    <= 64'(coef_data);
    end
  end

  // Hop
  hop_unit #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_hop (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_direction   (cmd_direction),
    .cmd_slice       (cmd_slice),
    .cmd_link_slot   (cmd_link_slot),
    .net_data        (net_data),
    .net_valid       (net_valid),
    .link_ce         (link_ce),
    .link_addr       (link_addr),
    .link_rdata      (link_rdata),
    .wr_valid        (hop_valid),
    .wr_address      (hop_address),
    .wr_data         (hop_data),
    .wr_ready        (hop_ready),
    .site_start      (site_start),
    .site_stack      (site_stack),
    .stack_complete  (stack_complete),
    .completed_stack (completed_stack)
  );

  // Stacks: busy from the start of their site until drained
  always_comb begin
    busy_next = busy;
    if (site_start) begin
      busy_next[site_stack] = 1'b1;
    end
    if (drain_done) begin
      busy_next[drain_stack] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      stack_free <= 1'b1;
    end else begin
      busy       <= busy_next;
      stack_free <= !busy_next[!site_stack];
    end
  end

  // Sweeps in the order the hop completes its stacks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= '0;
      sweep_next    <= 1'b0;
      sweep_stack   <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (stack_complete && completed_stack == k[0]) begin
          sweep_pending[k] <= 1'b1;
        end else if (sweep_start && sweep_next == k[0]) begin
          sweep_pending[k] <= 1'b0;
        end
      end
      if (sweep_start) begin
        sweep_next  <= !sweep_next;
        sweep_stack <= sweep_next;
      end
    end
  end

  assign sweep_start = sweep_pending[sweep_next] && !sweep_busy;

  sweep_unit u_sweep (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .start          (sweep_start),
    .start_stack    (sweep_next),
    .hold_reads     (drain_valid),
    .busy           (sweep_busy),
    .req_valid      (sweep_valid),
    .req_write      (sweep_write),
    .req_address    (sweep_address),
    .req_wdata      (sweep_data),
    .req_tag        (sweep_tag),
    .req_grant      (sweep_grant),
    .rd_valid       (sweep_rd_valid),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data),
    .slice_written  (slice_written),
    .slice_backward (slice_backward)
  );

  // Backward slices written in each stack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (sweep_start && sweep_next == k[0]) begin
          written[k] <= '0;
        end else if (slice_written && slice_backward && sweep_stack == k[0]) begin
          written[k] <= written[k] + 5'd1;
        end
      end
    end
  end

  // Drain
  drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (sweep_start),
    .start_stack  (sweep_next),
    .written      (written),
    .req_valid    (drain_valid),
    .req_address  (drain_address),
    .req_grant    (drain_grant),
    .rd_valid     (drain_rd_valid),
    .rd_data      (rd_data),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .done         (drain_done),
    .done_stack   (drain_stack)
  );

  // Scratch port
  scratch_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .copy_valid     (copy_valid),
    .copy_address   (copy_address),
    .copy_data      (copy_data),
    .hop_valid      (hop_valid),
    .hop_address    (hop_address),
    .hop_data       (hop_data),
    .hop_ready      (hop_ready),
    .sweep_valid    (sweep_valid),
    .sweep_write    (sweep_write),
    .sweep_address  (sweep_address),
    .sweep_data     (sweep_data),
    .sweep_tag      (sweep_tag),
    .sweep_grant    (sweep_grant),
    .drain_valid    (drain_valid),
    .drain_address  (drain_address),
    .drain_grant    (drain_grant),
    .scratch_ce     (scratch_ce),
    .scratch_we     (scratch_we),
    .scratch_addr   (scratch_addr),
    .scratch_wdata  (scratch_wdata),
    .scratch_rdata  (scratch_rdata),
    .sweep_rd_valid (sweep_rd_valid),
    .drain_rd_valid (drain_rd_valid),
    .rd_tag         (rd_tag),
    .rd_data        (rd_data)
  );

endmodule
