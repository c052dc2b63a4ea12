// ============================================================================
// scratch_arbiter.sv  Priority access to the tile's scratch macro
// ============================================================================

module scratch_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        copy_valid,
  input  logic [7:0]  copy_address,
  input  logic [63:0] copy_data,
  input  logic        hop_valid,
  input  logic [7:0]  hop_address,
  input  logic [63:0] hop_data,
  output logic        hop_ready,
  input  logic        sweep_valid,
  input  logic        sweep_write,
  input  logic [7:0]  sweep_address,
  input  logic [63:0] sweep_data,
  input  logic [5:0]  sweep_tag,
  output logic        sweep_grant,
  input  logic        drain_valid,
  input  logic [7:0]  drain_address,
  output logic        drain_grant,
  output logic        scratch_ce,
  output logic        scratch_we,
  output logic [7:0]  scratch_addr,
  output logic [63:0] scratch_wdata,
  input  logic [63:0] scratch_rdata,
  output logic        sweep_rd_valid,
  output logic        drain_rd_valid,
  output logic [5:0]  rd_tag,
  output logic [63:0] rd_data
);

  logic       grant_any;
  logic       read_sweep;
  logic       read_drain;
  logic       access_sweep;
  logic       access_drain;
  logic [5:0] access_tag;

  // Coefficient copy, hop write, sweep, drain
  assign hop_ready   = hop_valid && !copy_valid;
  assign sweep_grant = sweep_valid && !copy_valid && !hop_valid;
  assign drain_grant = drain_valid && !copy_valid && !hop_valid && !sweep_valid;
  assign grant_any   = copy_valid || hop_valid || sweep_valid || drain_valid;
  assign read_sweep  = sweep_grant && !sweep_write;
  assign read_drain  = drain_grant;

  // Macro pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_ce <= 1'b0;
      scratch_we <= 1'b0;
    end else begin
      scratch_ce <= grant_any;
      scratch_we <= copy_valid || hop_valid || (sweep_valid && sweep_write);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      if (copy_valid) begin
        scratch_addr  <= copy_address;
        scratch_wdata <= copy_data;
      end else if (hop_valid) begin
        scratch_addr  <= hop_address;
        scratch_wdata <= hop_data;
      end else if (sweep_valid) begin
        scratch_addr  <= sweep_address;
        scratch_wdata <= sweep_data;
      end else begin
        scratch_addr  <= drain_address;
      end
    end
  end

  // Read owner: the access is at the pins in the next cycle and its data one
  // cycle later; each reader registers the macro's data itself on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_sweep   <= 1'b0;
      access_drain   <= 1'b0;
      sweep_rd_valid <= 1'b0;
      drain_rd_valid <= 1'b0;
    end else begin
      access_sweep   <= read_sweep;
      access_drain   <= read_drain;
      sweep_rd_valid <= access_sweep;
      drain_rd_valid <= access_drain;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= sweep_tag;
    rd_tag     <= access_tag;
  end

  assign rd_data = scratch_rdata;

endmodule
