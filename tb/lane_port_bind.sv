// Lane port monitor in every lane

bind trsv_lane lane_port_monitor u_lane_port_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .nz_valid      (nz_valid),
  .nz_ready      (nz_ready),
  .nz_data       (nz_data),
  .gq_valid      (gq_valid),
  .gq_lane       (gq_lane),
  .gq_bank       (gq_bank),
  .gq_addr       (gq_addr),
  .gq_tag        (gq_tag),
  .gq_credit     (gq_credit),
  .gs_valid      (gs_valid),
  .gs_addr       (gs_addr),
  .gs_write_wait (gs_write_wait),
  .gr_valid      (gr_valid),
  .gr_tag        (gr_tag),
  .lv_done       (lv_done),
  .lv_release    (lv_release),
  .lv_finish     (lv_finish)
);
