// ============================================================================
// xprop_tb.sv  Four-state check of the dwf_top outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real RING_PERIOD = 10.0;
  localparam int  IDLE_CYCLES = 400;
  localparam int  LINK_BEATS  = 144;
  localparam int  DONE_LIMIT  = 600;
  localparam int  REPORTED    = 10;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [127:0] ingress_data;
  logic         ingress_first;
  logic         ingress_valid;
  logic         ingress_ready;
  logic [63:0]  egress_data;
  logic         egress_first;
  logic         egress_valid;
  logic         egress_ready;
  logic         seq_start;
  logic         seq_done;
  logic         seq_stall;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The ring clock starts 3.1 ns late so that its edges drift against the
  // core clock's
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic checking;
  int   errors;
  int   core_samples;
  int   ring_samples;
  int   done_pulses;
  int   ready_cycles;
  int   ring_bytes;
  int   first_unknown;

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= REPORTED)
      $display("ERROR: %t: %s is %s", $realtime, name, value);
  endtask

  // Outputs are sampled half a cycle after the edge that drives them
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(ingress_ready))
        report("ingress_ready", $sformatf("%b", ingress_ready));
      if ($isunknown(egress_valid))
        report("egress_valid", $sformatf("%b", egress_valid));
      if ($isunknown(seq_done))
        report("seq_done", $sformatf("%b", seq_done));
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out));
      if (egress_valid === 1'b1 && $isunknown(egress_first))
        report("egress_first with egress_valid", $sformatf("%b", egress_first));
      if (egress_valid === 1'b0 && $isunknown(egress_first))
        first_unknown++;
      if (egress_valid === 1'b1 && $isunknown(egress_data))
        report("egress_data with egress_valid", $sformatf("%h", egress_data));
      if (seq_done === 1'b1)
        done_pulses++;
      if (ingress_ready === 1'b1)
        ready_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        report("ring_out_data with ring_out_valid", $sformatf("%b", ring_out_data));
      if (ring_out_valid === 1'b1)
        ring_bytes++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(CORE_PERIOD * 0.2);
  endtask

  // One ingress beat, held until the block takes it
  task automatic send_beat(input logic first, input logic [127:0] data);
    ingress_first = first;
    ingress_data  = data;
    ingress_valid = 1'b1;
    do
      @(posedge core_clk);
    while (ingress_ready !== 1'b1);
    #(CORE_PERIOD * 0.2);
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
  endtask

  task automatic send_ring_byte(input logic [7:0] value);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.2);
    ring_in_data  = value;
    ring_in_valid = 1'b1;
  endtask

  initial begin
    int start_pulses;

    $timeformat(-9, 3, " ns", 0);
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ingress_data  = '0;
    ingress_first = 1'b0;
    ingress_valid = 1'b0;
    egress_ready  = 1'b1;
    seq_start     = 1'b0;
    seq_stall     = 1'b0;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    checking      = 1'b0;
    errors        = 0;
    core_samples  = 0;
    ring_samples  = 0;
    done_pulses   = 0;
    ready_cycles  = 0;
    ring_bytes    = 0;
    first_unknown = 0;

    // Minimum reset lengths: 4 ring cycles, 8 core cycles
    fork
      begin
        repeat (4) @(posedge ring_clk);
        #(RING_PERIOD * 0.2);
        ring_rst_n = 1'b1;
      end
      begin
        core_cycles(8);
        core_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("resets released at %t", $realtime);

    // Inputs idle
    core_cycles(IDLE_CYCLES);

    // Ingress burst: start of pass, one link packet, end of pass
    send_beat(1'b1, 128'd1);
    send_beat(1'b1, {112'd0, 8'd1, 4'd0, 4'd3});
    for (int beat = 0; beat < LINK_BEATS; beat++)
      send_beat(1'b0, {4{$urandom}});
    send_beat(1'b1, 128'd5);

    // A read of IDENT on the ring, all six bytes zero
    for (int index = 0; index < 6; index++)
      send_ring_byte(8'h00);
    @(posedge ring_clk);
    #(RING_PERIOD * 0.2);
    ring_in_valid = 1'b0;

    // The empty pass ends with one seq_done pulse
    start_pulses = done_pulses;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.2);
    seq_start = 1'b1;
    core_cycles(1);
    seq_start = 1'b0;
    core_cycles(DONE_LIMIT);

    $display("%0d core and %0d ring cycles checked, ingress_ready high in %0d, %0d seq_done, %0d ring bytes",
             core_samples, ring_samples, ready_cycles, done_pulses - start_pulses, ring_bytes);
    $display("egress_first unknown in %0d cycles with egress_valid low (not an error)", first_unknown);
    if (ready_cycles == 0) begin
      errors++;
      $display("ERROR: ingress_ready never rose");
    end
    if (done_pulses - start_pulses != 1) begin
      errors++;
      $display("ERROR: %0d seq_done pulses after the empty pass, expected 1", done_pulses - start_pulses);
    end
    if (ring_bytes != 6) begin
      errors++;
      $display("ERROR: %0d ring bytes forwarded, expected 6", ring_bytes);
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
