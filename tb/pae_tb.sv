// PAE top-level bench

module pae_tb;
  import pae_tb_pkg::*;
  import pae_tb_env_pkg::*;

  real   period_ns = 8.695;
  real   hclk_phase_ns = 7.3;
  real   watchdog_us = 3000.0;
  string test_name = "workload";

  pae_tb_if bus ();

  pae_top dut (
    .clk           (bus.clk),
    .rst_n         (bus.rst_n),
    .hclk          (bus.hclk),
    .hresetn       (bus.hresetn),
    .smp0_valid    (bus.smp_valid[0]),
    .smp0_first    (bus.smp_first[0]),
    .smp0_last     (bus.smp_last[0]),
    .smp0_data     (bus.smp_data[0]),
    .smp0_ready    (bus.smp_ready[0]),
    .smp1_valid    (bus.smp_valid[1]),
    .smp1_first    (bus.smp_first[1]),
    .smp1_last     (bus.smp_last[1]),
    .smp1_data     (bus.smp_data[1]),
    .smp1_ready    (bus.smp_ready[1]),
    .smp2_valid    (bus.smp_valid[2]),
    .smp2_first    (bus.smp_first[2]),
    .smp2_last     (bus.smp_last[2]),
    .smp2_data     (bus.smp_data[2]),
    .smp2_ready    (bus.smp_ready[2]),
    .smp3_valid    (bus.smp_valid[3]),
    .smp3_first    (bus.smp_first[3]),
    .smp3_last     (bus.smp_last[3]),
    .smp3_data     (bus.smp_data[3]),
    .smp3_ready    (bus.smp_ready[3]),
    .res_valid     (bus.res_valid),
    .res_last      (bus.res_last),
    .res_data      (bus.res_data),
    .res_ready     (bus.res_ready),
    .ahb_hsel      (bus.hsel),
    .ahb_haddr     (bus.haddr),
    .ahb_htrans    (bus.htrans),
    .ahb_hwrite    (bus.hwrite),
    .ahb_hsize     (bus.hsize),
    .ahb_hburst    (bus.hburst),
    .ahb_hprot     (bus.hprot),
    .ahb_hmastlock (bus.hmastlock),
    .ahb_hwdata    (bus.hwdata),
    .ahb_hready    (bus.hreadyout),
    .ahb_hrdata    (bus.hrdata),
    .ahb_hreadyout (bus.hreadyout),
    .ahb_hresp     (bus.hresp),
    .scan_en       (1'b0),
    .test_mode     (bus.test_mode),
    .scan_in       (20'd0),
    .scan_out      ()
  );

  // Hold the assertions off until the reset has reached every register
  // In two-state simulation a reset net can start low, and the registers
  // behind it then see no falling edge and keep random values up to the
  // first clock edge. The partition's no_overwrite fired there at seed 3.
  initial begin : assertions_after_reset
    $assertoff;
    repeat (2) @(posedge bus.clk);
    @(negedge bus.clk);
    $asserton;
  end

  initial begin : main
    pae_env env;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    // Start hclk at a phase that is no multiple of the core clock
    hclk_phase_ns = 1.0 + real'($urandom_range(0, 1600)) / 100.0;
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    init_tables();
    env = new(bus, period_ns, hclk_phase_ns, test_name);
    bus.clk = 1'b0;
    bus.hclk = 1'b0;
    fork
      forever #(period_ns / 2.0) bus.clk = ~bus.clk;
      begin
        #(hclk_phase_ns);
        forever #10.0 bus.hclk = ~bus.hclk;
      end
      begin
        #(watchdog_us * 1000.0);
        bench_fail($sformatf("watchdog: test %s still running after %0.0f us", test_name,
                             watchdog_us));
      end
    join_none
    env.run();
  end

endmodule
