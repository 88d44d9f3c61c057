// Two-state models of the kit cells behind the clock wrappers, for Verilator

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) enable_q = GATE | SCE;
  end

  assign GCLK = CLK & enable_q;

endmodule
