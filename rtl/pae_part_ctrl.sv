// Partition sequencer

module pae_part_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coef_wr,
  input  logic [2:0]  coef_addr,
  input  logic [31:0] coef_data,
  input  logic        coef_commit,
  output logic        coef_taken,
  output logic        coef_underrun,
  output logic        coef_overrun,
  input  logic        win_en,
  input  logic        win_arm,
  input  logic        win_skip,
  input  logic [4:0]  win_pings,
  input  logic [3:0]  win_scale,
  output logic        win_held,
  output logic        win_done,
  output logic        win_seqerr,
  output logic [7:0]  win_discards,
  output logic        part_idle,
  input  logic        dmp_req,
  input  logic        buf_valid,
  input  logic        buf_first,
  input  logic        buf_last,
  output logic        take,
  output logic        ready_next,
  output logic        accept,
  output logic        ping_start,
  output logic        hi_valid,
  output logic        hi_start,
  output logic        bank_valid,
  output logic        pipe_active,
  output logic [3:0]  scale,
  output logic        stage_wr,
  output logic [2:0]  stage_addr,
  output logic [31:0] stage_data,
  output logic        commit,
  output logic        clr_wr,
  output logic [8:0]  clr_addr,
  output logic        dmp_rd_even,
  output logic        dmp_rd_odd,
  output logic [8:0]  dmp_addr,
  input  logic        bank_busy,
  input  logic        bist_requested,
  input  logic        macro_bist
);

  import pae_pkg::BANK_WORDS;
  import pae_pkg::CELLS;
  import pae_pkg::COEF_FLAG_CLEAR;

  typedef enum logic [2:0] {
    CLEAR = 3'd0,
    IDLE  = 3'd1,
    SYNC  = 3'd2,
    HELD  = 3'd3,
    RUN   = 3'd4,
    DRAIN = 3'd5,
    DONE  = 3'd6,
    FLUSH = 3'd7
  } state_t;

  // input registers
  logic       win_en_q;
  logic       win_arm_q;
  logic       win_skip_q;
  logic [4:0] win_pings_q;
  logic [3:0] win_scale_q;
  logic       dmp_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_wr <= 1'b0;
      stage_addr <= '0;
      stage_data <= '0;
      commit <= 1'b0;
      win_en_q <= 1'b0;
      win_arm_q <= 1'b0;
      win_skip_q <= 1'b0;
      win_pings_q <= '0;
      win_scale_q <= '0;
      dmp_req_q <= 1'b0;
    end else begin
      stage_wr <= coef_wr;
      stage_addr <= coef_addr;
      stage_data <= coef_data;
      commit <= coef_commit;
      win_en_q <= win_en;
      win_arm_q <= win_arm;
      win_skip_q <= win_skip;
      win_pings_q <= win_pings;
      win_scale_q <= win_scale;
      dmp_req_q <= dmp_req;
    end
  end

  state_t     state;
  state_t     state_next;
  logic [8:0] clr_count;
  logic [9:0] dmp_count;
  logic       ping_open;
  logic [4:0] ping_count;
  logic [4:0] pings;
  logic       pending;
  logic [6:1] pipe_valid;
  logic       bist_guard;
  logic       aligning;
  logic       busy;

  // sample decisions
  logic       run;
  logic       discard;
  logic       ping_end;
  logic [4:0] ping_count_next;
  logic       window_end;
  logic       window_open;
  logic       dump_last;

  assign run = state == RUN && win_en_q;
  assign take = buf_valid && state != DRAIN && state != DONE;
  assign accept = run && buf_valid && (buf_first || ping_open);
  assign ping_start = run && buf_valid && buf_first;
  assign discard = take && !accept;
  assign ping_end = accept && buf_last;
  assign ping_count_next = ping_count + 5'd1;
  assign window_end = ping_end && ping_count_next >= pings;
  assign dump_last = dmp_req_q && dmp_count == 10'(CELLS - 1);

  assign busy = (|pipe_valid) | bank_busy;
  assign pipe_active = accept | (|pipe_valid);

  // state sequence
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clr_count == 9'(BANK_WORDS - 1)) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (bist_requested) begin
          state_next = FLUSH;
        end else if (win_en_q) begin
          state_next = SYNC;
        end
      end
      SYNC: begin
        if (!win_en_q) begin
          state_next = FLUSH;
        end else if (buf_valid && buf_last) begin
          state_next = aligning ? RUN : HELD;
        end
      end
      HELD: begin
        // Held keeps discarding, so that the engine never moves the four
        // streams apart. After win_arm the partition discards the rest of
        // its ping in Sync and opens the window at the next ping.
        if (!win_en_q) begin
          state_next = FLUSH;
        end else if (win_arm_q || win_skip_q) begin
          state_next = SYNC;
        end
      end
      RUN: begin
        if (!win_en_q) begin
          state_next = FLUSH;
        end else if (window_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!win_en_q) begin
          state_next = FLUSH;
        end else if (!busy) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (dump_last) begin
          state_next = win_en_q ? RUN : FLUSH;
        end
      end
      default: begin
        // Flush waits for the pipeline to empty and for MBIST to release the
        // macros, with one more cycle of margin, and then clears the banks.
        if (!busy && !bist_requested && !macro_bist && !bist_guard) begin
          state_next = CLEAR;
        end
      end
    endcase
  end

  assign window_open = state_next == RUN && state != RUN;
  assign ready_next = state_next == SYNC || state_next == HELD || state_next == RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clr_count <= '0;
      dmp_count <= '0;
      ping_open <= 1'b0;
      ping_count <= '0;
      pings <= 5'd1;
      scale <= '0;
      bist_guard <= 1'b0;
      aligning <= 1'b0;
    end else begin
      state <= state_next;
      bist_guard <= macro_bist;
      aligning <= state_next == SYNC && (aligning || (state == HELD && win_arm_q));

      // clear and dump addresses
      clr_count <= state == CLEAR ? clr_count + 9'd1 : 9'd0;
      if (state != DONE) begin
        dmp_count <= '0;
      end else if (dmp_req_q) begin
        dmp_count <= dmp_count + 10'd1;
      end

      // window and ping counts
      if (window_open) begin
        ping_open <= 1'b0;
        ping_count <= '0;
        pings <= win_pings_q;
        scale <= win_scale_q;
      end else if (accept) begin
        ping_open <= !buf_last;
        if (buf_last) begin
          ping_count <= ping_count_next;
        end
      end
    end
  end

  // bank requests
  assign clr_wr = state == CLEAR;
  assign clr_addr = clr_count;
  assign dmp_rd_even = state == DONE && dmp_req_q && !dmp_count[0];
  assign dmp_rd_odd = state == DONE && dmp_req_q && dmp_count[0];
  assign dmp_addr = dmp_count[9:1];
  assign hi_valid = pipe_valid[1];
  assign bank_valid = pipe_valid[4];

  // pipeline occupancy up to the splat terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      hi_start <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[5:1], accept};
      hi_start <= ping_start;
    end
  end

  // coefficient sets and flags
  logic flag_clear;
  logic taken_set;
  logic underrun_set;
  logic overrun_set;
  logic seqerr_set;

  assign flag_clear = stage_wr && stage_addr == COEF_FLAG_CLEAR;
  assign taken_set = ping_start && pending;
  assign underrun_set = ping_start && !pending;
  assign overrun_set = commit && pending && !ping_start;
  assign seqerr_set = ping_start && ping_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      coef_taken <= 1'b0;
      coef_underrun <= 1'b0;
      coef_overrun <= 1'b0;
      win_seqerr <= 1'b0;
    end else begin
      pending <= commit || (pending && !ping_start);
      coef_taken <= taken_set || (coef_taken && !(flag_clear && stage_data[0]));
      coef_underrun <= underrun_set || (coef_underrun && !(flag_clear && stage_data[1]));
      coef_overrun <= overrun_set || (coef_overrun && !(flag_clear && stage_data[2]));
      win_seqerr <= seqerr_set || (win_seqerr && !(flag_clear && stage_data[3]));
    end
  end

  // status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_held <= 1'b0;
      win_done <= 1'b0;
      part_idle <= 1'b0;
      win_discards <= '0;
    end else begin
      win_held <= state_next == HELD;
      win_done <= state_next == DONE;
      part_idle <= state == IDLE && state_next == IDLE;
      if (discard && win_discards != 8'hff) begin
        win_discards <= win_discards + 8'd1;
      end
    end
  end

endmodule
