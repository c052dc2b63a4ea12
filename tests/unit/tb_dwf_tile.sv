// ============================================================================
// tb_dwf_tile.sv  Tile testbench against the reference vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_dwf_tile;

  parameter int MULTIPLIERS = 6;
  localparam int CYCLES     = 72 / MULTIPLIERS;
  localparam int MAX_SITES  = 8;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [2:0]   cmd_direction = '0;
  logic [3:0]   cmd_slice = '0;
  logic [2:0]   cmd_link_slot = '0;
  logic [127:0] net_data = '0;
  logic         net_valid = 1'b0;
  logic         coef_valid = 1'b0;
  logic [5:0]   coef_index = '0;
  logic [27:0]  coef_data = '0;
  logic         link_ce;
  logic [7:0]   link_addr;
  logic [63:0]  link_rdata;
  logic         scratch_ce;
  logic         scratch_we;
  logic [7:0]   scratch_addr;
  logic [63:0]  scratch_wdata;
  logic [63:0]  scratch_rdata;
  logic [63:0]  result_data;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic         stack_free;
  logic [1:0]   scan_out;

  logic [63:0]  link_memory [256];
  logic [63:0]  scratch_memory [256];
  logic [27:0]  coef_memory [64];
  logic [127:0] net_memory [MAX_SITES * 384];
  logic [3:0]   slot_memory [MAX_SITES];
  logic [63:0]  scratch_expect [MAX_SITES * 288];
  logic [63:0]  result_expect [MAX_SITES * 96];

  string        vectors;
  int           sites;
  int           gap_percent;
  int           stall_percent;
  int           turns;
  int           turn_taken;
  longint       free_wait;
  int           seed;
  int           passed;
  int           failed;
  int           results;
  int           writes [2][96];
  longint       cycle;
  longint       last_command [MAX_SITES];
  longint       last_hop_write [MAX_SITES];
  longint       first_result [MAX_SITES];

  always #0.4715 core_clk = !core_clk;

  dwf_tile #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_direction (cmd_direction),
    .cmd_slice     (cmd_slice),
    .cmd_link_slot (cmd_link_slot),
    .net_data      (net_data),
    .net_valid     (net_valid),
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
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .stack_free    (stack_free)
  );

  // Macro models: read data in the cycle after the access
  always @(posedge core_clk) begin
    if (link_ce) begin
      link_rdata <= link_memory[link_addr];
    end
    if (scratch_ce) begin
      if (scratch_we) begin
        scratch_memory[scratch_addr] <= scratch_wdata;
      end else begin
        scratch_rdata <= scratch_memory[scratch_addr];
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Stack writes: X_s, then Y_s, then W_s at every address of a site
  always @(posedge core_clk) begin
    if (core_rst_n && scratch_ce && scratch_we && scratch_addr < 8'd192) begin
      int stack;
      int word;
      int count;
      int site;
      logic [63:0] expect_word;
      stack       = (scratch_addr >= 8'd96) ? 1 : 0;
      word        = scratch_addr % 96;
      count       = writes[stack][word];
      site        = stack + 2 * (count / 3);
      writes[stack][word] = count + 1;
      if (site >= sites) begin
        failed++;
        $display("FAIL write beyond the last site: address %0d", scratch_addr);
      end else begin
        expect_word = scratch_expect[site * 288 + (count % 3) * 96 + word];
        if (scratch_wdata !== expect_word) begin
          failed++;
          $display("FAIL site %0d %s slice %0d word %0d: %016x, expected %016x", site,
                   (count % 3 == 0) ? "X" : ((count % 3 == 1) ? "Y" : "W"), word / 6, word % 6,
                   scratch_wdata, expect_word);
        end else begin
          passed++;
        end
        if (count % 3 == 0) begin
          last_hop_write[site] = cycle;
        end
      end
    end
  end

  // Result port: a random ready, or the egress pattern of six words from
  // this tile in every 48 cycles
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (result_valid && result_ready) begin
        if (results >= sites * 96) begin
          failed++;
          $display("FAIL extra result word %016x", result_data);
        end else if (result_data !== result_expect[results]) begin
          failed++;
          $display("FAIL result %0d (site %0d slice %0d word %0d): %016x, expected %016x", results,
                   results / 96, 15 - (results % 96) / 6, results % 6, result_data, result_expect[results]);
        end else begin
          passed++;
        end
        results <= results + 1;
      end
      if (result_valid && first_result[results / 96] == 0) begin
        first_result[results / 96] = cycle;
      end
    end
  end

  initial begin
    wait (core_rst_n);
    forever begin
      if (turns != 0) begin
        result_ready <= 1'b0;
        repeat (42) @(posedge core_clk);
        turn_taken = 0;
        result_ready <= 1'b1;
        while (turn_taken < 6) begin
          @(posedge core_clk);
          if (result_valid && result_ready) begin
            turn_taken++;
          end
        end
      end else begin
        result_ready <= ($urandom_range(99) >= stall_percent);
        @(posedge core_clk);
      end
    end
  end

  task automatic send_direction(input int site, input int slice, input int direction);
    int index;
    index         = (site * 16 + slice) * 8 + direction;
    cmd_valid     <= 1'b1;
    cmd_direction <= 3'(direction);
    cmd_slice     <= 4'(slice);
    cmd_link_slot <= 3'(slot_memory[site]);
    @(posedge core_clk);
    cmd_valid <= 1'b0;
    @(posedge core_clk);
    for (int w = 0; w < 3; w++) begin
      net_valid <= 1'b1;
      net_data  <= net_memory[3 * index + w];
      @(posedge core_clk);
    end
    net_valid <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("sites=%d", sites)) begin
      sites = 3;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("turns=%d", turns)) begin
      turns = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({vectors, "/link.hex"}, link_memory);
    $readmemh({vectors, "/coef.hex"}, coef_memory);
    $readmemh({vectors, "/net.hex"}, net_memory, 0, sites * 384 - 1);
    $readmemh({vectors, "/slots.hex"}, slot_memory, 0, sites - 1);
    $readmemh({vectors, "/scratch.hex"}, scratch_expect, 0, sites * 288 - 1);
    $readmemh({vectors, "/result.hex"}, result_expect, 0, sites * 96 - 1);
    passed     = 0;
    failed     = 0;
    turn_taken = 0;
    free_wait  = 0;
    results = 0;
    cycle   = 0;
    for (int k = 0; k < MAX_SITES; k++) begin
      first_result[k] = 0;
    end

    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    if (!stack_free) begin
      failed++;
      $display("FAIL stack_free low after reset");
    end

    // Coefficient copy, with gaps
    for (int i = 0; i < 64; i++) begin
      coef_valid <= 1'b1;
      coef_index <= 6'(i);
      coef_data  <= coef_memory[i];
      @(posedge core_clk);
      coef_valid <= 1'b0;
      repeat ($urandom_range(1)) @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);

    // Directions one every 72/N cycles, a site only on a free stack
    for (int site = 0; site < sites; site++) begin
      while (!stack_free) begin
        free_wait++;
        @(posedge core_clk);
      end
      for (int slice = 0; slice < 16; slice++) begin
        for (int direction = 0; direction < 8; direction++) begin
          fork
            send_direction(site, slice, direction);
          join_none
          if (slice == 15 && direction == 7) begin
            last_command[site] = cycle + 1;
          end
          repeat (CYCLES) @(posedge core_clk);
          if ($urandom_range(99) < gap_percent) begin
            repeat ($urandom_range(1, 30)) @(posedge core_clk);
          end
          if (site + 1 < sites && slice == 15 && direction == 7) begin
            while (!stack_free) begin
              free_wait++;
              @(posedge core_clk);
            end
          end
        end
      end
    end

    fork
      begin
        wait (results == sites * 96);
        repeat (50) @(posedge core_clk);
      end
      begin
        repeat (5000 + sites * 2000) @(posedge core_clk);
        failed++;
        $display("FAIL timeout with %0d of %0d result words", results, sites * 96);
      end
    join_any

    for (int stack = 0; stack < 2; stack++) begin
      for (int word = 0; word < 96; word++) begin
        if (writes[stack][word] != 3 * ((sites - stack + 1) / 2)) begin
          failed++;
          $display("FAIL stack %0d word %0d written %0d times", stack, word, writes[stack][word]);
        end
      end
    end
    for (int site = 0; site < sites; site++) begin
      $display("site %0d: last direction to X_15 written %0d cycles, to first result %0d cycles",
               site, last_hop_write[site] - last_command[site], first_result[site] - last_command[site]);
    end
    $display("cycles waited for stack_free: %0d", free_wait);
    $display("tile M=%0d: %0d passed, %0d failed", MULTIPLIERS, passed, failed);
    if (failed != 0) begin
      $fatal(1, "tile testbench failed");
    end
    $finish;
  end

endmodule
