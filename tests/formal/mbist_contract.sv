// MBIST controller contract

// The crossing proof replaces pae_mbist_ctrl by the model in
// cfg_cdc_models.v. This wrapper proves that the RTL controller stays within
// that model at every step, so the crossing proof holds for the RTL as well.
module mbist_contract (
  input wire        clk,
  input wire        rst_n,
  input wire        start,
  input wire [3:0]  part_idle,
  input wire [15:0] part_fail
);

  wire        active;
  wire        done;
  wire [15:0] fails;
  wire [15:0] cycles;

  pae_mbist_ctrl u_mbist_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .start     (start),
    .part_idle (part_idle),
    .part_fail (part_fail),
    .active    (active),
    .done      (done),
    .fails     (fails),
    .cycles    (cycles),
    .bist_en   (),
    .bist_op   (),
    .bist_addr (),
    .bist_data ()
  );

  reg        first = 1'b1;
  reg        clk_past = 1'b1;
  reg        rst_n_past;
  reg        start_past;
  reg        active_past;
  reg        done_past;
  reg [31:0] results_past;

  // clock edges, and those that the registers take out of reset
  wire clk_rise = clk && !clk_past;
  wire edge_taken = clk_rise && rst_n_past;
  wire unchanged = active == active_past && done == done_past;

  always @($global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_n_past <= rst_n;
    start_past <= start;
    active_past <= active;
    done_past <= done;
    results_past <= {fails, cycles};
  end

  // start in reset
  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // check each step against the model
  always @* begin
    if (!rst_n) begin
      reset_clears: assert (!active && !done);
    end
    if (!first && !(clk_rise && (active_past || start_past))) begin
      results_held: assert ({fails, cycles} == results_past);
    end
    if (!first && rst_n && (!edge_taken || (!active_past && !start_past))) begin
      idle_held: assert (unchanged);
    end
    if (!first && rst_n && edge_taken && !active_past && start_past) begin
      run_starts: assert (active && !done);
    end
    if (!first && rst_n && edge_taken && active_past) begin
      run_goes_on_or_ends: assert (active ? !done : done);
    end
  end

endmodule
