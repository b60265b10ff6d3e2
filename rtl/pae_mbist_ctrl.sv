// Memory BIST sequencer

module pae_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [3:0]  part_idle,
  input  logic [15:0] part_fail,
  output logic        active,
  output logic        done,
  output logic [15:0] fails,
  output logic [15:0] cycles,
  output logic        bist_en,
  output logic [3:0]  bist_op,
  output logic [8:0]  bist_addr,
  output logic [2:0]  bist_data
);

  // cycles for win_en and part_idle to make the round trip through the spine
  localparam logic [3:0] SPINE_WAIT = 4'd8;
  // cycles with bist_en high after the last operation, covering the collar compare
  localparam logic [3:0] TAIL_WAIT = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    QUIET,
    GAP,
    RUN,
    TAIL,
    SETTLE
  } state_t;

  state_t      state_q;
  logic [3:0]  wait_q;
  logic [2:0]  pass_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [8:0]  step_q;
  logic        gated_clk;

  pae_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (active || start),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // decode the operation of this cycle
  logic       cross_port;
  logic       two_ops;
  logic       downward;
  logic       is_read;
  logic       expected;
  logic       write_value;
  logic [8:0] address;
  logic       last_step;
  logic       last_element;
  logic       last_op;
  logic       finish;

  assign cross_port = pass_q[2];
  assign two_ops = element_q != 3'd0 && element_q != 3'd5;
  assign downward = element_q == 3'd3 || element_q == 3'd4;
  assign is_read = two_ops ? !second_q : element_q == 3'd5;
  assign expected = element_q == 3'd2 || element_q == 3'd4;
  assign write_value = element_q[0];
  assign address = downward && !cross_port ? ~step_q : step_q;
  assign last_step = step_q == 9'd511 && (cross_port || !two_ops || second_q);
  assign last_element = cross_port || element_q == 3'd5;
  assign last_op = last_step && last_element && pass_q == 3'd5;
  assign finish = state_q == SETTLE && wait_q == '0 && &part_idle;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      pass_q <= '0;
      element_q <= '0;
      second_q <= 1'b0;
      step_q <= '0;
      active <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_op <= '0;
      bist_addr <= '0;
      bist_data <= '0;
    end else begin
      bist_op <= '0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= QUIET;
            wait_q <= SPINE_WAIT;
            active <= 1'b1;
            done <= 1'b0;
          end
        end
        QUIET: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end else if (&part_idle) begin
            state_q <= GAP;
            bist_en <= 1'b1;
            pass_q <= '0;
            element_q <= '0;
            second_q <= 1'b0;
            step_q <= '0;
          end
        end
        GAP: begin
          state_q <= RUN;
        end
        RUN: begin
          if (cross_port) begin
            bist_op <= {1'b1, pass_q[0], 1'b1, 1'b1};
            bist_data <= {1'b0, step_q[0] ^ pass_q[0], !pass_q[0]};
          end else begin
            bist_op <= {1'b0, pass_q[0], is_read, !is_read};
            bist_data <= {!pass_q[1], expected, write_value};
          end
          bist_addr <= address;

          // advance to the next operation
          if (two_ops && !second_q && !cross_port) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            step_q <= step_q + 1'b1;
          end
          if (last_step) begin
            if (last_element) begin
              element_q <= '0;
              pass_q <= pass_q + 1'b1;
            end else begin
              element_q <= element_q + 1'b1;
            end
          end
          if (last_op) begin
            state_q <= TAIL;
            wait_q <= TAIL_WAIT;
          end
        end
        TAIL: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end else begin
            state_q <= SETTLE;
            bist_en <= 1'b0;
            wait_q <= SPINE_WAIT;
          end
        end
        default: begin
          if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end else if (&part_idle) begin
            state_q <= IDLE;
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // The results are data held for the fabric, so they stay out of the core
  // reset. A reset as a run ends clears done at once, and the fabric may
  // still take the words on the synchronized done that lags it.
  always_ff @(posedge gated_clk) begin
    if (state_q == IDLE && start) begin
      cycles <= 16'd1;
    end else if (active && cycles != 16'hFFFF) begin
      cycles <= cycles + 1'b1;
    end
    if (finish) begin
      fails <= part_fail;
    end
  end

endmodule
