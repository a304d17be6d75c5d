// write_enable is the lane's run flag and flush is the inverse of lane_up
bind fhc_lane_elastic_buffer fhc_pointer_monitor u_pointer_monitor (
  .clk_lane     (clk_lane),
  .rst_lane_n   (rst_lane_n),
  .write_enable (write_enable),
  .write_gray   (write_gray),
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .flush        (flush),
  .read_gray    (read_gray)
);
