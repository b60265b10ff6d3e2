// Window enable, arming, alignment skip and length

module pae_window_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_enable,
  input  logic [4:0] cfg_pings,
  input  logic [3:0] cfg_scale,
  input  logic       core_ready,
  input  logic       flush_block,
  input  logic [3:0] part_idle,
  input  logic       dump_open,
  input  logic [3:0] win_held,
  output logic       win_en,
  output logic       win_arm,
  output logic [3:0] win_skip,
  output logic [4:0] win_pings,
  output logic [3:0] win_scale
);

  // rises of win_held that count as one boundary, from the first
  localparam int EARLY_CYCLES = 64;

  logic       enable_next;
  logic [1:0] low_count_q;
  logic       start_ok;
  logic       armed_q;
  logic [3:0] held_past_q;
  logic       timing_q;
  logic       skipped_q;
  logic [6:0] count_q;
  logic [3:0] early_q;
  logic [3:0] rise;
  logic       early_open;
  logic [3:0] early;
  logic       closing;
  logic       decide;
  logic       arm;
  logic [3:0] skip;

  assign enable_next = cfg_enable && core_ready && !flush_block;

  // Raise win_en only with all four partitions idle, so that they leave
  // Idle in the same cycle. The idle flags lag win_en by a few cycles, so
  // win_en must also have been low for three cycles first.
  assign start_ok = &part_idle && low_count_q == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_count_q <= '0;
    end else if (win_en) begin
      low_count_q <= '0;
    end else if (low_count_q != 2'd3) begin
      low_count_q <= low_count_q + 2'd1;
    end
  end

  // collect the rises fewer than 64 cycles after the first one
  assign rise = win_held & ~held_past_q;
  assign early_open = !timing_q || count_q < 7'(EARLY_CYCLES);
  assign early = early_open ? early_q | rise : early_q;
  assign closing = timing_q && !early_open;

  // Arm all four once they have passed one boundary together. When the
  // count runs out first, the partitions that rose are a ping ahead of the
  // rest and go back to Sync for the next boundary. A second round that
  // runs out arms once all four are held, since the streams then lie
  // further apart than the rule allows.
  assign decide = win_en && enable_next && !armed_q;
  assign arm = decide && (&early || (skipped_q && closing && &win_held));
  assign skip = decide && closing && !skipped_q ? early_q : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en <= 1'b0;
      win_arm <= 1'b0;
      win_skip <= '0;
      armed_q <= 1'b0;
    end else begin
      win_en <= enable_next && (win_en || start_ok);
      win_arm <= arm;
      win_skip <= skip;
      if (!win_en) begin
        armed_q <= 1'b0;
      end else if (arm) begin
        armed_q <= 1'b1;
      end
    end
  end

  // time each round from its first rise, restarting whenever win_en falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_past_q <= '0;
      timing_q <= 1'b0;
      skipped_q <= 1'b0;
      count_q <= '0;
      early_q <= '0;
    end else begin
      held_past_q <= win_held;
      if (!win_en) begin
        timing_q <= 1'b0;
        skipped_q <= 1'b0;
        count_q <= '0;
        early_q <= '0;
      end else if (|skip) begin
        skipped_q <= 1'b1;
        timing_q <= |rise;
        count_q <= 7'(|rise);
        early_q <= rise;
      end else if (timing_q || |rise) begin
        timing_q <= 1'b1;
        early_q <= early;

        // stop at 64 cycles
        if (early_open) begin
          count_q <= count_q + 7'd1;
        end
      end
    end
  end

  // change the window only while no partition runs or drains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pings <= 5'd1;
      win_scale <= '0;
    end else if (!armed_q || dump_open) begin
      win_pings <= cfg_pings;
      win_scale <= cfg_scale;
    end
  end

endmodule
