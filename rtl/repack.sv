// ============================================================================
// repack.sv  Shared exponent, rounding and packing of 24 components
// ============================================================================

module repack #(
  parameter int INPUTS = 2,
  parameter int BANKS  = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [INPUTS-1:0]              in_valid,
  input  logic [INPUTS-1:0]              in_bank,
  input  logic [INPUTS-1:0][4:0]         in_index,
  input  logic [INPUTS-1:0][17:0]        in_window,
  input  logic [INPUTS-1:0][11:0]        in_base,
  input  logic [INPUTS-1:0]              in_sticky,
  input  logic [INPUTS-1:0][7:0]         in_address,
  output logic                           wr_valid,
  output logic [7:0]                     wr_address,
  output logic [63:0]                    wr_data,
  input  logic                           wr_ready,
  output logic                           done
);

  typedef struct packed {
    logic signed [17:0] window;
    logic signed [11:0] base;
    logic               sticky;
    logic [1:0]         extra;
  } entry_t;

  entry_t [BANKS-1:0][23:0]         entries;
  logic   [BANKS-1:0][7:0]          address;
  logic   [BANKS-1:0][4:0]          count;
  logic   [BANKS-1:0]               full;
  logic   [BANKS-1:0][8:0]          largest;
  logic   [BANKS-1:0][4:0]          arrivals;
  logic   [BANKS-1:0][8:0]          maximum;
  logic   [BANKS-1:0][4:0]          merge_arrivals;
  logic   [BANKS-1:0][8:0]          merge_maximum;

  logic   [INPUTS-1:0][1:0]         extra;
  logic   [INPUTS-1:0][12:0]        exact;
  logic   [INPUTS-1:0][8:0]         demand;
  logic   [BANKS-1:0][3:0][8:0]     candidate;
  logic   [INPUTS-1:0]              stage_valid;
  logic   [INPUTS-1:0]              stage_bank;
  logic   [INPUTS-1:0][8:0]         stage_demand;

  logic                             active;
  logic                             bank;
  logic   [2:0]                     word;
  logic   [7:0]                     exponent;
  logic                             advance;
  logic   [3:0]                     nibble;
  logic   [3:0][14:0]               mantissa;
  logic                             last_word;
  logic                             pending_last;
  logic                             start;
  entry_t [3:0]                     current;

  // RNE of (window + sticky) / 2^shift lies in [-16384, 16383]; the range is
  // tested on the rounded quotient, since rounding moves it by at most one
  function automatic logic fits(input logic signed [17:0] window, input logic sticky, input int shift);
    logic signed [17:0] quotient;
    logic signed [18:0] rounded;
    logic               guard;
    logic               rest;
    logic               up;
    quotient = window >>> shift;
    guard    = window[shift - 1];
    rest     = sticky | (|(window & ~(18'h3FFFF << (shift - 1))));
    up       = guard & (rest | quotient[0]);
    rounded  = 19'(quotient) + 19'(up);
    return (rounded >= -19'sd16384) && (rounded <= 19'sd16383);
  endfunction

  function automatic logic [8:0] larger(input logic [8:0] a, input logic [8:0] b);
    return (a > b) ? a : b;
  endfunction

  // Mantissa at the shared exponent. The window runs from the sign boundary
  // down 18 bits, and no shift below 2 ever fits 15 bits, so the guard bit
  // of any usable shift lies in the window and lower bits only count as sticky.
  function automatic logic [14:0] convert(input entry_t item, input logic [7:0] shared);
    logic signed [12:0] shift;
    logic signed [17:0] quotient;
    logic               guard;
    logic               rest;
    logic               up;
    logic [4:0]         amount;
    shift  = 13'(shared) - 13'(item.base);
    amount = shift[4:0];
    if (item.window == 18'sd0) begin
      return 15'd0;
    end else if (shift < $signed(13'd2 + 13'(item.extra))) begin
      return item.window[17] ? 15'h4000 : 15'h3FFF;
    end else if (shift > 13'sd18) begin
      return 15'd0;
    end else begin
      quotient = item.window >>> amount;
      guard    = item.window[amount - 5'd1];
      rest     = item.sticky | (|(item.window & ~(18'h3FFFF << (amount - 5'd1))));
      up       = guard & (rest | quotient[0]);
      return 15'(quotient + {17'd0, up});
    end
  endfunction

  // Smallest exponent of each arriving component
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      if (fits(in_window[i], in_sticky[i], 2)) begin
        extra[i] = 2'd0;
      end else if (fits(in_window[i], in_sticky[i], 3)) begin
        extra[i] = 2'd1;
      end else begin
        extra[i] = 2'd2;
      end
      exact[i] = 13'($signed(in_base[i])) + 13'sd2 + 13'(extra[i]);
      if (in_window[i] == 18'd0 || exact[i][12]) begin
        demand[i] = '0;
      end else if (exact[i] > 13'd256) begin
        demand[i] = 9'd256;
      end else begin
        demand[i] = exact[i][8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_bank   <= in_bank;
    stage_demand <= demand;
  end

  // Component store
  always_ff @(posedge clk) begin
    for (int i = 0; i < INPUTS; i++) begin
      if (in_valid[i]) begin
        entries[BANKS == 1 ? 0 : in_bank[i]][in_index[i]] <= '{window: in_window[i], base: in_base[i],
                                                               sticky: in_sticky[i], extra: extra[i]};
        address[BANKS == 1 ? 0 : in_bank[i]] <= in_address[i];
      end
    end
  end

  // Arrival count and largest demand of each bank; demands count from zero,
  // the smallest exponent, to 256, which already means saturation, so the
  // maximum is a plain tree over at most four inputs
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      arrivals[k]  = '0;
      candidate[k] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        if (stage_valid[i] && (BANKS == 1 || stage_bank[i] == k[0])) begin
          arrivals[k]     = arrivals[k] + 5'd1;
          candidate[k][i] = stage_demand[i];
        end
      end
      maximum[k] = larger(larger(candidate[k][0], candidate[k][1]), larger(candidate[k][2], candidate[k][3]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_arrivals <= '0;
    end else begin
      merge_arrivals <= arrivals;
    end
  end

  always_ff @(posedge clk) begin
    merge_maximum <= maximum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count   <= '0;
      largest <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (done && bank == k[0]) begin
          count[k]   <= '0;
          largest[k] <= '0;
        end else begin
          count[k]   <= count[k] + merge_arrivals[k];
          largest[k] <= larger(largest[k], merge_maximum[k]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      full[k] = (count[k] == 5'd24);
    end
  end

  // Conversion, one word a cycle
  assign advance   = active && (!wr_valid || wr_ready);
  assign last_word = (word == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      bank     <= 1'b0;
      word     <= '0;
      exponent <= '0;
    end else begin
      if (start) begin
        active   <= 1'b1;
        word     <= '0;
        exponent <= largest[bank][8] ? 8'd255 : largest[bank][7:0];
      end else if (advance) begin
        word <= word + 3'd1;
        if (last_word) begin
          active <= 1'b0;
        end
      end
      if (done && BANKS == 2) begin
        bank <= !bank;
      end
    end
  end

  // Entries of the next word, taken a cycle ahead
  // A component stored in the same cycle is taken from the input, so the
  // copy always equals the store. The bank cannot change between a start
  // and the last word, and the late write handshake only picks among the
  // three candidates.
  function automatic entry_t stored(input logic [4:0] index);
    entry_t item;
    item = entries[bank][index];
    for (int i = 0; i < INPUTS; i++) begin
      if (in_valid[i] && (BANKS == 1 || in_bank[i] == bank) && in_index[i] == index) begin
        item = '{window: in_window[i], base: in_base[i], sticky: in_sticky[i], extra: extra[i]};
      end
    end
    return item;
  endfunction

  assign start = !active && !wr_valid && full[bank];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (start) begin
        current[j] <= stored(5'(j));
      end else if (advance) begin
        current[j] <= stored(5'(4 * (word + 3'd1) + j));
      end else begin
        current[j] <= stored(5'(4 * word + j));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mantissa[j] = convert(current[j], exponent);
    end
    case (word)
      3'd0:    nibble = exponent[3:0];
      3'd1:    nibble = exponent[7:4];
      default: nibble = 4'd0;
    endcase
  end

  // Write request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      pending_last <= 1'b0;
    end else if (advance) begin
      wr_valid     <= 1'b1;
      pending_last <= last_word;
    end else if (wr_ready) begin
      wr_valid     <= 1'b0;
      pending_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wr_data    <= {nibble, mantissa[3], mantissa[2], mantissa[1], mantissa[0]};
      wr_address <= address[bank] + 8'(word);
    end
  end

  assign done = wr_valid && wr_ready && pending_last;

endmodule
