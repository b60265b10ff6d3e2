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

  // hold timing, from the first win_held to rise
  localparam int EARLY_CYCLES = 64;

  logic       enable_next;
  logic [1:0] low_count_q;
  logic       start_ok;
  logic       armed_q;
  logic       timing_q;
  logic       skipped_q;
  logic [6:0] count_q;
  logic [3:0] early_q;
  logic       early_open;
  logic [3:0] early;
  logic       decide;
  logic       skip_any;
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

  // mark partitions held within the first 64 cycles
  assign early_open = count_q < 7'(EARLY_CYCLES);
  assign early = early_open ? early_q | win_held : early_q;

  // arm all four once every stream waits in Held and all held early, or
  // skip the early ones, which are one ping behind when another held late
  assign decide = win_en && enable_next && &win_held && !armed_q;
  assign skip_any = decide && !skipped_q && !(&early);
  assign skip = skip_any ? early : 4'b0000;

  // After a skip the count runs again and outlasts the round trip until the
  // skipped win_held falls, which is far shorter than the ping they discard.
  assign arm = decide && (skipped_q ? !early_open : &early);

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

  // count from the first hold, restarting whenever win_en falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_q <= 1'b0;
      skipped_q <= 1'b0;
      count_q <= '0;
      early_q <= '0;
    end else if (!win_en) begin
      timing_q <= 1'b0;
      skipped_q <= 1'b0;
      count_q <= '0;
      early_q <= '0;
    end else if (skip_any) begin
      skipped_q <= 1'b1;
      count_q <= '0;
    end else if (timing_q || |win_held) begin
      timing_q <= 1'b1;
      early_q <= early;

      // stop at 64 cycles
      if (early_open) begin
        count_q <= count_q + 7'd1;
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
