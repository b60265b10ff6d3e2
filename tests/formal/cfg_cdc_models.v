// Models for the crossing proof

// First stage input of the synchronizer model.
// Every step of the proof toggles one clock, so a change more than one step
// before an edge lies at least half a clk period (4.35 ns) before it, and the
// flop takes it cleanly. A change in the step just before the edge may settle
// either way, so the first stage can take it one cycle late.
module sync_sample (
  input  wire clk,
  input  wire async_in,
  output wire sample
);

  reg  in_past;
  wire settle = $anyseq;

  assign sample = in_past != async_in && settle ? in_past : async_in;

  always @($global_clock) begin
    in_past <= async_in;
  end

endmodule

// Partition with free outputs.
// The real partition clears its banks for 512 cycles after a reset before it
// reports part_idle. The model keeps part_idle low for CLEAR_CYCLES of them.
module pae_part #(
  parameter CLEAR_CYCLES = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        smp_valid,
  input  wire        smp_first,
  input  wire        smp_last,
  input  wire [47:0] smp_data,
  output wire        smp_ready,
  input  wire        coef_wr,
  input  wire [2:0]  coef_addr,
  input  wire [31:0] coef_data,
  input  wire        coef_commit,
  output wire        coef_taken,
  output wire        coef_underrun,
  output wire        coef_overrun,
  input  wire        win_en,
  input  wire        win_arm,
  input  wire        win_skip,
  input  wire [4:0]  win_pings,
  input  wire [3:0]  win_scale,
  output wire        win_held,
  output wire        win_done,
  output wire        win_seqerr,
  output wire [7:0]  win_discards,
  output wire        part_idle,
  input  wire        dmp_req,
  output wire        dmp_valid,
  output wire [63:0] dmp_data,
  input  wire        bist_en,
  input  wire [3:0]  bist_op,
  input  wire [8:0]  bist_addr,
  input  wire [2:0]  bist_data,
  output wire [3:0]  bist_fail,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  reg [9:0] clear_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_left <= CLEAR_CYCLES;
    end else if (clear_left != 10'd0) begin
      clear_left <= clear_left - 10'd1;
    end
  end

  wire idle_free = $anyseq;

  assign part_idle = idle_free && clear_left == 10'd0;
  assign smp_ready = $anyseq;
  assign coef_taken = $anyseq;
  assign coef_underrun = $anyseq;
  assign coef_overrun = $anyseq;
  assign win_held = $anyseq;
  assign win_done = $anyseq;
  assign win_seqerr = $anyseq;
  assign win_discards = $anyseq;
  assign dmp_valid = $anyseq;
  assign dmp_data = $anyseq;
  assign bist_fail = $anyseq;
  assign scan_out = $anyseq;

endmodule

// MBIST controller reduced to its contract with the crossing.
// A start while idle begins a run, which clears done. A run may end at any
// edge, and sets done as it ends. While the controller is idle without a
// start, active and done keep their values. Fails and cycles may change at an
// edge where active or start was high and hold otherwise. The core reset
// clears active and done but leaves fails and cycles alone. The bist outputs
// are free throughout. The mbist task of cfg_cdc.sby proves that the RTL
// controller keeps this contract.
module pae_mbist_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        start,
  input  wire [3:0]  part_idle,
  input  wire [15:0] part_fail,
  output reg         active,
  output reg         done,
  output reg  [15:0] fails,
  output reg  [15:0] cycles,
  output wire        bist_en,
  output wire [3:0]  bist_op,
  output wire [8:0]  bist_addr,
  output wire [2:0]  bist_data
);

  wire finish = $anyseq;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (!active) begin
      if (start) begin
        active <= 1'b1;
        done <= 1'b0;
      end
    end else if (finish) begin
      active <= 1'b0;
      done <= 1'b1;
    end
  end

  // keep the results through a core reset
  always @(posedge clk) begin
    if (active || start) begin
      fails <= $anyseq;
      cycles <= $anyseq;
    end
  end

  assign bist_en = $anyseq;
  assign bist_op = $anyseq;
  assign bist_addr = $anyseq;
  assign bist_data = $anyseq;

endmodule
