// Crossing proof environment

module cfg_cdc_top (
  input wire         clk,
  input wire         hclk,
  input wire         rst_n,
  input wire         hresetn,
  input wire         smp_valid,
  input wire         smp_first,
  input wire         smp_last,
  input wire [47:0]  smp_data,
  input wire         res_ready,
  input wire         ahb_hsel,
  input wire [11:0]  ahb_haddr,
  input wire [1:0]   ahb_htrans,
  input wire         ahb_hwrite,
  input wire [2:0]   ahb_hsize,
  input wire [2:0]   ahb_hburst,
  input wire [3:0]   ahb_hprot,
  input wire         ahb_hmastlock,
  input wire [31:0]  ahb_hwdata,
  input wire         ahb_hready
);

  reg       start = 1'b1;
  reg       clk_past = 1'b1;
  reg       hclk_past = 1'b1;
  reg       rst_n_past;
  reg       hresetn_past;
  reg [1:0] clk_rises;

  wire clk_rise = clk && !clk_past;
  wire hclk_rise = hclk && !hclk_past;

  always @($global_clock) begin
    start <= 1'b0;
    clk_past <= clk;
    hclk_past <= hclk;
    rst_n_past <= rst_n;
    hresetn_past <= hresetn;
    if (hclk_rise) begin
      clk_rises <= 2'd0;
    end else if (clk_rise && clk_rises != 2'd3) begin
      clk_rises <= clk_rises + 2'd1;
    end
  end

  // start in both resets
  always @* begin
    if (start) begin
      assume (!rst_n && !hresetn);
    end
  end

  // toggle exactly one clock per step, so no two rising edges meet
  always @* begin
    if (!start) begin
      assume ((clk != clk_past) != (hclk != hclk_past));
    end
  end

  // Keep two or three clk rises in each hclk period, because 20 ns / 8.695 ns = 2.3.
  always @* begin
    if (!start && hclk_rise) begin
      assume (clk_rises >= 2'd2);
    end
    if (!start && clk_rise) begin
      assume (clk_rises <= 2'd2);
    end
  end

  // release hresetn only with an hclk edge
  always @* begin
    if (!start && hresetn && !hresetn_past) begin
      assume (hclk_rise);
    end
  end

`ifdef REACH
  // Narrow the inputs to one short sequence, so that bmc finds the trace
  // quickly. These assumptions only add to those of the proof. The clocks
  // follow a fixed pattern of 14 steps, in which hclk toggles at steps 0, 4,
  // 7 and 11 and clk at the others (2.5 clk periods per hclk period). Each
  // reset is released once. The bus then writes COMMIT of pair 0 and
  // MBIST_CTRL in turn, both with data 1 (LOAD and START), and the engine
  // refuses them until it is ready.
  reg       hclk_odd = 1'b0;
  reg [3:0] phase = 4'd0;

  wire hclk_turn = phase == 4'd0 || phase == 4'd4 || phase == 4'd7 || phase == 4'd11;

  always @($global_clock) begin
    phase <= phase == 4'd13 ? 4'd0 : phase + 4'd1;
    if (hclk_rise) begin
      hclk_odd <= !hclk_odd;
    end
  end

  always @* begin
    if (!start) begin
      assume (hclk_turn ? hclk != hclk_past : clk != clk_past);
      assume (hresetn || !hresetn_past);
      assume (rst_n || !rst_n_past);
      assume (ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_hsize == 3'd2 && ahb_hready);
      assume (ahb_haddr == (hclk_odd ? 12'h010 : 12'h114));
      assume (ahb_hwdata == 32'd1);
    end
  end
`endif

  pae_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp0_valid    (smp_valid),
    .smp0_first    (smp_first),
    .smp0_last     (smp_last),
    .smp0_data     (smp_data),
    .smp0_ready    (),
    .smp1_valid    (smp_valid),
    .smp1_first    (smp_first),
    .smp1_last     (smp_last),
    .smp1_data     (smp_data),
    .smp1_ready    (),
    .smp2_valid    (smp_valid),
    .smp2_first    (smp_first),
    .smp2_last     (smp_last),
    .smp2_data     (smp_data),
    .smp2_ready    (),
    .smp3_valid    (smp_valid),
    .smp3_first    (smp_first),
    .smp3_last     (smp_last),
    .smp3_data     (smp_data),
    .smp3_ready    (),
    .res_valid     (),
    .res_last      (),
    .res_data      (),
    .res_ready     (res_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
  );

endmodule
