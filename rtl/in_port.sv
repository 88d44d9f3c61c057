// Input stream register with skid buffer. Each beat's treatment is fixed as in_ready takes it:
// a beat of a disabled path is dropped there, and the first beat taken after a rise of its
// path's EN carries the restart, which the path table then clears.
module in_port (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,

  input  logic [15:0] path_enable,
  input  logic [15:0] path_restart,
  input  logic [15:0] path_written,
  output logic        restart_clear,
  output logic [3:0]  restart_clear_tag,

  output logic        beat_valid,
  output logic [3:0]  beat_tag,
  output logic [31:0] beat_data,
  output logic        beat_restart,
  input  logic        beat_take
);

  logic        main_valid;
  logic [3:0]  main_tag;
  logic [31:0] main_data;
  logic        main_restart;
  logic        main_stale;
  logic        skid_valid;
  logic [3:0]  skid_tag;
  logic [31:0] skid_data;
  logic        skid_restart;
  logic        skid_stale;
  logic        accept;
  logic        keep;
  logic        main_free;
  logic        skid_valid_next;

  assign accept = in_valid & in_ready;
  assign keep   = accept & path_enable[in_tag];

  assign restart_clear     = keep;
  assign restart_clear_tag = in_tag;

  // A beat whose path had PATH_CFG or PATH_BASE written while it waited here is dropped as it
  // leaves, because it would fetch the new settings but walk the old context. A beat taken in
  // the cycle of the write counts as taken before it.
  assign beat_valid = main_valid & ~main_stale;
  assign beat_tag   = main_tag;
  assign beat_data  = main_data;
  assign main_free  = ~main_valid | beat_take | main_stale;

  assign beat_restart = main_restart;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (keep) begin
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
        main_valid <= skid_valid | keep;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free) begin
      main_tag   <= skid_valid ? skid_tag : in_tag;
      main_data  <= skid_valid ? skid_data : in_data;
      main_restart <= skid_valid ? skid_restart : path_restart[in_tag];
      main_stale <= skid_valid ? skid_stale | path_written[skid_tag] : path_written[in_tag];
    end else begin
      main_stale <= main_stale | path_written[main_tag];
    end
    if (!main_free && keep) begin
      skid_tag   <= in_tag;
      skid_data  <= in_data;
      skid_restart <= path_restart[in_tag];
      skid_stale <= path_written[in_tag];
    end else begin
      skid_stale <= skid_stale | path_written[skid_tag];
    end
  end

endmodule
