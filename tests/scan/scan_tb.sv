// Scan shift bench

`timescale 1ns/10ps

module scan_tb;

  parameter bit TOP = 1'b1;
  parameter int CYCLES = 1000;

  localparam int CHAINS = TOP ? 20 : 4;
  localparam realtime PERIOD = 40.0;
  localparam int PROGRESS_CYCLES = 250;

  // clocks and test controls
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  // hold the functional inputs low
  logic [47:0]  smp_data = '0;
  logic [31:0]  word = '0;
  logic [11:0]  addr = '0;
  logic         low = 1'b0;
  logic         high = 1'b1;

  // design under test
  if (TOP) begin : g_top
    pae_top dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .smp0_valid    (low),
      .smp0_first    (low),
      .smp0_last     (low),
      .smp0_data     (smp_data),
      .smp0_ready    (),
      .smp1_valid    (low),
      .smp1_first    (low),
      .smp1_last     (low),
      .smp1_data     (smp_data),
      .smp1_ready    (),
      .smp2_valid    (low),
      .smp2_first    (low),
      .smp2_last     (low),
      .smp2_data     (smp_data),
      .smp2_ready    (),
      .smp3_valid    (low),
      .smp3_first    (low),
      .smp3_last     (low),
      .smp3_data     (smp_data),
      .smp3_ready    (),
      .res_valid     (),
      .res_last      (),
      .res_data      (),
      .res_ready     (high),
      .ahb_hsel      (low),
      .ahb_haddr     (addr),
      .ahb_htrans    (2'b00),
      .ahb_hwrite    (low),
      .ahb_hsize     (3'b010),
      .ahb_hburst    (3'b000),
      .ahb_hprot     (4'b0011),
      .ahb_hmastlock (low),
      .ahb_hwdata    (word),
      .ahb_hready    (high),
      .ahb_hrdata    (),
      .ahb_hreadyout (),
      .ahb_hresp     (),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_part
    pae_part dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .smp_valid     (low),
      .smp_first     (low),
      .smp_last      (low),
      .smp_data      (smp_data),
      .smp_ready     (),
      .coef_wr       (low),
      .coef_addr     (3'b000),
      .coef_data     (word),
      .coef_commit   (low),
      .coef_taken    (),
      .coef_underrun (),
      .coef_overrun  (),
      .win_en        (low),
      .win_arm       (low),
      .win_skip      (low),
      .win_pings     (5'd1),
      .win_scale     (4'd0),
      .win_held      (),
      .win_done      (),
      .win_seqerr    (),
      .win_discards  (),
      .part_idle     (),
      .dmp_req       (low),
      .dmp_valid     (),
      .dmp_data      (),
      .bist_en       (low),
      .bist_op       (4'd0),
      .bist_addr     (9'd0),
      .bist_data     (3'd0),
      .bist_fail     (),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[3:0]),
      .scan_out      (scan_out[3:0])
    );
    assign scan_out[19:4] = '0;
  end

  // load the shift data, one word a cycle
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string unload_file;
  int unload;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("unload=%s", unload_file)) begin
      $display("scan: error, +patterns= and +unload= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    unload = $fopen(unload_file, "w");
    if (unload == 0) begin
      $display("scan: error, cannot write %s", unload_file);
      $finish;
    end
  end

  // shift with the resets held deasserted
  // No reset is applied, so every flop starts unknown and a chain that does not
  // flush shows at its output. Both clocks pulse together, since each chain stays
  // within one clock. The scan input changes and the scan output is sampled while
  // the clocks are low.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("scan: %s, %0d chains, %0d shift cycles of %0.1f ns",
             TOP ? "pae_top" : "pae_part", CHAINS, CYCLES, PERIOD);
    #(PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      scan_in[CHAINS-1:0] = pattern[cycle];
      #(PERIOD / 4);
      $fdisplay(unload, "%b", scan_out[CHAINS-1:0]);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan: shifted %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end
    $fclose(unload);
    $display("scan: unload complete, %0d cycles at %t", CYCLES, $realtime);
    $finish;
  end

endmodule
