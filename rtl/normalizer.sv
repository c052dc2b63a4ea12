// ============================================================================
// normalizer.sv  Leading position, 18-bit window and sticky bit
// ============================================================================

module normalizer #(
  parameter int WIDTH     = 296,
  parameter int PAD       = 24,
  parameter int TAG_WIDTH = 4,
  localparam int CHUNKS   = (WIDTH + PAD + 15) / 16,
  localparam int EXTENDED = CHUNKS * 16,
  localparam int POSITION = $clog2(EXTENDED)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [17:0]   out_window,
  output logic [POSITION-1:0]  out_position,
  output logic                 out_sticky,
  output logic                 out_zero
);

  logic [EXTENDED+16:0]   framed;
  logic [EXTENDED-1:0]    boundary;
  logic [CHUNKS-1:0]      chunk_boundary;
  logic [CHUNKS-1:0]      chunk_nonzero;
  logic [CHUNKS-1:0]      nonzero_below;
  logic [$clog2(CHUNKS+1)-1:0] top_chunk;
  logic [CHUNKS-1:0]      top_select;
  logic                   any_boundary;
  logic [32:0]            excerpt;
  logic                   coarse_sticky;

  logic                   stage_valid;
  logic [TAG_WIDTH-1:0]   stage_tag;
  logic [$clog2(CHUNKS+1)-1:0] stage_chunk;
  logic [32:0]            stage_excerpt;
  logic                   stage_sticky;
  logic                   stage_zero;

  logic [15:0]            fine_select;
  logic [3:0]             fine;
  logic [32:0]            fine_boundary;
  logic [17:0]            aligned;
  logic [15:0]            below;
  logic                   fine_sticky;

  // Value padded with zeros below, sign above, and one more chunk of zeros
  assign framed = {{(EXTENDED - WIDTH - PAD + 1){in_value[WIDTH-1]}}, in_value, {(PAD + 16){1'b0}}};

  // Boundaries between a bit and the one above it
  always_comb begin
    for (int i = 0; i < EXTENDED; i++) begin
      boundary[i] = framed[i + 16] ^ framed[i + 17];
    end
  end

  // Chunk flags
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_boundary[c] = |boundary[16 * c +: 16];
      chunk_nonzero[c]  = |framed[16 * c + 16 +: 16];
    end
  end

  assign nonzero_below[0] = 1'b0;

  for (genvar c = 1; c < CHUNKS; c++) begin : g_below
    assign nonzero_below[c] = |chunk_nonzero[c-1:0];
  end

  // Highest chunk holding a boundary, as a one-hot select
  for (genvar c = 0; c < CHUNKS; c++) begin : g_top
    if (c == CHUNKS - 1) begin : g_last
      assign top_select[c] = chunk_boundary[c];
    end else begin : g_lower
      assign top_select[c] = chunk_boundary[c] & !(|chunk_boundary[CHUNKS-1:c+1]);
    end
  end

  always_comb begin
    top_chunk = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      top_chunk = top_chunk | ({($clog2(CHUNKS+1)){top_select[c]}} & ($clog2(CHUNKS+1))'(c));
    end
  end

  assign any_boundary = |chunk_boundary;

  // Bits 16c-16 to 16c+16 around the top chunk c, and the chunks below them
  always_comb begin
    excerpt       = '0;
    coarse_sticky = 1'b0;
    for (int c = 0; c < CHUNKS; c++) begin
      excerpt = excerpt | ({33{top_select[c]}} & framed[16 * c +: 33]);
      if (c >= 2) begin
        coarse_sticky = coarse_sticky | (top_select[c] & nonzero_below[c - 1]);
      end
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_tag     <= in_tag;
      stage_chunk   <= top_chunk;
      stage_excerpt <= excerpt;
      stage_sticky  <= coarse_sticky;
      stage_zero    <= !any_boundary;
    end
  end

  // Leading boundary inside the excerpt, bits 16 to 31
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fine_boundary[i] = stage_excerpt[i] ^ stage_excerpt[i + 1];
    end
    fine_boundary[32] = 1'b0;
  end

  for (genvar i = 0; i < 16; i++) begin : g_fine
    if (i == 15) begin : g_last
      assign fine_select[i] = fine_boundary[31];
    end else begin : g_lower
      assign fine_select[i] = fine_boundary[i + 16] & !(|fine_boundary[31:i+17]);
    end
  end

  always_comb begin
    fine = '0;
    for (int i = 0; i < 16; i++) begin
      fine = fine | ({4{fine_select[i]}} & 4'(i));
    end
  end

  // Window and the bits below it, selected by the one-hot position
  assign below[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_below_fine
    assign below[i] = |stage_excerpt[i-1:0];
  end

  always_comb begin
    aligned     = '0;
    fine_sticky = 1'b0;
    for (int i = 0; i < 16; i++) begin
      aligned     = aligned | ({18{fine_select[i]}} & stage_excerpt[i +: 18]);
      fine_sticky = fine_sticky | (fine_select[i] & below[i]);
    end
  end

  assign out_valid    = stage_valid;
  assign out_tag      = stage_tag;
  assign out_window   = aligned;
  assign out_position = POSITION'(stage_chunk * 16) + POSITION'(fine);
  assign out_sticky   = stage_sticky | fine_sticky;
  assign out_zero     = stage_zero;

endmodule
