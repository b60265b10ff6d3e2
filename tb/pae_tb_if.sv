// PAE bench signals

interface pae_tb_if;
  import pae_tb_pkg::*;

  logic             clk;
  logic             hclk;
  logic             rst_n = 1'b1;
  logic             hresetn = 1'b1;
  logic [3:0]       smp_valid = '0;
  logic [3:0]       smp_first = '0;
  logic [3:0]       smp_last = '0;
  logic [3:0][47:0] smp_data = '0;
  logic [3:0]       smp_ready;
  logic             res_valid;
  logic             res_last;
  logic [127:0]     res_data;
  logic             res_ready = 1'b1;
  logic             hsel = 1'b0;
  logic [11:0]      haddr = '0;
  logic [1:0]       htrans = 2'b00;
  logic             hwrite = 1'b0;
  logic [2:0]       hsize = 3'd2;
  logic [2:0]       hburst = 3'd0;
  logic [3:0]       hprot = 4'b0011;
  logic             hmastlock = 1'b0;
  logic [31:0]      hwdata = '0;
  logic [31:0]      hrdata;
  logic             hreadyout;
  logic             hresp;
  logic             test_mode = 1'b0;

  // Values staged by the bench classes. Engine logic that depends only on signals written
  // through a virtual interface is not re-evaluated in Verilator 5.046 (the register decode
  // kept haddr[11:6] at 0), so only the processes below write the engine inputs
  ahb_drive_t       ahb_next;
  stream_drive_t    stream_next;
  logic             rst_n_next;
  logic             test_mode_next;
  event             ahb_apply;
  event             stream_apply;
  event             reset_apply;
  event             test_mode_apply;

  // Assert both resets with a falling edge, so that flops on gated clocks see them too
  initial begin
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // Apply the staged fabric inputs
  always @(ahb_apply) begin
    hresetn <= ahb_next.hresetn;
    hsel <= ahb_next.hsel;
    haddr <= ahb_next.haddr;
    htrans <= ahb_next.htrans;
    hwrite <= ahb_next.hwrite;
    hsize <= ahb_next.hsize;
    hburst <= ahb_next.hburst;
    hprot <= ahb_next.hprot;
    hmastlock <= ahb_next.hmastlock;
    hwdata <= ahb_next.hwdata;
  end

  // Apply the staged streams and result ready
  always @(stream_apply) begin
    smp_valid <= stream_next.smp_valid;
    smp_first <= stream_next.smp_first;
    smp_last <= stream_next.smp_last;
    smp_data <= stream_next.smp_data;
    res_ready <= stream_next.res_ready;
  end

  // Apply the staged core reset
  always @(reset_apply) rst_n <= rst_n_next;

  // Apply the staged test mode
  always @(test_mode_apply) test_mode <= test_mode_next;
endinterface
