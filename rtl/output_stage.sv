// ============================================================================
// output_stage.sv : WB3 reader and output stream
// ============================================================================

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  // rows finished by pass 3
  input  logic        row_push,
  input  logic        row_blank,
  input  logic [1:0]  row_r4,
  input  logic [7:0]  row_width,
  input  logic        row_first,
  input  logic        row_last,
  output logic        row_free,

  // WB3 reads, port B
  output logic [1:0]  wb_rd_en,
  output logic [1:0]  wb_rd_half,
  output logic [7:0]  wb_rd_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wb_rd_data_0,
  input  logic [31:0] wb_rd_data_1,
  /* verilator lint_on UNUSEDSIGNAL */

  // output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        field_sent_event
);

  localparam int ROWS  = 4;
  localparam int WORDS = 4;

  // ---------------------------------------------------------------- row queue
  // One entry for each WB3 row, blank rows included, so a full queue means
  // that pass 3 would overwrite a row not yet read.
  typedef struct packed {
    logic       blank;
    logic [1:0] r4;
    logic [7:0] width;
    logic       first;
    logic       last;
  } row_t;

  row_t [ROWS-1:0] rows;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      row_count;
  logic            row_pop;
  row_t            head;

  assign row_free = (row_count != 3'(ROWS));
  assign head     = rows[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      row_count     <= 3'd0;
    end else begin
      if (row_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (row_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      row_count <= row_count + 3'(row_push) - 3'(row_pop);
    end
  end

  for (genvar entry = 0; entry < ROWS; entry++) begin : g_rows
    logic entry_clk;
    row_t stored;

    clock_gate u_gate_row (
      .clk     (clk),
      .enable  (row_push && (write_pointer == 2'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= '{blank: row_blank, r4: row_r4, width: row_width, first: row_first, last: row_last};
    end

    assign rows[entry] = stored;
  end

  // ---------------------------------------------------------------- read issue
  // At most four words are read and not yet sent, which covers the two
  // cycles of read latency at one word a cycle.
  logic [7:0] column;
  logic [2:0] words_pending;
  logic       issue;
  logic       row_end;
  logic       take;

  assign take    = out_valid && out_ready;
  assign issue   = (row_count != 3'd0) && !head.blank && !hold && (words_pending != 3'(WORDS));
  assign row_end = (column == head.width - 8'd1);
  assign row_pop = (row_count != 3'd0) && (head.blank || (issue && row_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column        <= 8'd0;
      words_pending <= 3'd0;
    end else begin
      if (issue) begin
        column <= row_end ? 8'd0 : column + 8'd1;
      end
      words_pending <= words_pending + 3'(issue) - 3'(take);
    end
  end

  always_comb begin
    wb_rd_en                = 2'b00;
    wb_rd_half              = 2'b00;
    wb_rd_en[head.r4[0]]    = issue;
    wb_rd_half[head.r4[0]]  = head.r4[1];
  end

  assign wb_rd_x = column;

  // ---------------------------------------------------------------- read latency
  logic [1:0] flight_valid;
  logic [1:0] flight_bank;
  logic [1:0] flight_sof;
  logic [1:0] flight_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[0], head.r4[0]};
    flight_sof  <= {flight_sof[0], head.first && (column == 8'd0)};
    flight_eof  <= {flight_eof[0], head.last && row_end};
  end

  // ---------------------------------------------------------------- word buffer
  // Entry 0 is the output register. Entries move down as words are taken.
  logic [WORDS-1:0]       word_valid;
  logic [WORDS-1:0][31:0] word_data;
  logic [WORDS-1:0]       word_eof;
  logic [WORDS-1:0]       remaining;
  logic [WORDS-1:0]       free_slot;
  logic [31:0]            incoming;
  logic                   arriving;

  assign arriving  = flight_valid[1];
  assign incoming  = {flight_bank[1] ? wb_rd_data_1[31:1] : wb_rd_data_0[31:1], flight_sof[1]};
  assign remaining = take ? {1'b0, word_valid[WORDS-1:1]} : word_valid;
  assign free_slot = ~remaining & {remaining[WORDS-2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= remaining | (arriving ? free_slot : '0);
    end
  end

  for (genvar entry = 0; entry < WORDS; entry++) begin : g_words
    logic entry_clk;
    logic load;
    logic shift;

    assign load = arriving && free_slot[entry];
    if (entry < WORDS - 1) begin : g_shift
      assign shift = take && word_valid[entry + 1];
    end else begin : g_last
      assign shift = 1'b0;
    end

    clock_gate u_gate_word (
      .clk     (clk),
      .enable  (load || shift),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (entry < WORDS - 1) begin : g_move
      always_ff @(posedge entry_clk) begin
        word_data[entry] <= load ? incoming : word_data[entry + 1];
        word_eof[entry]  <= load ? flight_eof[1] : word_eof[entry + 1];
      end
    end else begin : g_end
      always_ff @(posedge entry_clk) begin
        word_data[entry] <= incoming;
        word_eof[entry]  <= flight_eof[1];
      end
    end
  end

  assign out_valid = word_valid[0];
  assign out_data  = word_data[0];

  // ---------------------------------------------------------------- field end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_sent_event <= 1'b0;
    end else begin
      field_sent_event <= take && word_eof[0];
    end
  end

endmodule
