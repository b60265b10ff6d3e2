// Held words of the configuration crossing

// A word that crosses under a qualifier must not change from the previous
// edge of the clock that takes it up to and including the edge itself. The
// header and the hold registers are taken at a clk edge where take was high,
// and the MBIST results at the hclk edge after u_done_sync rises.
module cfg_cdc_held (
  input wire        clk,
  input wire        hclk,
  input wire        hresetn,
  input wire        take,
  input wire [18:0] header,
  input wire [3:0]  hold_clk,
  input wire        capture,
  input wire        mbist_done,
  input wire [31:0] results
);

  localparam [1:0] ITEM_PAIR = 2'd2;

  // no edge and no change in the first step
  reg        first = 1'b1;
  reg        clk_past = 1'b1;
  reg        hclk_past = 1'b1;
  reg [3:0]  hold_clk_past = 4'b1111;
  reg        take_past;
  reg        capture_past;
  reg        mbist_done_past;
  reg        hresetn_past;
  reg [18:0] header_past;
  reg [31:0] results_past;

  reg        header_moved = 1'b0;
  reg [3:0]  hold_moved = 4'b0000;
  reg        results_moved = 1'b0;

  wire       clk_rise = clk && !clk_past;
  wire       hclk_rise = hclk && !hclk_past;
  wire [1:0] kind = header_past[18:17];
  wire [1:0] pair = header_past[16:15];

  wire       header_changed = !first && header != header_past;
  wire [3:0] hold_written = hold_clk & ~hold_clk_past;

  wire       results_changed = !first && results != results_past;

`ifdef UNQUALIFIED
  wire       core_sample = clk_rise;
`else
  wire       core_sample = clk_rise && take_past;
`endif
  wire       fabric_sample = hclk_rise && capture_past;

  // track what changed since the last edge of each clock
  always @($global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    hclk_past <= hclk;
    take_past <= take;
    capture_past <= capture;
    mbist_done_past <= mbist_done;
    hresetn_past <= hresetn;
    header_past <= header;
    hold_clk_past <= hold_clk;
    results_past <= results;

    if (clk_rise) begin
      header_moved <= 1'b0;
      hold_moved <= 4'b0000;
    end else begin
      header_moved <= header_moved || header_changed;
      hold_moved <= hold_moved | hold_written;
    end

    if (hclk_rise) begin
      results_moved <= 1'b0;
    end else begin
      results_moved <= results_moved || results_changed;
    end
  end

  // check each held word where it is taken
  always @* begin
    if (core_sample) begin
      header_stable: assert (!header_moved && !header_changed);
    end
    if (core_sample && kind == ITEM_PAIR) begin
      hold_stable: assert (!hold_moved[pair] && !hold_written[pair]);
    end
    if (fabric_sample) begin
      results_stable: assert (!results_moved && !results_changed);
    end
  end

`ifdef REACH
  // Claim that no pair set and no MBIST result is ever taken. This claim must
  // fail, which shows that both sampling points are reached.
  reg pair_taken = 1'b0;
  reg results_taken = 1'b0;

  always @($global_clock) begin
    pair_taken <= pair_taken || (core_sample && kind == ITEM_PAIR);
    results_taken <= results_taken || fabric_sample;
  end

  always @* begin
    never_taken: assert (!(pair_taken && results_taken));
  end
`endif

  // tie the capture condition to the MBIST_DONE register it sets
  always @* begin
    if (hresetn && hresetn_past && mbist_done && !mbist_done_past) begin
      capture_seen: assert (fabric_sample);
    end
    if (hresetn && fabric_sample) begin
      capture_sets_done: assert (mbist_done);
    end
  end

endmodule
