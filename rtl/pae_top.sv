// Phase averaging engine top

module pae_top
  import pae_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // sample streams
  input  logic         smp0_valid,
  input  logic         smp0_first,
  input  logic         smp0_last,
  input  logic [47:0]  smp0_data,
  output logic         smp0_ready,
  input  logic         smp1_valid,
  input  logic         smp1_first,
  input  logic         smp1_last,
  input  logic [47:0]  smp1_data,
  output logic         smp1_ready,
  input  logic         smp2_valid,
  input  logic         smp2_first,
  input  logic         smp2_last,
  input  logic [47:0]  smp2_data,
  output logic         smp2_ready,
  input  logic         smp3_valid,
  input  logic         smp3_first,
  input  logic         smp3_last,
  input  logic [47:0]  smp3_data,
  output logic         smp3_ready,

  // result stream
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  input  logic         res_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // bursts, protection and locking change nothing for this slave
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 16 to 19 feed the top's own chains, which the flow inserts
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // request to answer of a partition dump, from its dmp_req pin to its dmp_valid pin
  localparam int PART_DUMP_LATENCY = 5;
  // lane input register and fourteen lane stages
  localparam int LANE_LATENCY = 15;

  // a credit is held from the request until the beat leaves the port
  localparam int CREDIT_CYCLES = 3 + PART_DUMP_LATENCY + DUMP_CADENCE + LANE_LATENCY;
  localparam int CREDITS = (CREDIT_CYCLES + DUMP_CADENCE - 1) / DUMP_CADENCE;
  localparam int BUFFER_DEPTH = CREDITS - 1;

  // core reset, released through a short tree to the partitions
  logic       core_rst_n;
  logic       tree_root_q;
  logic [3:0] tree_leaf_q;
  logic [3:0] part_rst_n;

  pae_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tree_root_q <= 1'b0;
      tree_leaf_q <= '0;
    end else begin
      tree_root_q <= 1'b1;
      tree_leaf_q <= {4{tree_root_q}};
    end
  end

  // give scan direct control of the partition resets
  assign part_rst_n = test_mode ? {4{rst_n}} : tree_leaf_q;

  // partition outputs
  logic        part_taken [4];
  logic        part_underrun [4];
  logic        part_overrun [4];
  logic        part_held [4];
  logic        part_done [4];
  logic        part_seqerr [4];
  logic [7:0]  part_discards [4];
  logic        part_idle [4];
  logic        part_dmp_valid [4];
  logic [63:0] part_dmp_data [4];
  logic [3:0]  part_bist_fail [4];

  // partition inputs, each driven from a spine register
  logic [3:0]  coef_wr;
  logic [2:0]  coef_addr;
  logic [31:0] coef_data;
  logic [3:0]  coef_commit;
  logic        win_en;
  logic        win_arm;
  logic [3:0]  win_skip;
  logic [4:0]  win_pings;
  logic [3:0]  win_scale;
  logic [3:0]  dmp_req;
  logic        bist_en;
  logic [3:0]  bist_op;
  logic [8:0]  bist_addr;
  logic [2:0]  bist_data;

  // partitions, west to east
  pae_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .smp_valid     (smp0_valid),
    .smp_first     (smp0_first),
    .smp_last      (smp0_last),
    .smp_data      (smp0_data),
    .smp_ready     (smp0_ready),
    .coef_wr       (coef_wr[0]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit[0]),
    .coef_taken    (part_taken[0]),
    .coef_underrun (part_underrun[0]),
    .coef_overrun  (part_overrun[0]),
    .win_en        (win_en),
    .win_arm       (win_arm),
    .win_skip      (win_skip[0]),
    .win_pings     (win_pings),
    .win_scale     (win_scale),
    .win_held      (part_held[0]),
    .win_done      (part_done[0]),
    .win_seqerr    (part_seqerr[0]),
    .win_discards  (part_discards[0]),
    .part_idle     (part_idle[0]),
    .dmp_req       (dmp_req[0]),
    .dmp_valid     (part_dmp_valid[0]),
    .dmp_data      (part_dmp_data[0]),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  pae_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .smp_valid     (smp1_valid),
    .smp_first     (smp1_first),
    .smp_last      (smp1_last),
    .smp_data      (smp1_data),
    .smp_ready     (smp1_ready),
    .coef_wr       (coef_wr[1]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit[1]),
    .coef_taken    (part_taken[1]),
    .coef_underrun (part_underrun[1]),
    .coef_overrun  (part_overrun[1]),
    .win_en        (win_en),
    .win_arm       (win_arm),
    .win_skip      (win_skip[1]),
    .win_pings     (win_pings),
    .win_scale     (win_scale),
    .win_held      (part_held[1]),
    .win_done      (part_done[1]),
    .win_seqerr    (part_seqerr[1]),
    .win_discards  (part_discards[1]),
    .part_idle     (part_idle[1]),
    .dmp_req       (dmp_req[1]),
    .dmp_valid     (part_dmp_valid[1]),
    .dmp_data      (part_dmp_data[1]),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pae_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .smp_valid     (smp2_valid),
    .smp_first     (smp2_first),
    .smp_last      (smp2_last),
    .smp_data      (smp2_data),
    .smp_ready     (smp2_ready),
    .coef_wr       (coef_wr[2]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit[2]),
    .coef_taken    (part_taken[2]),
    .coef_underrun (part_underrun[2]),
    .coef_overrun  (part_overrun[2]),
    .win_en        (win_en),
    .win_arm       (win_arm),
    .win_skip      (win_skip[2]),
    .win_pings     (win_pings),
    .win_scale     (win_scale),
    .win_held      (part_held[2]),
    .win_done      (part_done[2]),
    .win_seqerr    (part_seqerr[2]),
    .win_discards  (part_discards[2]),
    .part_idle     (part_idle[2]),
    .dmp_req       (dmp_req[2]),
    .dmp_valid     (part_dmp_valid[2]),
    .dmp_data      (part_dmp_data[2]),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pae_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .smp_valid     (smp3_valid),
    .smp_first     (smp3_first),
    .smp_last      (smp3_last),
    .smp_data      (smp3_data),
    .smp_ready     (smp3_ready),
    .coef_wr       (coef_wr[3]),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .coef_commit   (coef_commit[3]),
    .coef_taken    (part_taken[3]),
    .coef_underrun (part_underrun[3]),
    .coef_overrun  (part_overrun[3]),
    .win_en        (win_en),
    .win_arm       (win_arm),
    .win_skip      (win_skip[3]),
    .win_pings     (win_pings),
    .win_scale     (win_scale),
    .win_held      (part_held[3]),
    .win_done      (part_done[3]),
    .win_seqerr    (part_seqerr[3]),
    .win_discards  (part_discards[3]),
    .part_idle     (part_idle[3]),
    .dmp_req       (dmp_req[3]),
    .dmp_valid     (part_dmp_valid[3]),
    .dmp_data      (part_dmp_data[3]),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (part_bist_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // register every partition output at the spine
  logic [3:0]  held_q;
  logic [3:0]  done_q;
  logic [3:0]  idle_q;
  logic [15:0] flags_q;
  logic [7:0]  discards_q [4];
  logic [15:0] bist_fail_q;
  logic [3:0]  dmp_valid_q;
  logic [63:0] dmp_data_q [4];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_q <= '0;
      done_q <= '0;
      idle_q <= '0;
      flags_q <= '0;
      bist_fail_q <= '0;
      dmp_valid_q <= '0;
      for (int p = 0; p < 4; p++) begin
        discards_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        held_q[p] <= part_held[p];
        done_q[p] <= part_done[p];
        idle_q[p] <= part_idle[p];
        flags_q[4*p +: 4] <= {part_seqerr[p], part_overrun[p], part_underrun[p], part_taken[p]};
        discards_q[p] <= part_discards[p];
        bist_fail_q[4*p +: 4] <= part_bist_fail[p];
        dmp_valid_q[p] <= part_dmp_valid[p];
      end
    end
  end

  // hold each dumped cell until the lanes have taken it
  for (genvar p = 0; p < 4; p++) begin : g_cell
    logic        cell_clk;
    logic [63:0] cell_q;

    pae_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .enable    (part_dmp_valid[p]),
      .test_mode (test_mode),
      .gated_clk (cell_clk)
    );

    always_ff @(posedge cell_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cell_q <= '0;
      end else begin
        cell_q <= part_dmp_data[p];
      end
    end

    assign dmp_data_q[p] = cell_q;
  end

  // register file on the fabric clock
  logic        cfg_post;
  logic [9:0]  cfg_value;
  logic [3:0]  pair_post;
  logic        post_load;
  logic [3:0]  post_mask;
  logic [31:0] shadow [4][5];
  logic        mbist_post;
  logic        cfg_busy;
  logic [3:0]  pair_busy;
  logic        fabric_core_ready;
  logic        fabric_mbist_busy;
  logic        fabric_mbist_done;
  logic        fabric_mbist_fail;
  logic [15:0] fabric_mbist_fails;
  logic [15:0] fabric_mbist_cycles;
  logic [31:0] fabric_discards;
  logic [15:0] fabric_flags;

  pae_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_post      (cfg_post),
    .cfg_value     (cfg_value),
    .pair_post     (pair_post),
    .post_load     (post_load),
    .post_mask     (post_mask),
    .shadow        (shadow),
    .mbist_post    (mbist_post),
    .cfg_busy      (cfg_busy),
    .pair_busy     (pair_busy),
    .core_ready    (fabric_core_ready),
    .mbist_busy    (fabric_mbist_busy),
    .mbist_done    (fabric_mbist_done),
    .mbist_fail    (fabric_mbist_fail),
    .mbist_fails   (fabric_mbist_fails),
    .mbist_cycles  (fabric_mbist_cycles),
    .discards      (fabric_discards),
    .flags         (fabric_flags)
  );

  // crossing between the fabric and the core
  logic        core_ready;
  logic        cfg_enable;
  logic [4:0]  cfg_pings;
  logic [3:0]  cfg_scale;
  logic        mbist_start;
  logic        mbist_active;
  logic        mbist_done;
  logic [15:0] mbist_fails;
  logic [15:0] mbist_cycles;

  pae_cfg_cdc u_cfg_cdc (
    .test_mode         (test_mode),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .cfg_post          (cfg_post),
    .cfg_value         (cfg_value),
    .pair_post         (pair_post),
    .post_load         (post_load),
    .post_mask         (post_mask),
    .shadow            (shadow),
    .mbist_post        (mbist_post),
    .cfg_busy          (cfg_busy),
    .pair_busy         (pair_busy),
    .fabric_core_ready (fabric_core_ready),
    .mbist_busy        (fabric_mbist_busy),
    .mbist_done        (fabric_mbist_done),
    .mbist_fail        (fabric_mbist_fail),
    .mbist_fails       (fabric_mbist_fails),
    .mbist_cycles      (fabric_mbist_cycles),
    .discards          (fabric_discards),
    .flags             (fabric_flags),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .part_idle         (idle_q),
    .core_flags        (flags_q),
    .core_discards     (discards_q),
    .core_mbist_active (mbist_active),
    .core_mbist_done   (mbist_done),
    .core_mbist_fails  (mbist_fails),
    .core_mbist_cycles (mbist_cycles),
    .core_ready        (core_ready),
    .cfg_enable        (cfg_enable),
    .cfg_pings         (cfg_pings),
    .cfg_scale         (cfg_scale),
    .mbist_start       (mbist_start),
    .coef_wr           (coef_wr),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .coef_commit       (coef_commit)
  );

  // window enable, arming and alignment
  logic flush_block;
  logic dump_open;

  pae_window_ctrl u_window_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_enable  (cfg_enable),
    .cfg_pings   (cfg_pings),
    .cfg_scale   (cfg_scale),
    .core_ready  (core_ready),
    .flush_block (flush_block),
    .part_idle   (idle_q),
    .dump_open   (dump_open),
    .win_held    (held_q),
    .win_en      (win_en),
    .win_arm     (win_arm),
    .win_skip    (win_skip),
    .win_pings   (win_pings),
    .win_scale   (win_scale)
  );

  // dump requests and beat packing
  logic         lanes_active;
  logic [63:0]  lane_cell [ATAN_UNITS];
  logic [15:0]  lane_phase [ATAN_UNITS];
  logic [9:0]   lane_coh [ATAN_UNITS];
  logic         lane_empty [ATAN_UNITS];
  logic         lane_saturated [ATAN_UNITS];
  logic [3:0]   unwrap_step;
  logic         unwrap_first;
  logic [19:0]  unwrapped [4];
  logic         push;
  logic [127:0] push_data;
  logic         push_last;
  logic         sent;

  pae_dump_gather #(
    .CREDITS      (CREDITS),
    .LANE_LATENCY (LANE_LATENCY)
  ) u_dump_gather (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .win_en         (win_en),
    .win_done       (done_q),
    .part_idle      (idle_q),
    .dump_open      (dump_open),
    .flush_block    (flush_block),
    .dmp_req        (dmp_req),
    .dmp_valid      (dmp_valid_q),
    .dmp_data       (dmp_data_q),
    .lanes_active   (lanes_active),
    .lane_cell      (lane_cell),
    .lane_coh       (lane_coh),
    .lane_empty     (lane_empty),
    .lane_saturated (lane_saturated),
    .unwrap_step    (unwrap_step),
    .unwrap_first   (unwrap_first),
    .unwrapped      (unwrapped),
    .push           (push),
    .push_data      (push_data),
    .push_last      (push_last),
    .sent           (sent)
  );

  // arctangent and coherence lanes, clocked only while a dump is in flight
  for (genvar l = 0; l < ATAN_UNITS; l++) begin : g_lane
    logic        lane_clk;
    logic [15:0] phase;
    logic [18:0] mag;

    pae_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .enable    (lanes_active),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    pae_atan u_atan (
      .clk   (lane_clk),
      .rst_n (core_rst_n),
      .re    (lane_cell[l][15:0]),
      .im    (lane_cell[l][31:16]),
      .phase (phase),
      .mag   (mag)
    );

    pae_coherence u_coherence (
      .clk       (lane_clk),
      .rst_n     (core_rst_n),
      .cell_data (lane_cell[l]),
      .phase_in  (phase),
      .mag       (mag),
      .phase_out (lane_phase[l]),
      .coh       (lane_coh[l]),
      .empty     (lane_empty[l]),
      .saturated (lane_saturated[l])
    );
  end

  // unwrap each pair in cell order
  for (genvar p = 0; p < 4; p++) begin : g_unwrap
    pae_unwrap u_unwrap (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .step      (unwrap_step[p]),
      .first     (unwrap_first),
      .empty     (lane_empty[p % ATAN_UNITS]),
      .phase     (lane_phase[p % ATAN_UNITS]),
      .unwrapped (unwrapped[p])
    );
  end

  // result buffer and port
  pae_result_tx #(
    .DEPTH (BUFFER_DEPTH)
  ) u_result_tx (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last),
    .res_ready (res_ready),
    .sent      (sent)
  );

  // memory BIST
  pae_mbist_ctrl u_mbist_ctrl (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .start     (mbist_start),
    .part_idle (idle_q),
    .part_fail (bist_fail_q),
    .active    (mbist_active),
    .done      (mbist_done),
    .fails     (mbist_fails),
    .cycles    (mbist_cycles),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

endmodule
