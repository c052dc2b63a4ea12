// ============================================================================
// top_smoke_tb.sv  Directed smoke test of the dwf_top units
// ============================================================================

`timescale 1ns/1ps

module top_smoke_tb;

  localparam int MULTIPLIERS      = dwf_pkg::MULTIPLIERS;
  localparam int DIRECTION_CYCLES = 72 / MULTIPLIERS;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] ingress_data = '0;
  logic         ingress_first = 1'b0;
  logic         ingress_valid = 1'b0;
  logic         ingress_ready;
  logic [63:0]  egress_data;
  logic         egress_first;
  logic         egress_valid;
  logic         egress_ready = 1'b0;
  logic         seq_start = 1'b0;
  logic         seq_done;
  logic         seq_stall = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [19:0]  scan_out;

  always #0.4715 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  dwf_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_data   (ingress_data),
    .ingress_first  (ingress_first),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .egress_data    (egress_data),
    .egress_first   (egress_first),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .seq_start      (seq_start),
    .seq_done       (seq_done),
    .seq_stall      (seq_stall),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  logic [127:0] spinor_model   [8][256];
  logic [63:0]  link_model     [8][256];
  logic [127:0] spinor_pending [5][8][48];
  logic [63:0]  link_pending   [7][8][36];
  logic [31:0]  stub_first_word [int];
  logic [27:0]  coef_model   [64];
  logic [383:0] group_descriptor [$];
  logic [23:0]  group_link_slots [$];
  int           errors;
  int           checked_net;
  int           checked_link;
  int           checked_coef;
  int           gaps_in_group;
  int           back_to_back_groups;
  int           core_cycle;
  bit           check_stub_words;
  int           ingress_gap_percent;
  int           egress_ready_percent;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", core_cycle, message);
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  // Inputs change only at falling edges
  task automatic send_beat(input logic first, input logic [127:0] data);
    if (core_clk)
      @(negedge core_clk);
    while ($urandom_range(99) < ingress_gap_percent) begin
      @(negedge core_clk);
    end
    ingress_valid = 1'b1;
    ingress_first = first;
    ingress_data  = data;
    @(posedge core_clk);
    while (!ingress_ready) @(posedge core_clk);
    @(negedge core_clk);
    ingress_valid = 1'b0;
    ingress_data  = {4{$urandom}};
  endtask

  function automatic logic [127:0] header(input int kind, input int slot, input int uses);
    logic [127:0] beat;
    beat        = {$urandom, $urandom, $urandom, $urandom};
    beat[3:0]   = 4'(kind);
    beat[7:4]   = 4'(slot);
    beat[15:8]  = 8'(uses);
    return beat;
  endfunction

  // The reference takes a packet once its slot turns from empty to full
  logic [4:0] spinor_full_seen = '0;
  logic [6:0] link_full_seen   = '0;

  always @(posedge core_clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      if (dut.u_ingress.spinor_full[slot] && !spinor_full_seen[slot]) begin
        for (int bank = 0; bank < 8; bank++) begin
          for (int row = 0; row < 48; row++) begin
            spinor_model[bank][48 * slot + row] = spinor_pending[slot][bank][row];
          end
        end
      end
    end
    for (int slot = 0; slot < 7; slot++) begin
      if (dut.u_ingress.link_full[slot] && !link_full_seen[slot]) begin
        for (int bank = 0; bank < 8; bank++) begin
          for (int row = 0; row < 36; row++) begin
            link_model[bank][36 * slot + row] = link_pending[slot][bank][row];
          end
        end
      end
    end
    spinor_full_seen = dut.u_ingress.spinor_full;
    link_full_seen   = dut.u_ingress.link_full;
  end

  task automatic send_stack(input int slot, input int uses);
    logic [127:0] beat;
    send_beat(1'b1, header(2, slot, uses));
    for (int index = 0; index < 384; index++) begin
      beat = {$urandom, $urandom, $urandom, $urandom};
      spinor_pending[slot][index % 8][index / 8] = beat;
      send_beat(1'b0, beat);
    end
  endtask

  task automatic send_link(input int slot, input int uses);
    logic [127:0] beat;
    int           row;
    int           pair;
    send_beat(1'b1, header(3, slot, uses));
    for (int index = 0; index < 144; index++) begin
      beat = {$urandom, $urandom, $urandom, $urandom};
      row  = index / 4;
      pair = index % 4;
      link_pending[slot][2 * pair][row]     = beat[63:0];
      link_pending[slot][2 * pair + 1][row] = beat[127:64];
      send_beat(1'b0, beat);
    end
  endtask

  // Each direction uses a rotated bank order and the slots given per bank
  function automatic logic [383:0] make_descriptor(input int rotate, input logic [23:0] bank_slots);
    logic [383:0] field;
    field = '0;
    for (int direction = 0; direction < 8; direction++) begin
      for (int tile = 0; tile < 8; tile++) begin
        field[48 * direction + 3 * tile +: 3] = 3'((tile + direction + rotate) % 8);
      end
      field[48 * direction + 24 +: 24] = bank_slots;
    end
    return field;
  endfunction

  task automatic send_descriptor(input logic [383:0] field, input logic [23:0] link_slots, input bit expected_valid = 1'b1);
    logic [127:0] beat;
    beat         = header(4, 0, 0);
    beat[39:16]  = link_slots;
    send_beat(1'b1, beat);
    send_beat(1'b0, field[127:0]);
    send_beat(1'b0, field[255:128]);
    send_beat(1'b0, field[383:256]);
    if (expected_valid) begin
      group_descriptor.push_back(field);
      group_link_slots.push_back(link_slots);
    end
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  task automatic ring_frame(input logic [7:0] byte0, input logic [7:0] address, input logic [31:0] data,
                            output logic [7:0] byte0_out, output logic [31:0] data_out);
    logic [7:0] sent [6];
    logic [7:0] seen [6];
    int         count;
    sent = '{byte0, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    count = 0;
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data  = sent[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        while (count < 6) begin
          @(posedge ring_clk);
          if (ring_out_valid) begin
            seen[count] = ring_out_data;
            count++;
          end
        end
      end
    join
    if (seen[1] != address)
      fail($sformatf("ring address byte changed to %02x", seen[1]));
    byte0_out = seen[0];
    data_out  = {seen[5], seen[4], seen[3], seen[2]};
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] byte0;
    ring_frame(8'h00, address, 32'hdeadbeef, byte0, value);
    if (byte0 != 8'h20)
      fail($sformatf("ring read byte 0 is %02x", byte0));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  byte0;
    logic [31:0] echo;
    ring_frame(8'h10, address, value, byte0, echo);
    if (byte0 != 8'h30 || echo != value)
      fail($sformatf("ring write echo %02x %08x", byte0, echo));
  endtask

  // ==========================================================================
  // Monitors at the tile pins
  // ==========================================================================

  for (genvar tile = 0; tile < 8; tile++) begin : g_monitor
    int           group_index = -1;
    logic [127:0] expected_word [$];
    int           expected_cycle [$];
    int           last_command = -1000;
    int           link_expected_cycle = -1;
    logic [63:0]  link_expected;
    int           coef_count;

    always @(posedge core_clk) begin
      logic [383:0] field;
      logic [2:0]   bank;
      logic [2:0]   slot;
      int           direction;
      int           slice;

      if (dut.g_tile[tile].u_tile.cmd_valid) begin
        direction = int'(dut.g_tile[tile].u_tile.cmd_direction);
        slice     = int'(dut.g_tile[tile].u_tile.cmd_slice);
        if (direction == 0 && slice == 0)
          group_index++;
        if (core_cycle - last_command < DIRECTION_CYCLES)
          fail($sformatf("tile %0d commands %0d cycles apart", tile, core_cycle - last_command));
        if (tile == 0 && core_cycle - last_command > DIRECTION_CYCLES && !(direction == 0 && slice == 0))
          gaps_in_group++;
        if (tile == 0 && core_cycle - last_command == DIRECTION_CYCLES && direction == 0 && slice == 0)
          back_to_back_groups++;
        last_command = core_cycle;
        if (group_index >= group_descriptor.size()) begin
          fail($sformatf("tile %0d runs a group that was not sent", tile));
        end else begin
          field = group_descriptor[group_index];
          bank  = field[48 * direction + 3 * tile +: 3];
          slot  = field[48 * direction + 24 + 3 * bank +: 3];
          if (dut.g_tile[tile].u_tile.cmd_link_slot != group_link_slots[group_index][3 * tile +: 3])
            fail($sformatf("tile %0d link slot %0d", tile, dut.g_tile[tile].u_tile.cmd_link_slot));
          if (direction == 0)
            stub_first_word[(group_index * 8 + tile) * 16 + slice] = spinor_model[bank][48 * slot + 3 * slice][31:0];
          for (int word = 0; word < 3; word++) begin
            expected_word.push_back(spinor_model[bank][48 * slot + 3 * slice + word]);
            expected_cycle.push_back(core_cycle + 2 + word);
          end
        end
      end

      if (dut.g_tile[tile].u_tile.net_valid) begin
        if (expected_cycle.size() == 0 || expected_cycle[0] != core_cycle) begin
          fail($sformatf("tile %0d unexpected net word", tile));
        end else begin
          checked_net++;
          if (dut.g_tile[tile].u_tile.net_data != expected_word[0])
            fail($sformatf("tile %0d net word %032x, expected %032x", tile, dut.g_tile[tile].u_tile.net_data, expected_word[0]));
          void'(expected_word.pop_front());
          void'(expected_cycle.pop_front());
        end
      end else if (expected_cycle.size() != 0 && expected_cycle[0] <= core_cycle) begin
        fail($sformatf("tile %0d missing net word", tile));
        void'(expected_word.pop_front());
        void'(expected_cycle.pop_front());
      end

      if (link_expected_cycle == core_cycle)
        checked_link++;
      if (link_expected_cycle == core_cycle && dut.g_tile[tile].u_tile.link_rdata != link_expected)
        fail($sformatf("tile %0d link word %016x, expected %016x", tile, dut.g_tile[tile].u_tile.link_rdata, link_expected));
      if (dut.g_tile[tile].u_tile.link_ce) begin
        link_expected_cycle = core_cycle + 1;
        link_expected       = link_model[tile][dut.g_tile[tile].u_tile.link_addr];
      end

      if (dut.g_tile[tile].u_tile.coef_valid) begin
        checked_coef++;
        if (dut.g_tile[tile].u_tile.coef_index != 6'(coef_count) ||
            dut.g_tile[tile].u_tile.coef_data != coef_model[coef_count])
          fail($sformatf("tile %0d coefficient %0d", tile, coef_count));
        coef_count = (coef_count + 1) % 64;
      end
    end
  end

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  int egress_words;
  int done_pulses;
  int done_cycle;

  always @(negedge core_clk) begin
    egress_ready <= ($urandom_range(99) < egress_ready_percent);
  end

  always @(posedge core_clk) begin
    int           group;
    int           slice;
    int           tile;
    int           word;
    logic [63:0]  expected;

    if (seq_done) begin
      done_pulses++;
      done_cycle = core_cycle;
    end
    if (egress_valid && egress_ready) begin
      group = egress_words / 768;
      slice = 15 - (egress_words % 768) / 48;
      tile  = (egress_words % 48) / 6;
      word  = egress_words % 6;
      if (egress_first != (word == 0))
        fail($sformatf("egress_first wrong on word %0d", egress_words));
      if (check_stub_words) begin
        expected = {8'(group + 1), 8'(slice), 16'(word), stub_first_word[(group * 8 + tile) * 16 + slice]};
        if (egress_data != expected)
          fail($sformatf("egress word %0d is %016x, expected %016x", egress_words, egress_data, expected));
      end
      egress_words++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic phase(input string name);
    $display("cycle %0d: %s", core_cycle, name);
  endtask

  task automatic start_pass();
    @(negedge core_clk);
    seq_start = 1'b1;
    @(negedge core_clk);
    seq_start = 1'b0;
  endtask

  task automatic wait_done(input int expected_pulses, input int limit);
    int waited;
    waited = 0;
    while (done_pulses < expected_pulses && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (done_pulses < expected_pulses)
      fail("seq_done did not arrive");
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0]  byte0;

    errors               = 0;
    core_cycle           = 0;
    ingress_gap_percent  = 10;
    egress_ready_percent = 70;
    check_stub_words     = $test$plusargs("stub");
    reset_both();
    if (ingress_ready !== 1'b1)
      fail("ingress_ready low after reset");

    phase("ring registers");
    ring_read(8'h00, value);
    if (value != {24'h445746, 8'(MULTIPLIERS)})
      fail($sformatf("IDENT reads %08x", value));
    ring_frame(8'h03, 8'h00, 32'h01020304, byte0, value);
    if (byte0 != 8'h02 || value != 32'h01020304)
      fail($sformatf("hop frame came back as %02x %08x", byte0, value));
    ring_frame(8'h20, 8'h01, 32'h55667788, byte0, value);
    if (byte0 != 8'h20 || value != 32'h55667788)
      fail("done frame changed");
    ring_write(8'h01, 32'hcafe0123);
    ring_read(8'h01, value);
    if (value != 32'hcafe0123)
      fail($sformatf("SCRATCH reads %08x", value));
    ring_read(8'h07, value);
    if (value != 32'd0)
      fail("unlisted register is not zero");

    phase("coefficient table, written back to back");
    ring_write(8'h02, 32'd0);
    for (int index = 0; index < 64; index++) begin
      coef_model[index] = 28'($urandom);
      ring_write(8'h03, {4'd0, coef_model[index]});
    end
    repeat (20) @(posedge ring_clk);
    ring_read(8'h04, value);
    if (value[4:0] != 5'd0)
      fail($sformatf("STATUS after the coefficient writes is %02x", value[4:0]));
    ring_read(8'h02, value);
    if (value != 32'd0)
      fail($sformatf("COEF_INDEX did not wrap, reads %0d", value));
    for (int index = 0; index < 64; index++) begin
      if (dut.u_coef_table.u_macro.memory[index] != coef_model[index])
        fail($sformatf("coefficient %0d not in the table", index));
    end

    phase("discard before a start of pass, then one group");
    send_beat(1'b1, header(2, 0, 1));
    send_beat(1'b0, 128'd1);
    send_beat(1'b1, header(1, 0, 0));
    send_stack(0, 1);
    send_link(0, 1);
    send_descriptor(make_descriptor(0, 24'd0), 24'd0);
    send_beat(1'b1, header(5, 0, 0));
    start_pass();
    wait_done(1, 20000);
    if (egress_words != 768)
      fail($sformatf("%0d egress words after one group", egress_words));
    if (dut.u_ingress.spinor_full != 5'd0 || dut.u_ingress.link_full != 7'd0)
      fail("slots not released after the group");

    // The second group waits for a refill of a stack that the first releases,
    // the third for a link set that the second releases
    phase("groups waiting for refills");
    egress_ready_percent = 100;
    send_beat(1'b1, header(1, 0, 0));
    send_stack(1, 2);
    send_stack(3, 1);
    send_link(2, 0);
    send_link(5, 2);
    start_pass();
    send_descriptor(make_descriptor(3, {3'd3, 3'd1, 3'd3, 3'd1, 3'd3, 3'd1, 3'd3, 3'd1}), {8{3'd5}});
    send_descriptor(make_descriptor(5, {8{3'd3}}), {3'd2, 3'd5, 3'd2, 3'd5, 3'd2, 3'd5, 3'd2, 3'd5});
    send_descriptor(make_descriptor(1, {8{3'd1}}), {8{3'd2}});
    send_stack(3, 1);
    send_link(2, 1);
    send_beat(1'b1, header(5, 0, 0));
    wait_done(2, 40000);
    if (egress_words != 4 * 768)
      fail($sformatf("%0d egress words after four groups", egress_words));

    phase("stall, with writes that meet the reads");
    send_beat(1'b1, header(1, 0, 0));
    send_stack(4, 2);
    send_link(6, 2);
    send_descriptor(make_descriptor(2, {8{3'd4}}), {8{3'd6}});
    send_descriptor(make_descriptor(6, {8{3'd4}}), {8{3'd6}});
    send_beat(1'b1, header(5, 0, 0));
    start_pass();
    send_stack(0, 1);
    send_link(1, 1);
    @(negedge core_clk);
    seq_stall = 1'b1;
    repeat (3) @(posedge core_clk);
    value = 32'(g_monitor[0].last_command);
    repeat (200) @(posedge core_clk);
    if (g_monitor[0].last_command != int'(value))
      fail("a command was issued during the stall");
    @(negedge core_clk);
    seq_stall = 1'b0;
    wait_done(3, 20000);
    if (back_to_back_groups != 1)
      fail($sformatf("%0d groups issued back to back, expected 1", back_to_back_groups));

    phase("packet errors and their clear");
    send_beat(1'b1, header(9, 0, 0));
    send_beat(1'b1, header(2, 6, 1));
    send_descriptor(make_descriptor(0, {8{3'd5}}), 24'd0, 1'b0);
    repeat (10) @(posedge ring_clk);
    ring_read(8'h04, value);
    if (value[1] != 1'b1)
      fail("packet_error not set");
    ring_write(8'h04, 32'h2);
    repeat (10) @(posedge ring_clk);
    ring_read(8'h04, value);
    if (value[1] != 1'b0)
      fail("packet_error not cleared");

    phase("coefficient write during a pass is dropped");
    start_pass();
    repeat (100) @(posedge core_clk);
    ring_write(8'h03, 32'h0abcdef);
    repeat (10) @(posedge ring_clk);
    ring_read(8'h04, value);
    if (value[0] != 1'b1 || value[3] != 1'b1)
      fail($sformatf("STATUS during a pass with a dropped write reads %02x", value[4:0]));
    if (dut.u_coef_table.u_macro.memory[0] != coef_model[0])
      fail("coefficient written during a pass");
    send_beat(1'b1, header(5, 0, 0));
    wait_done(4, 2000);
    ring_write(8'h04, 32'h1);
    repeat (10) @(posedge ring_clk);
    ring_read(8'h04, value);
    if (value[4:0] != 5'd0)
      fail($sformatf("STATUS after the clear reads %02x", value[4:0]));

    phase("core reset in mid-packet, then a stream that starts with a stray stack");
    fork
      send_stack(2, 1);
      begin
        repeat (100) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    if (dut.u_ingress.spinor_full != 5'd0)
      fail("slot full after the core reset");
    send_stack(2, 1);
    if (dut.u_ingress.spinor_full != 5'd0)
      fail("stack accepted before a start of pass");
    send_beat(1'b1, header(1, 0, 0));
    send_stack(2, 1);
    repeat (10) @(posedge core_clk);
    if (dut.u_ingress.spinor_full != 5'b00100)
      fail("stack after the start of pass not full");

    repeat (20) @(posedge core_clk);
    $display("direction gaps inside a group: %0d (one stall expected), groups issued back to back: %0d",
             gaps_in_group, back_to_back_groups);
    if (errors == 0)
      $display("SMOKE PASS (%0d egress words, %0d passes, %0d net words, %0d link words, %0d coefficients checked)",
               egress_words, done_pulses, checked_net, checked_link, checked_coef);
    else
      $display("SMOKE FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("pass state %0d, group loaded %0d, queue %0d/%0d, head ready %0d, parser state %0d",
             dut.u_scheduler.state, dut.u_scheduler.current_valid, dut.u_ingress.queue_valid,
             dut.u_ingress.queue_tail_valid, dut.u_scheduler.head_ready, dut.u_ingress.state);
    $display("spinor slots %b, link slots %b, stack_free %b", dut.u_ingress.spinor_full, dut.u_ingress.link_full,
             dut.u_scheduler.stack_free_sample);
    $display("SMOKE FAIL (timeout)");
    $finish;
  end

endmodule
