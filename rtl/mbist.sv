// ============================================================================
// mbist.sv : March C- engine for the fourteen macros
// ============================================================================

module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ctrl_run,
  input  logic              ctrl_port,
  input  logic [3:0]        ctrl_macro,
  output logic              done,
  output logic              fail,
  output logic              busy,
  output logic [8:0]        fail_addr,
  output logic [3:0]        macro,

  output logic              hold,
  output logic              restart,

  output logic [19:0]       bist_en,
  output logic [19:0]       bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic [63:0]       bist_din,
  input  logic [7:0][63:0]  pf_rd_data,
  input  logic [5:0][31:0]  wb_rd_data_a,
  input  logic [5:0][31:0]  wb_rd_data_b
);

  // --------------------------------------------------------------------------
  // Run bit from the TAP
  // --------------------------------------------------------------------------

  logic       run_sync;
  logic [1:0] settle_q;
  logic       run_low_seen_q;

  sync_bit u_sync_run (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_run),
    .q     (run_sync)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    HOLD    = 3'd1,
    RESET   = 3'd2,
    ENABLE  = 3'd3,
    MARCH   = 3'd4,
    DRAIN   = 3'd5,
    DISABLE = 3'd6
  } mbist_state_t;

  localparam int HOLD_CYCLES  = 8;
  localparam int RESET_CYCLES = 2;

  mbist_state_t state_q;
  logic [2:0]   wait_q;
  logic         abort_q;
  logic         port_q;
  logic [3:0]   macro_q;
  logic [4:0]   select_q;
  logic         hold_q;
  logic         restart_q;
  logic         done_q;
  logic         fail_q;
  logic [8:0]   fail_addr_q;
  logic [19:0]  bist_en_q;

  logic         engine_clk;
  logic         start;
  logic         valid_selection;
  logic         mismatch;
  logic         march_last;
  logic [1:0]   check_valid_q;
  logic [1:0]   check_expect_q;
  logic [8:0]   check_addr_q [2];

  assign start           = (state_q == IDLE) & run_low_seen_q & run_sync;
  assign valid_selection = (macro_q <= 4'd13) & ~(port_q & ~macro_q[3]);

  // A start needs run seen low after the synchroniser has settled, so that a
  // core reset with run still set does not start a second test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q       <= '0;
      run_low_seen_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (settle_q[1] & ~run_sync) begin
        run_low_seen_q <= 1'b1;
      end else if (start) begin
        run_low_seen_q <= 1'b0;
      end
    end
  end

  // The settle, run-low-seen and run synchroniser flops above stay on the free
  // clock. The rest runs from a start to the end of DISABLE, so that a run
  // aborted by the TAP reset still drains and releases the core.
  clock_gate u_cg_engine (
    .clk     (clk),
    .enable  (start | (state_q != IDLE)),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // March element, address and operation
  logic [2:0] element_q;
  logic       second_q;
  logic [8:0] addr_q;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic       data_q;

  logic       element_down;
  logic       element_pair;
  logic       address_last;
  logic [2:0] element_next;
  logic       second_next;
  logic [8:0] addr_next;
  logic       write_next;

  assign element_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign element_pair = (element_q != 3'd0) & (element_q != 3'd5);
  assign address_last = element_down ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign march_last   = (element_q == 3'd5) & address_last;

  always_comb begin
    element_next = element_q;
    second_next  = 1'b0;
    addr_next    = addr_q;
    if (element_pair & ~second_q) begin
      second_next = 1'b1;
    end else if (~address_last) begin
      addr_next = element_down ? addr_q - 9'd1 : addr_q + 9'd1;
    end else begin
      element_next = element_q + 3'd1;
      addr_next    = ((element_q == 3'd2) | (element_q == 3'd3)) ? 9'd511 : 9'd0;
    end
  end

  // M0 writes 0, M1 to M4 read then write, M5 reads 0. Odd elements write 1
  // and even elements read 1, so one bit of the element gives the data.
  assign write_next = (element_next == 3'd0) | second_next;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      wait_q      <= '0;
      abort_q     <= 1'b0;
      port_q      <= 1'b0;
      macro_q     <= '0;
      hold_q      <= 1'b0;
      restart_q   <= 1'b0;
      done_q      <= 1'b0;
      fail_q      <= 1'b0;
      fail_addr_q <= '0;
      bist_en_q   <= '0;
      men_q       <= 1'b0;
      wen_q       <= 1'b0;
      ren_q       <= 1'b0;
    end else begin
      if ((state_q != IDLE) & ~run_sync) begin
        abort_q <= 1'b1;
      end

      if (mismatch & ~fail_q) begin
        fail_q      <= 1'b1;
        fail_addr_q <= check_addr_q[1];
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= HOLD;
            wait_q  <= '0;
            abort_q <= 1'b0;
            port_q  <= ctrl_port;
            macro_q <= ctrl_macro;
            hold_q  <= 1'b1;
            done_q      <= 1'b0;
            fail_q      <= 1'b0;
            fail_addr_q <= '0;
          end
        end

        // Functional macro enables are low within six cycles of hold
        HOLD: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'(HOLD_CYCLES - 1)) begin
            state_q   <= RESET;
            wait_q    <= '0;
            restart_q <= 1'b1;
          end
        end

        RESET: begin
          wait_q <= wait_q + 3'd1;
          if (wait_q == 3'(RESET_CYCLES - 1)) begin
            if (abort_q | ~run_sync | ~valid_selection) begin
              state_q <= DISABLE;
              fail_q  <= ~valid_selection;
            end else begin
              state_q             <= ENABLE;
              bist_en_q[select_q] <= 1'b1;
            end
          end
        end

        ENABLE: begin
          if (abort_q | ~run_sync) begin
            state_q <= DRAIN;
          end else begin
            state_q <= MARCH;
            men_q   <= 1'b1;
            wen_q   <= 1'b1;
            ren_q   <= 1'b0;
          end
        end

        MARCH: begin
          if (abort_q | ~run_sync | march_last) begin
            state_q <= DRAIN;
            men_q   <= 1'b0;
            wen_q   <= 1'b0;
            ren_q   <= 1'b0;
          end else begin
            wen_q <= write_next;
            ren_q <= ~write_next;
          end
        end

        DRAIN: begin
          state_q   <= DISABLE;
          bist_en_q <= '0;
        end

        DISABLE: begin
          state_q   <= IDLE;
          restart_q <= 1'b0;
          hold_q    <= 1'b0;
          done_q    <= ~(abort_q | ~run_sync);
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Sequencer data without reset, set up in ENABLE before any use
  always_ff @(posedge engine_clk) begin
    if (start) begin
      select_q <= ctrl_port ? 5'(ctrl_macro) + 5'd6 : 5'(ctrl_macro);
    end
    if (state_q == ENABLE) begin
      element_q <= '0;
      second_q  <= 1'b0;
      addr_q    <= '0;
      data_q    <= 1'b0;
    end else if (state_q == MARCH) begin
      element_q <= element_next;
      second_q  <= second_next;
      addr_q    <= addr_next;
      data_q    <= write_next ? element_next[0] : ~element_next[0];
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // A read presented in cycle n is in the capture register in cycle n + 2
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= '0;
    end else begin
      check_valid_q <= {check_valid_q[0], men_q & ren_q};
    end
  end

  always_ff @(posedge engine_clk) begin
    check_expect_q  <= {check_expect_q[0], data_q};
    check_addr_q[0] <= addr_q;
    check_addr_q[1] <= check_addr_q[0];
  end

  // The upper half is compared only for the projected-field banks
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic        select_pf;

  assign select_pf = ~select_q[4] & ~select_q[3];

  always_comb begin
    case (select_q)
      5'd0:    read_low = pf_rd_data[0][31:0];
      5'd1:    read_low = pf_rd_data[1][31:0];
      5'd2:    read_low = pf_rd_data[2][31:0];
      5'd3:    read_low = pf_rd_data[3][31:0];
      5'd4:    read_low = pf_rd_data[4][31:0];
      5'd5:    read_low = pf_rd_data[5][31:0];
      5'd6:    read_low = pf_rd_data[6][31:0];
      5'd7:    read_low = pf_rd_data[7][31:0];
      5'd8:    read_low = wb_rd_data_a[0];
      5'd9:    read_low = wb_rd_data_a[1];
      5'd10:   read_low = wb_rd_data_a[2];
      5'd11:   read_low = wb_rd_data_a[3];
      5'd12:   read_low = wb_rd_data_a[4];
      5'd13:   read_low = wb_rd_data_a[5];
      5'd14:   read_low = wb_rd_data_b[0];
      5'd15:   read_low = wb_rd_data_b[1];
      5'd16:   read_low = wb_rd_data_b[2];
      5'd17:   read_low = wb_rd_data_b[3];
      5'd18:   read_low = wb_rd_data_b[4];
      default: read_low = wb_rd_data_b[5];
    endcase
  end

  assign read_high = pf_rd_data[select_q[2:0]][63:32];

  assign mismatch = check_valid_q[1]
                  & ((read_low != {32{check_expect_q[1]}})
                  | (select_pf & (read_high != {32{check_expect_q[1]}})));

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign done      = done_q;
  assign fail      = fail_q;
  assign busy      = hold_q;
  assign fail_addr = fail_addr_q;
  assign macro     = macro_q;
  assign hold      = hold_q;
  assign restart   = restart_q;
  assign bist_en   = bist_en_q;
  assign bist_men  = bist_en_q & {20{men_q}};
  assign bist_wen  = wen_q;
  assign bist_ren  = ren_q;
  assign bist_addr = addr_q;
  assign bist_din  = {64{data_q}};

endmodule
