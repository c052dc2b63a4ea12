// ============================================================================
// ingress.sv  Packet parser, slot states, bank writes and group queue
// ============================================================================

module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] ingress_data,
  input  logic         ingress_first,
  input  logic         ingress_valid,
  output logic         ingress_ready,

  output logic [7:0]   spinor_write_valid,
  output logic [7:0]   link_write_valid,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic [7:0]   spinor_write_done,
  input  logic [7:0]   link_write_done,

  output logic [4:0]   spinor_full,
  output logic [4:0]   spinor_last_use,
  output logic [6:0]   link_full,
  output logic [6:0]   link_last_use,
  input  logic [4:0]   spinor_release,
  input  logic [6:0]   link_release,

  output logic         queue_valid,
  output logic         queue_end_of_pass,
  output logic [383:0] queue_descriptor,
  output logic [23:0]  queue_link_slots,
  output logic [4:0]   queue_spinor_mask,
  output logic [6:0]   queue_link_mask,
  input  logic         queue_pop,

  output logic         packet_error
);

  localparam logic [3:0] KIND_START      = 4'd1;
  localparam logic [3:0] KIND_STACK      = 4'd2;
  localparam logic [3:0] KIND_LINK       = 4'd3;
  localparam logic [3:0] KIND_DESCRIPTOR = 4'd4;
  localparam logic [3:0] KIND_END        = 4'd5;

  localparam int STACK_BEATS = 384;
  localparam int LINK_BEATS  = 144;

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    STACK,
    LINK,
    DESCRIPTOR,
    CHECK,
    FILL
  } parse_state_t;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries behind a registered ready, so a full-rate stream never stops
  logic         input_push;
  logic         input_pop;
  logic         head_valid;
  logic         tail_valid;
  logic [127:0] head_data;
  logic [127:0] tail_data;
  logic         head_first;
  logic         tail_first;
  logic         head_from_tail;
  logic         head_from_push;
  logic         tail_from_push;
  logic         tail_valid_next;
  logic         head_load;

  assign input_push     = ingress_valid && ingress_ready;
  assign head_from_tail = input_pop && tail_valid;
  assign head_from_push = input_push && (!head_valid || (input_pop && !tail_valid));
  assign tail_from_push = input_push && head_valid && (!input_pop || tail_valid);

  assign tail_valid_next = tail_from_push || (tail_valid && !input_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      tail_valid    <= 1'b0;
      ingress_ready <= 1'b0;
    end else begin
      head_valid    <= head_from_push || head_from_tail || (head_valid && !input_pop);
      tail_valid    <= tail_valid_next;
      ingress_ready <= !tail_valid_next;
    end
  end

  // The entries take ingress_data straight from the port, so they are clocked
  // with the other registers and load through an enable. Behind a clock gate
  // they were clocked up to 124 ps after the registers' mean arrival, where
  // port registers must lie within 47 ps of it.
  assign head_load = head_from_tail || head_from_push;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data  <= head_from_tail ? tail_data : ingress_data;
      head_first <= head_from_tail ? tail_first : ingress_first;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_push) begin
      tail_data  <= ingress_data;
      tail_first <= ingress_first;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [3:0]  head_kind;
  logic [2:0]  head_slot;
  logic        head_slot_high;
  logic [7:0]  head_uses;
  logic [23:0] head_link_slots;
  logic        stack_slot_valid;
  logic        link_slot_valid;

  assign head_kind       = head_data[3:0];
  assign head_slot       = head_data[6:4];
  assign head_slot_high  = head_data[7];
  assign head_uses       = head_data[15:8];
  assign head_link_slots = head_data[39:16];

  assign stack_slot_valid = !head_slot_high && (head_slot <= 3'd4);
  assign link_slot_valid  = !head_slot_high && (head_slot <= 3'd6);

  // ==========================================================================
  // Slot states
  // ==========================================================================

  logic [7:0] spinor_uses [5];
  logic [7:0] link_uses   [7];
  logic       spinor_slot_empty;
  logic       link_slot_empty;
  logic       slot_fill;
  logic       fill_is_link;
  logic [2:0] packet_slot;
  logic [7:0] packet_uses;
  logic [7:0] packet_uses_taken;

  assign spinor_slot_empty = stack_slot_valid && !spinor_full[head_slot];
  assign link_slot_empty   = link_slot_valid && !link_full[head_slot];

  // A use count of zero counts as one
  assign packet_uses_taken = (packet_uses == 8'd0) ? 8'd1 : packet_uses;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      if (!rst_n) begin
        spinor_full[slot] <= 1'b0;
        spinor_uses[slot] <= 8'd0;
      end else if (slot_fill && !fill_is_link && (packet_slot == 3'(slot))) begin
        spinor_full[slot] <= 1'b1;
        spinor_uses[slot] <= packet_uses_taken;
      end else if (spinor_release[slot]) begin
        spinor_full[slot] <= (spinor_uses[slot] != 8'd1);
        spinor_uses[slot] <= spinor_uses[slot] - 8'd1;
      end
    end
    for (int slot = 0; slot < 7; slot++) begin
      if (!rst_n) begin
        link_full[slot] <= 1'b0;
        link_uses[slot] <= 8'd0;
      end else if (slot_fill && fill_is_link && (packet_slot == 3'(slot))) begin
        link_full[slot] <= 1'b1;
        link_uses[slot] <= packet_uses_taken;
      end else if (link_release[slot]) begin
        link_full[slot] <= (link_uses[slot] != 8'd1);
        link_uses[slot] <= link_uses[slot] - 8'd1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      spinor_last_use[slot] = spinor_full[slot] && (spinor_uses[slot] == 8'd1);
    end
    for (int slot = 0; slot < 7; slot++) begin
      link_last_use[slot] = link_full[slot] && (link_uses[slot] == 8'd1);
    end
  end

  // ==========================================================================
  // Write buffer credits
  // ==========================================================================

  // Counts run ahead of the buffers, so a buffer never overflows
  logic [1:0] spinor_outstanding [8];
  logic [1:0] link_outstanding   [8];
  logic [7:0] spinor_issue;
  logic [7:0] link_issue;
  logic [7:0] spinor_credit;
  logic [7:0] link_credit;
  logic       spinor_drained;
  logic       link_drained;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        spinor_outstanding[bank] <= 2'd0;
        link_outstanding[bank]   <= 2'd0;
      end else begin
        spinor_outstanding[bank] <= spinor_outstanding[bank] + 2'(spinor_issue[bank]) - 2'(spinor_write_done[bank]);
        link_outstanding[bank]   <= link_outstanding[bank] + 2'(link_issue[bank]) - 2'(link_write_done[bank]);
      end
    end
  end

  always_comb begin
    spinor_drained = 1'b1;
    link_drained   = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      spinor_credit[bank] = (spinor_outstanding[bank] != 2'd2);
      link_credit[bank]   = (link_outstanding[bank] != 2'd2);
      spinor_drained      = spinor_drained && (spinor_outstanding[bank] == 2'd0);
      link_drained        = link_drained && (link_outstanding[bank] == 2'd0);
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================

  parse_state_t state;
  logic [8:0]   beat;
  logic [7:0]   row_addr;
  logic [2:0]   stack_bank;
  logic [1:0]   link_pair;
  logic         stack_beat;
  logic         link_beat;
  logic         descriptor_beat;
  logic         queue_room;
  logic         queue_push;
  logic         queue_push_end;
  logic [383:0] collect;
  logic [23:0]  collect_link_slots;
  logic         header_error;
  logic         descriptor_error;
  logic [4:0]   collect_spinor_mask;
  logic [6:0]   collect_link_mask;
  logic         queue_tail_valid;
  logic         queue_tail_end_of_pass;
  logic [383:0] queue_tail_descriptor;
  logic [23:0]  queue_tail_link_slots;
  logic [4:0]   queue_tail_spinor_mask;
  logic [6:0]   queue_tail_link_mask;
  logic         queue_head_from_tail;
  logic         queue_head_from_push;
  logic         queue_tail_from_push;

  logic [7:0]   stack_base;
  logic [7:0]   link_base;

  assign stack_bank = beat[2:0];
  assign link_pair  = beat[1:0];

  always_comb begin
    case (head_slot)
      3'd0:    stack_base = 8'd0;
      3'd1:    stack_base = 8'd48;
      3'd2:    stack_base = 8'd96;
      3'd3:    stack_base = 8'd144;
      default: stack_base = 8'd192;
    endcase
    case (head_slot)
      3'd0:    link_base = 8'd0;
      3'd1:    link_base = 8'd36;
      3'd2:    link_base = 8'd72;
      3'd3:    link_base = 8'd108;
      3'd4:    link_base = 8'd144;
      3'd5:    link_base = 8'd180;
      default: link_base = 8'd216;
    endcase
  end

  // Beat decisions
  always_comb begin
    input_pop       = 1'b0;
    stack_beat      = 1'b0;
    link_beat       = 1'b0;
    descriptor_beat = 1'b0;
    queue_push_end  = 1'b0;
    header_error    = 1'b0;
    spinor_issue    = 8'd0;
    link_issue      = 8'd0;
    queue_room      = !queue_tail_valid;

    case (state)
      DISCARD: begin
        input_pop = head_valid;
      end

      HEADER: begin
        if (head_valid) begin
          if (!head_first) begin
            input_pop = 1'b1;
          end else begin
            case (head_kind)
              KIND_START: begin
                input_pop = 1'b1;
              end
              KIND_STACK: begin
                input_pop    = !stack_slot_valid || spinor_slot_empty;
                header_error = !stack_slot_valid;
              end
              KIND_LINK: begin
                input_pop    = !link_slot_valid || link_slot_empty;
                header_error = !link_slot_valid;
              end
              KIND_DESCRIPTOR: begin
                input_pop = queue_room;
              end
              KIND_END: begin
                input_pop      = queue_room;
                queue_push_end = queue_room;
              end
              default: begin
                input_pop    = 1'b1;
                header_error = 1'b1;
              end
            endcase
          end
        end
      end

      STACK: begin
        if (head_valid && !head_first && spinor_credit[stack_bank]) begin
          input_pop                = 1'b1;
          stack_beat               = 1'b1;
          spinor_issue[stack_bank] = 1'b1;
        end
      end

      LINK: begin
        if (head_valid && !head_first && link_credit[2 * link_pair] && link_credit[2 * link_pair + 1]) begin
          input_pop                     = 1'b1;
          link_beat                     = 1'b1;
          link_issue[2 * link_pair]     = 1'b1;
          link_issue[2 * link_pair + 1] = 1'b1;
        end
      end

      DESCRIPTOR: begin
        if (head_valid && !head_first) begin
          input_pop       = 1'b1;
          descriptor_beat = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  assign slot_fill = (state == FILL) && (fill_is_link ? link_drained : spinor_drained);

  // State and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= DISCARD;
      beat         <= 9'd0;
      row_addr     <= 8'd0;
      packet_slot  <= 3'd0;
      packet_uses  <= 8'd0;
      fill_is_link <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      packet_error <= header_error || ((state == CHECK) && descriptor_error);

      case (state)
        DISCARD: begin
          if (head_valid && head_first && (head_kind == KIND_START))
            state <= HEADER;
        end

        HEADER: begin
          beat <= 9'd0;
          if (input_pop && head_first) begin
            packet_slot <= head_slot;
            packet_uses <= head_uses;
            if ((head_kind == KIND_STACK) && stack_slot_valid) begin
              state    <= STACK;
              row_addr <= stack_base;
            end else if ((head_kind == KIND_LINK) && link_slot_valid) begin
              state    <= LINK;
              row_addr <= link_base;
            end else if (head_kind == KIND_DESCRIPTOR) begin
              state <= DESCRIPTOR;
            end
          end
        end

        STACK: begin
          if (head_valid && head_first) begin
            state <= HEADER;
          end else if (stack_beat) begin
            beat <= beat + 9'd1;
            if (stack_bank == 3'd7)
              row_addr <= row_addr + 8'd1;
            if (beat == 9'(STACK_BEATS - 1)) begin
              state        <= FILL;
              fill_is_link <= 1'b0;
            end
          end
        end

        LINK: begin
          if (head_valid && head_first) begin
            state <= HEADER;
          end else if (link_beat) begin
            beat <= beat + 9'd1;
            if (link_pair == 2'd3)
              row_addr <= row_addr + 8'd1;
            if (beat == 9'(LINK_BEATS - 1)) begin
              state        <= FILL;
              fill_is_link <= 1'b1;
            end
          end
        end

        DESCRIPTOR: begin
          if (head_valid && head_first) begin
            state <= HEADER;
          end else if (descriptor_beat) begin
            beat <= beat + 9'd1;
            if (beat == 9'd2)
              state <= CHECK;
          end
        end

        CHECK: begin
          state <= HEADER;
        end

        FILL: begin
          if (slot_fill)
            state <= HEADER;
        end

        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  // Descriptor payload
  always_ff @(posedge clk) begin
    if ((state == HEADER) && head_valid && head_first)
      collect_link_slots <= head_link_slots;
  end

  for (genvar part = 0; part < 3; part++) begin : g_collect
    logic         collect_clk;
    logic [127:0] beat_data;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (descriptor_beat && (beat[1:0] == 2'(part))),
      .test_enable (scan_en),
      .clk_out     (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      beat_data <= head_data;
    end

    assign collect[128 * part +: 128] = beat_data;
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spinor_write_valid <= 8'd0;
      link_write_valid   <= 8'd0;
    end else begin
      spinor_write_valid <= spinor_issue;
      link_write_valid   <= link_issue;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (stack_beat || link_beat),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= row_addr;
    write_data <= head_data;
  end

  // ==========================================================================
  // Descriptor check
  // ==========================================================================

  always_comb begin
    logic [2:0] field;
    descriptor_error    = 1'b0;
    collect_spinor_mask = 5'd0;
    collect_link_mask   = 7'd0;
    for (int direction = 0; direction < 8; direction++) begin
      for (int bank = 0; bank < 8; bank++) begin
        field = collect[48 * direction + 24 + 3 * bank +: 3];
        if (field > 3'd4)
          descriptor_error = 1'b1;
        else
          collect_spinor_mask[field] = 1'b1;
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      field = collect_link_slots[3 * tile +: 3];
      if (field == 3'd7)
        descriptor_error = 1'b1;
      else
        collect_link_mask[field] = 1'b1;
    end
  end

  assign queue_push = ((state == CHECK) && !descriptor_error) || queue_push_end;

  // ==========================================================================
  // Group queue
  // ==========================================================================

  assign queue_head_from_tail = queue_pop && queue_tail_valid;
  assign queue_head_from_push = queue_push && (!queue_valid || (queue_pop && !queue_tail_valid));
  assign queue_tail_from_push = queue_push && queue_valid && (!queue_pop || queue_tail_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid      <= 1'b0;
      queue_tail_valid <= 1'b0;
    end else begin
      queue_valid      <= queue_head_from_push || queue_head_from_tail || (queue_valid && !queue_pop);
      queue_tail_valid <= queue_tail_from_push || (queue_tail_valid && !queue_pop);
    end
  end

  logic queue_head_clk;
  logic queue_tail_clk;

  clock_gate u_queue_head_gate (
    .clk_in      (clk),
    .enable      (queue_head_from_tail || queue_head_from_push),
    .test_enable (scan_en),
    .clk_out     (queue_head_clk)
  );

  clock_gate u_queue_tail_gate (
    .clk_in      (clk),
    .enable      (queue_tail_from_push),
    .test_enable (scan_en),
    .clk_out     (queue_tail_clk)
  );

  always_ff @(posedge queue_head_clk) begin
    if (queue_head_from_tail) begin
      queue_end_of_pass <= queue_tail_end_of_pass;
      queue_descriptor  <= queue_tail_descriptor;
      queue_link_slots  <= queue_tail_link_slots;
      queue_spinor_mask <= queue_tail_spinor_mask;
      queue_link_mask   <= queue_tail_link_mask;
    end else begin
      queue_end_of_pass <= queue_push_end;
      queue_descriptor  <= collect;
      queue_link_slots  <= collect_link_slots;
      queue_spinor_mask <= collect_spinor_mask;
      queue_link_mask   <= collect_link_mask;
    end
  end

  always_ff @(posedge queue_tail_clk) begin
    queue_tail_end_of_pass <= queue_push_end;
    queue_tail_descriptor  <= collect;
    queue_tail_link_slots  <= collect_link_slots;
    queue_tail_spinor_mask <= collect_spinor_mask;
    queue_tail_link_mask   <= collect_link_mask;
  end

endmodule
