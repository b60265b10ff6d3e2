// Property binding

bind pae_cfg_cdc cfg_cdc_held u_held (
  .clk        (clk),
  .hclk       (hclk),
  .hresetn    (hresetn),
  .take       (take),
  .header     (header_q),
  .hold_clk   (hold_clk),
  .capture    (!mbist_post && !refresh_rise && done_sync && !done_seen_q && mbist_busy &&
               !mbist_pend_q && !in_flight_mbist),
  .mbist_done (mbist_done),
  .results    ({core_mbist_fails, core_mbist_cycles})
);
