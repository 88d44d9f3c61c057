// Input stream register with skid buffer; beats of disabled paths are dropped
module in_port (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,

  input  logic [15:0] path_enable,

  output logic        beat_valid,
  output logic [3:0]  beat_tag,
  output logic [31:0] beat_data,
  input  logic        beat_take
);

  logic        main_valid;
  logic [3:0]  main_tag;
  logic [31:0] main_data;
  logic        skid_valid;
  logic [3:0]  skid_tag;
  logic [31:0] skid_data;
  logic        accept;
  logic        main_free;
  logic        skid_valid_next;

  assign accept = in_valid & in_ready;

  // The enable is applied behind the register so that the input pins see only a flop.
  assign beat_valid = main_valid & path_enable[main_tag];
  assign beat_tag   = main_tag;
  assign beat_data  = main_data;
  assign main_free  = ~main_valid | beat_take | ~path_enable[main_tag];

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free) begin
      main_tag  <= skid_valid ? skid_tag : in_tag;
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!main_free && accept) begin
      skid_tag  <= in_tag;
      skid_data <= in_data;
    end
  end

endmodule
