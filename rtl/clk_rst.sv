// Test clock muxes and reset synchronizers of the top
module clk_rst (
  input  logic core_clk,
  input  logic dmt_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic dmt_rst_n,
  input  logic ring_rst_n,
  output logic core_clk_int,
  output logic dmt_clk_int,
  output logic ring_clk_int,
  output logic core_rst_sync_n,
  output logic dmt_rst_sync_n,
  output logic ring_rst_sync_n
);

  // test clock muxes
  clk_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk_int)
  );

  clk_mux u_dmt_clk_mux (
    .clk0    (dmt_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (dmt_clk_int)
  );

  clk_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clk_int)
  );

  // reset synchronizers on the muxed clocks
  rst_sync u_core_rst_sync (
    .clk       (core_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  rst_sync u_dmt_rst_sync (
    .clk       (dmt_clk_int),
    .rst_in_n  (dmt_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dmt_rst_sync_n)
  );

  rst_sync u_ring_rst_sync (
    .clk       (ring_clk_int),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

endmodule
