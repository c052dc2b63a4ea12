// ============================================================================
// hop_input.sv  Direction command, neighbour words and link matrix load
// ============================================================================

module hop_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cmd_valid,
  input  logic [2:0]        cmd_direction,
  input  logic [3:0]        cmd_slice,
  input  logic [2:0]        cmd_link_slot,
  input  logic [127:0]      net_data,
  input  logic              net_valid,
  output logic              link_ce,
  output logic [7:0]        link_addr,
  input  logic [63:0]       link_rdata,
  output logic              job_start,
  output logic [2:0]        job_direction,
  output logic [3:0]        job_slice,
  output logic [7:0]        job_exponent,
  output logic [11:0][15:0] job_half,
  output logic [17:0][15:0] job_matrix
);

  logic [3:0]               phase;
  logic [2:0]               direction;
  logic [3:0]               slice;
  logic [2:0]               slot;
  logic                     load_buffer;
  logic                     job_buffer;
  logic [7:0]               link_base;

  logic [23:0][14:0]        spinor;
  logic [7:0]               exponent;
  logic [11:0][15:0]        half;

  logic [1:0][17:0][15:0]   matrix;
  logic [2:0]               link_word;

  // Command phase: the command register is phase 1, the job starts in phase 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (cmd_valid) begin
      phase <= 4'd1;
    end else if (phase == 4'd8) begin
      phase <= '0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      direction <= cmd_direction;
      slice     <= cmd_slice;
      slot      <= cmd_link_slot;
    end
  end

  // Link reads in phases 2 to 6, values 18d to 18d+17 from word 36 slot + 18d/4
  assign link_base = (8'(slot) * 8'd36) + ((8'(direction) * 8'd9) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ce <= 1'b0;
    end else begin
      link_ce <= (phase >= 4'd1) && (phase <= 4'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (phase >= 4'd1 && phase <= 4'd5) begin
      link_addr <= link_base + 8'(phase - 4'd1);
    end
  end

  // Link data arrive in phases 3 to 7; odd directions start two values into a word
  assign link_word = 3'(phase - 4'd3);

  always_ff @(posedge clk) begin
    if (phase >= 4'd3 && phase <= 4'd7) begin
      for (int j = 0; j < 18; j++) begin
        if (!direction[0] && link_word == 3'(j / 4)) begin
          matrix[load_buffer][j] <= link_rdata[16 * (j % 4) +: 16];
        end
        if (direction[0] && link_word == 3'((j + 2) / 4)) begin
          matrix[load_buffer][j] <= link_rdata[16 * ((j + 2) % 4) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_buffer <= 1'b0;
    end else if (phase == 4'd8) begin
      load_buffer <= !load_buffer;
    end
  end

  // Neighbour words in phases 2 to 4
  always_ff @(posedge clk) begin
    if (net_valid && phase >= 4'd2 && phase <= 4'd4) begin
      for (int j = 0; j < 8; j++) begin
        if (phase == 4'd2) begin
          spinor[j] <= net_data[15 * j +: 15];
        end
        if (phase == 4'd3) begin
          spinor[8 + j] <= net_data[15 * j +: 15];
        end
        if (phase == 4'd4) begin
          spinor[16 + j] <= net_data[15 * j +: 15];
        end
      end
      if (phase == 4'd2) begin
        exponent <= net_data[127:120];
      end
    end
  end

  // Projection in phase 7, held for the whole job
  projection u_projection (
    .spinor    (spinor),
    .direction (direction),
    .half      (half)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= (phase == 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd7) begin
      job_direction <= direction;
      job_slice     <= slice;
      job_exponent  <= exponent;
      job_half      <= half;
      job_buffer    <= load_buffer;
    end
  end

  assign job_matrix = matrix[job_buffer];

endmodule
