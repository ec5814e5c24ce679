// ============================================================================
// me_input.sv : input streams, field start and word checks
// ============================================================================

module me_input
  import vfi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  hold,
  input  logic                  core_running,

  input  logic                  me_prev_valid,
  output logic                  me_prev_ready,
  input  logic [31:0]           me_prev_data,
  input  logic                  me_next_valid,
  output logic                  me_next_ready,
  input  logic [31:0]           me_next_data,

  input  logic [7:0]            cfg_width,
  input  logic [7:0]            cfg_height,
  input  logic [5:0]            cfg_threshold,
  output logic                  err_count_event,
  output logic                  err_phase_event,
  output logic                  err_flag_event,

  output logic                  item_valid,
  input  logic                  item_take,
  output logic                  item_token,
  output logic                  item_first,
  output logic                  item_row_last,
  output logic                  item_from_next,
  output logic [28:0]           item_vector,
  output logic [7:0]            item_x,
  output logic [7:0]            item_y,
  output logic [ROW_BITS-1:0]   item_row,
  output logic [4:0]            item_row17,
  output logic [7:0]            field_width,
  output logic [7:0]            field_height,
  output logic [5:0]            field_threshold,
  output logic [1:0]            field_phase
);

  localparam int PREV = 0;
  localparam int NEXT = 1;

  // Value mod 17, from 16 = -1 mod 17
  function automatic logic [4:0] reduce_mod17(input logic [7:0] value);
    logic signed [5:0] folded;
    folded = $signed({2'b00, value[3:0]}) - $signed({2'b00, value[7:4]});
    if (folded < 6'sd0)
      reduce_mod17 = 5'(folded + 6'sd17);
    else
      reduce_mod17 = 5'(folded);
  endfunction

  // ---------------------------------------------------------------- skid buffers
  logic [1:0]             port_valid;
  logic [1:0][31:0]       port_data;
  logic [1:0]             buffer_ready;
  logic [1:0][1:0][31:0]  entry;
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic [1:0][1:0]        fill;
  logic [1:0][1:0]        fill_next;
  logic [1:0]             push;
  logic [1:0]             pop;
  logic [1:0]             head_valid;
  logic [1:0][31:0]       head;

  assign port_valid    = {me_next_valid, me_prev_valid};
  assign port_data     = {me_next_data, me_prev_data};
  assign me_prev_ready = buffer_ready[PREV];
  assign me_next_ready = buffer_ready[NEXT];

  for (genvar stream = 0; stream < 2; stream++) begin : g_buffer

    assign push[stream]       = port_valid[stream] & buffer_ready[stream];
    assign fill_next[stream]  = fill[stream] + 2'(push[stream]) - 2'(pop[stream]);
    assign head_valid[stream] = fill[stream] != 2'd0;
    assign head[stream]       = entry[stream][read_slot[stream]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_ready[stream] <= 1'b0;
        fill[stream]         <= 2'd0;
        write_slot[stream]   <= 1'b0;
        read_slot[stream]    <= 1'b0;
      end else begin
        buffer_ready[stream] <= core_running & ~hold & (fill_next[stream] != 2'd2);
        fill[stream]         <= fill_next[stream];
        if (push[stream])
          write_slot[stream] <= ~write_slot[stream];
        if (pop[stream])
          read_slot[stream] <= ~read_slot[stream];
      end
    end

    // The free entry loads on every cycle with ready high, whether or not
    // valid is, so the port reaches these flip-flops through one mux only.
    always_ff @(posedge clk) begin
      if (buffer_ready[stream])
        entry[stream][write_slot[stream]] <= port_data[stream];
    end

  end

  // ---------------------------------------------------------------- head words
  logic [1:0]             head_first;
  logic [1:0][1:0]        head_phase;
  logic                   both_first;
  logic [1:0]             phase_missing;
  logic                   prev_ahead;
  logic [1:0]             phase_after_next;

  for (genvar stream = 0; stream < 2; stream++) begin : g_head
    assign head_first[stream] = head[stream][WORD_FIRST];
    assign head_phase[stream] = head[stream][2:1];
  end

  assign both_first       = head_valid[PREV] & head_valid[NEXT] & head_first[PREV] & head_first[NEXT];
  assign phase_missing    = {head_phase[NEXT] == 2'd0, head_phase[PREV] == 2'd0};
  assign phase_after_next = head_phase[NEXT] == 2'd3 ? 2'd1 : head_phase[NEXT] + 2'd1;
  assign prev_ahead       = head_phase[PREV] == phase_after_next;

  // ---------------------------------------------------------------- position in the field
  logic                   in_field;
  logic                   turn_next;
  logic                   at_row_end;
  logic                   at_field_end;
  logic [7:0]             step_x;
  logic [7:0]             step_y;
  logic [ROW_BITS-1:0]    step_row;
  logic [4:0]             step_row17;

  assign at_row_end   = item_x == field_width - 8'd1;
  assign at_field_end = at_row_end & (item_y == field_height - 8'd1);
  assign step_x       = at_row_end ? 8'd0 : item_x + 8'd1;
  assign step_y       = at_row_end ? item_y + 8'd1 : item_y;
  assign step_row     = at_row_end ? item_row + 16'd1 : item_row;
  assign step_row17   = at_row_end ? mod17_add(item_row17, 6'sd1) : item_row17;

  // ---------------------------------------------------------------- word decisions
  // Outside a field one head is handled a cycle, so that two error events
  // never fall in one cycle. Two first words without a phase are dropped
  // together and count as one flag error.
  logic                   start_field;
  logic                   load_vector;
  logic                   load_token;
  logic                   finish_field;
  logic                   load_stream;
  logic                   count_event;
  logic                   phase_event;
  logic                   flag_event;
  logic [1:0]             fall_out;
  logic [1:0]             drop_armed;

  always_comb begin
    pop          = 2'b00;
    start_field  = 1'b0;
    load_vector  = 1'b0;
    load_token   = 1'b0;
    finish_field = 1'b0;
    load_stream  = turn_next;
    count_event  = 1'b0;
    phase_event  = 1'b0;
    flag_event   = 1'b0;
    fall_out     = 2'b00;
    if (!hold) begin
      if (in_field) begin
        // Field words in turn
        if (~item_valid & head_valid[turn_next]) begin
          if (head_first[turn_next] & ~(turn_next & item_first)) begin
            load_token  = 1'b1;
            count_event = 1'b1;
          end else begin
            pop[turn_next] = 1'b1;
            load_vector    = 1'b1;
            finish_field   = turn_next & at_field_end;
          end
        end
      end else if (both_first) begin
        // Field start and phase checks
        if (phase_missing != 2'b00) begin
          pop        = phase_missing;
          flag_event = 1'b1;
          fall_out   = phase_missing;
        end else if (head_phase[PREV] == head_phase[NEXT]) begin
          if (~item_valid) begin
            pop[PREV]   = 1'b1;
            start_field = 1'b1;
            load_vector = 1'b1;
            load_stream = 1'(PREV);
          end
        end else if (prev_ahead) begin
          pop[NEXT]      = 1'b1;
          phase_event    = 1'b1;
          fall_out[NEXT] = 1'b1;
        end else begin
          pop[PREV]      = 1'b1;
          phase_event    = 1'b1;
          fall_out[PREV] = 1'b1;
        end
      end else if (head_valid[PREV] & ~head_first[PREV]) begin
        // Drops between fields
        pop[PREV]   = 1'b1;
        count_event = drop_armed[PREV];
      end else if (head_valid[NEXT] & ~head_first[NEXT]) begin
        pop[NEXT]   = 1'b1;
        count_event = drop_armed[NEXT];
      end
    end
  end

  // ---------------------------------------------------------------- field state
  // After a complete field each stream counts its first run of dropped words.
  // Streams out of step after reset or an error drop words silently.
  logic [ROW_BITS-1:0]    next_base;
  logic [4:0]             next_base17;
  logic [7:0]             base_step;

  assign base_step = 8'(next_base17) + cfg_height + 8'(BLANK_ROWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_armed      <= 2'b00;
      item_valid      <= 1'b0;
      err_count_event <= 1'b0;
      err_phase_event <= 1'b0;
      err_flag_event  <= 1'b0;
    end else begin
      if (finish_field)
        drop_armed <= 2'b11;
      else if (load_token)
        drop_armed <= 2'b00;
      else
        drop_armed <= drop_armed & ~fall_out & ~(pop & {2{count_event}});

      if (load_vector | load_token)
        item_valid <= 1'b1;
      else if (item_take)
        item_valid <= 1'b0;

      err_count_event <= count_event;
      err_phase_event <= phase_event;
      err_flag_event  <= flag_event;
    end
  end

  // ---------------------------------------------------------------- field settings
  logic                   field_clk;

  clock_gate u_field_gate (
    .clk     (clk),
    .enable  (start_field),
    .scan_en (scan_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_width     <= cfg_width;
    field_height    <= cfg_height;
    field_threshold <= cfg_threshold;
    field_phase     <= head_phase[PREV];
  end

  // Row base of the next field
  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_base   <= '0;
      next_base17 <= 5'd0;
    end else begin
      next_base   <= next_base + ROW_BITS'(cfg_height) + ROW_BITS'(BLANK_ROWS);
      next_base17 <= reduce_mod17(base_step);
    end
  end

  // ---------------------------------------------------------------- item register
  logic                   item_clk;

  clock_gate u_item_gate (
    .clk     (clk),
    .enable  (load_vector | load_token),
    .scan_en (scan_en),
    .gclk    (item_clk)
  );

  // Field and turn flags change only when an item is loaded
  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_field  <= 1'b0;
      turn_next <= 1'b0;
    end else begin
      if (start_field)
        in_field <= 1'b1;
      else if (load_token | finish_field)
        in_field <= 1'b0;

      if (load_vector)
        turn_next <= ~load_stream;
    end
  end

  // A token marks a field that ended early. It carries the field's last row,
  // so the rows that received no input still count as projected.
  always_ff @(posedge item_clk) begin
    item_token     <= load_token;
    item_first     <= start_field;
    item_from_next <= load_stream;
    item_row_last  <= load_token | (load_stream & at_row_end);
    item_vector    <= head[load_stream][31:3];
    if (start_field) begin
      item_x     <= 8'd0;
      item_y     <= 8'd0;
      item_row   <= next_base;
      item_row17 <= next_base17;
    end else if (load_token) begin
      item_row   <= next_base - ROW_BITS'(BLANK_ROWS + 1);
    end else if (~load_stream) begin
      item_x     <= step_x;
      item_y     <= step_y;
      item_row   <= step_row;
      item_row17 <= step_row17;
    end
  end

endmodule
