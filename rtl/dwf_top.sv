// ============================================================================
// dwf_top.sv  Seagull-DWF block top level
// ============================================================================

module dwf_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] ingress_data,
  input  logic         ingress_first,
  input  logic         ingress_valid,
  output logic         ingress_ready,

  output logic [63:0]  egress_data,
  output logic         egress_first,
  output logic         egress_valid,
  input  logic         egress_ready,

  input  logic         seq_start,
  output logic         seq_done,
  input  logic         seq_stall,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int MULTIPLIERS = dwf_pkg::MULTIPLIERS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_reset_n;
  logic       ring_reset_n;
  logic [7:0] tile_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Two distribution registers for each tile, one on the way and one at the
  // tile, so that no reset wire crosses the die in one cycle. Synthesis keeps
  // the copies apart (the flow marks the *_dist registers keep).
  for (genvar tile = 0; tile < 8; tile++) begin : g_reset
    logic reset_mid_dist;
    logic reset_tile_dist;

    always_ff @(posedge core_clk) begin
      reset_mid_dist  <= core_reset_n;
      reset_tile_dist <= reset_mid_dist;
    end

    assign tile_reset_n[tile] = reset_tile_dist;
  end

  // Chains 0 to 15 run through the tiles, two each, and are stitched inside
  // them; chains 16 to 19 are the top's own and are stitched in the flow
  logic [7:0][1:0] tile_scan_out;

  assign scan_out[15:0]  = tile_scan_out;
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic [7:0]        spinor_write_valid;
  logic [7:0]        link_write_valid;
  logic [7:0]        write_addr;
  logic [127:0]      write_data;
  logic [7:0]        spinor_write_done;
  logic [7:0]        link_write_done;

  logic [4:0]        spinor_full;
  logic [4:0]        spinor_last_use;
  logic [6:0]        link_full;
  logic [6:0]        link_last_use;
  logic [4:0]        spinor_release;
  logic [6:0]        link_release;

  logic              queue_valid;
  logic              queue_end_of_pass;
  logic [383:0]      queue_descriptor;
  logic [23:0]       queue_link_slots;
  logic [4:0]        queue_spinor_mask;
  logic [6:0]        queue_link_mask;
  logic              queue_pop;
  logic              packet_error_event;

  logic              bank_read_valid;
  logic [7:0][7:0]   bank_read_addr;
  logic [7:0][2:0]   tile_select;
  logic [7:0][127:0] bank_rdata;

  logic              issue_valid;
  logic [2:0]        issue_direction;
  logic [3:0]        issue_slice;
  logic [7:0][2:0]   issue_link_slot;

  logic              table_ce;
  logic              table_we;
  logic [5:0]        table_addr;
  logic [27:0]       table_wdata;
  logic [27:0]       table_rdata;
  logic              copy_valid;
  logic [5:0]        copy_index;

  logic [7:0][127:0] net_data;
  logic [7:0]        net_valid;
  logic [7:0]        cmd_valid;
  logic [7:0][2:0]   cmd_direction;
  logic [7:0][3:0]   cmd_slice;
  logic [7:0][2:0]   cmd_link_slot;
  logic              coef_valid;
  logic [5:0]        coef_index;
  logic [27:0]       coef_data;

  logic [7:0][63:0]  result_data;
  logic [7:0]        result_valid;
  logic [7:0]        result_ready;
  logic [7:0]        stack_free;
  logic              group_done;
  logic              seq_done_core;
  logic [63:0]       out_data;
  logic              out_first;
  logic              out_valid;
  logic              out_ready;

  logic              coef_request;
  logic              coef_kind;
  logic [5:0]        coef_write_index;
  logic [27:0]       coef_write_data;
  logic              coef_ack;
  logic              ring_ready;
  logic              coef_dropped;
  logic              packet_error;
  logic              pass_active;

  // ==========================================================================
  // Core units
  // ==========================================================================

  ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .ingress_data       (ingress_data),
    .ingress_first      (ingress_first),
    .ingress_valid      (ingress_valid),
    .ingress_ready      (ingress_ready),
    .spinor_write_valid (spinor_write_valid),
    .link_write_valid   (link_write_valid),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .spinor_write_done  (spinor_write_done),
    .link_write_done    (link_write_done),
    .spinor_full        (spinor_full),
    .spinor_last_use    (spinor_last_use),
    .link_full          (link_full),
    .link_last_use      (link_last_use),
    .spinor_release     (spinor_release),
    .link_release       (link_release),
    .queue_valid        (queue_valid),
    .queue_end_of_pass  (queue_end_of_pass),
    .queue_descriptor   (queue_descriptor),
    .queue_link_slots   (queue_link_slots),
    .queue_spinor_mask  (queue_spinor_mask),
    .queue_link_mask    (queue_link_mask),
    .queue_pop          (queue_pop),
    .packet_error       (packet_error_event)
  );

  scheduler #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_scheduler (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .seq_start          (seq_start),
    .seq_stall          (seq_stall),
    .seq_done           (seq_done_core),
    .queue_valid        (queue_valid),
    .queue_end_of_pass  (queue_end_of_pass),
    .queue_descriptor   (queue_descriptor),
    .queue_link_slots   (queue_link_slots),
    .queue_spinor_mask  (queue_spinor_mask),
    .queue_link_mask    (queue_link_mask),
    .queue_pop          (queue_pop),
    .spinor_full        (spinor_full),
    .spinor_last_use    (spinor_last_use),
    .link_full          (link_full),
    .link_last_use      (link_last_use),
    .spinor_release     (spinor_release),
    .link_release       (link_release),
    .stack_free         (stack_free),
    .group_done         (group_done),
    .bank_read_valid    (bank_read_valid),
    .bank_read_addr     (bank_read_addr),
    .tile_select        (tile_select),
    .cmd_valid          (issue_valid),
    .cmd_direction      (issue_direction),
    .cmd_slice          (issue_slice),
    .cmd_link_slot      (issue_link_slot),
    .table_ce           (table_ce),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .copy_valid         (copy_valid),
    .copy_index         (copy_index),
    .coef_request       (coef_request),
    .coef_kind          (coef_kind),
    .coef_index         (coef_write_index),
    .coef_data          (coef_write_data),
    .coef_ack           (coef_ack),
    .ring_ready         (ring_ready),
    .packet_error_event (packet_error_event),
    .coef_dropped       (coef_dropped),
    .packet_error       (packet_error),
    .pass_active        (pass_active)
  );

  network u_network (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .bank_rdata       (bank_rdata),
    .bank_read_valid  (bank_read_valid),
    .tile_select      (tile_select),
    .cmd_valid_in     (issue_valid),
    .cmd_direction_in (issue_direction),
    .cmd_slice_in     (issue_slice),
    .cmd_link_slot_in (issue_link_slot),
    .copy_valid       (copy_valid),
    .copy_index       (copy_index),
    .table_rdata      (table_rdata),
    .net_data         (net_data),
    .net_valid        (net_valid),
    .cmd_valid        (cmd_valid),
    .cmd_direction    (cmd_direction),
    .cmd_slice        (cmd_slice),
    .cmd_link_slot    (cmd_link_slot),
    .coef_valid       (coef_valid),
    .coef_index       (coef_index),
    .coef_data        (coef_data)
  );

  egress u_egress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_valid    (out_valid),
    .out_ready    (out_ready)
  );

  egress_port u_egress_port (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_data      (out_data),
    .in_first     (out_first),
    .in_valid     (out_valid),
    .in_ready     (out_ready),
    .egress_data  (egress_data),
    .egress_first (egress_first),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready),
    .group_done   (group_done)
  );

  // seq_done leaves through a register of its own at the south edge
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      seq_done <= 1'b0;
    else
      seq_done <= seq_done_core;
  end

  // ==========================================================================
  // Ring node
  // ==========================================================================

  ring_node #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .coef_request      (coef_request),
    .coef_kind         (coef_kind),
    .coef_index        (coef_write_index),
    .coef_data         (coef_write_data),
    .coef_ack          (coef_ack),
    .ring_ready        (ring_ready),
    .core_coef_dropped (coef_dropped),
    .core_packet_error (packet_error),
    .core_pass_active  (pass_active)
  );

  // ==========================================================================
  // Coefficient table
  // ==========================================================================

  sram_64x28 u_coef_table (
    .clk   (core_clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // ==========================================================================
  // Spinor banks
  // ==========================================================================

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic         mem_ce;
    logic         mem_we;
    logic [7:0]   mem_addr;
    logic [127:0] mem_wdata;

    bank_write_buffer #(
      .WIDTH (128)
    ) u_write_buffer (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .push_valid (spinor_write_valid[bank]),
      .push_addr  (write_addr),
      .push_data  (write_data),
      .write_done (spinor_write_done[bank]),
      .read_valid (bank_read_valid),
      .read_addr  (bank_read_addr[bank]),
      .mem_ce     (mem_ce),
      .mem_we     (mem_we),
      .mem_addr   (mem_addr),
      .mem_wdata  (mem_wdata)
    );

    sram_256x128 u_spinor_bank (
      .clk   (core_clk),
      .ce    (mem_ce),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Tiles with their link banks and scratch memories
  // ==========================================================================

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic        link_ce;
    logic [7:0]  link_addr;
    logic [63:0] link_rdata;
    logic        link_mem_ce;
    logic        link_mem_we;
    logic [7:0]  link_mem_addr;
    logic [63:0] link_mem_wdata;
    logic [63:0] link_push_data;
    logic        scratch_ce;
    logic        scratch_we;
    logic [7:0]  scratch_addr;
    logic [63:0] scratch_wdata;
    logic [63:0] scratch_rdata;

    // Even banks take the low half of a link beat, odd banks the high half
    assign link_push_data = write_data[64 * (tile % 2) +: 64];

    dwf_tile u_tile (
      .core_clk      (core_clk),
      .core_rst_n    (tile_reset_n[tile]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[2 * tile +: 2]),
      .scan_out      (tile_scan_out[tile]),
      .cmd_valid     (cmd_valid[tile]),
      .cmd_direction (cmd_direction[tile]),
      .cmd_slice     (cmd_slice[tile]),
      .cmd_link_slot (cmd_link_slot[tile]),
      .net_data      (net_data[tile]),
      .net_valid     (net_valid[tile]),
      .coef_valid    (coef_valid),
      .coef_index    (coef_index),
      .coef_data     (coef_data),
      .link_ce       (link_ce),
      .link_addr     (link_addr),
      .link_rdata    (link_rdata),
      .scratch_ce    (scratch_ce),
      .scratch_we    (scratch_we),
      .scratch_addr  (scratch_addr),
      .scratch_wdata (scratch_wdata),
      .scratch_rdata (scratch_rdata),
      .result_data   (result_data[tile]),
      .result_valid  (result_valid[tile]),
      .result_ready  (result_ready[tile]),
      .stack_free    (stack_free[tile])
    );

    bank_write_buffer #(
      .WIDTH (64)
    ) u_link_buffer (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .push_valid (link_write_valid[tile]),
      .push_addr  (write_addr),
      .push_data  (link_push_data),
      .write_done (link_write_done[tile]),
      .read_valid (link_ce),
      .read_addr  (link_addr),
      .mem_ce     (link_mem_ce),
      .mem_we     (link_mem_we),
      .mem_addr   (link_mem_addr),
      .mem_wdata  (link_mem_wdata)
    );

    sram_256x64 u_link_bank (
      .clk   (core_clk),
      .ce    (link_mem_ce),
      .we    (link_mem_we),
      .addr  (link_mem_addr),
      .wdata (link_mem_wdata),
      .rdata (link_rdata)
    );

    sram_256x64 u_scratch (
      .clk   (core_clk),
      .ce    (scratch_ce),
      .we    (scratch_we),
      .addr  (scratch_addr),
      .wdata (scratch_wdata),
      .rdata (scratch_rdata)
    );
  end

endmodule
