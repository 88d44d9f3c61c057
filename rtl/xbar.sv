// Byte crossbar from the twelve read registers and the bypass lane onto the four
// partition lanes, with the credit counters of the partitions' input FIFOs. The lane
// selects travel in step with the bank pipeline (edges 1 to 3); a beat whose reads took
// several cycles is gathered lane by lane in the crossbar register and sent when whole.
// The bypass bytes come from the scheduler a cycle after their request, so they join the
// delay line at edge 2.
module xbar (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic [3:0]        lane_load,
  input  logic [3:0]        lane_bypass,
  input  logic [3:0][7:0]   lane_data,
  input  logic [3:0][3:0]   lane_bank,
  input  logic [3:0][2:0]   lane_byte,
  input  logic              beat_fire,
  input  logic [3:0]        beat_keep,
  input  logic [3:0]        beat_tag,

  input  logic [11:0][63:0] bank_data,

  output logic [3:0]        dl_valid,
  output logic [31:0]       dl_data,
  output logic [3:0]        dl_keep,
  output logic [1:0]        dl_path,
  input  logic [3:0]        dl_credit,

  output logic [3:0]        credit_ok,
  input  logic [3:0]        credit_take
);

  localparam int DL_DEPTH = 16;

  logic [2:0][3:0]      load_q;
  logic [2:0][3:0]      bypass_q;
  logic [2:1][3:0][7:0] data_q;
  logic [2:0][3:0][3:0] bank_q;
  logic [2:0][3:0][2:0] byte_q;
  logic [2:0]           fire_q;
  logic [2:0][3:0]      keep_q;
  logic [2:0][3:0]      tag_q;
  logic [3:0][7:0]      select;
  logic [3:0][4:0]      credits;

  // edges 1 to 3
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_q <= '0;
      fire_q <= '0;
    end else begin
      load_q <= {load_q[1:0], lane_load};
      fire_q <= {fire_q[1:0], beat_fire};
    end
  end

  always_ff @(posedge core_clk) begin
    bypass_q <= {bypass_q[1:0], lane_bypass};
    data_q   <= {data_q[1], lane_data};
    bank_q   <= {bank_q[1:0], lane_bank};
    byte_q   <= {byte_q[1:0], lane_byte};
    keep_q   <= {keep_q[1:0], beat_keep};
    tag_q    <= {tag_q[1:0], beat_tag};
  end

  // byte select
  for (genvar o = 0; o < 4; o++) begin : gen_select
    logic [3:0] bank;
    logic [2:0] byte_index;
    logic [7:0] bank_byte [12];
    logic [7:0] picked;

    assign bank       = bank_q[2][o];
    assign byte_index = byte_q[2][o];

    for (genvar b = 0; b < 12; b++) begin : gen_bank
      assign bank_byte[b] = bank_data[b][8*byte_index +: 8];
    end

    always_comb begin
      picked = 8'd0;
      for (int b = 0; b < 12; b++) begin
        if (bank == 4'(b)) begin
          picked = bank_byte[b];
        end
      end
    end

    assign select[o] = bypass_q[2][o] ? data_q[2][o] : picked;
  end

  // edge 4
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dl_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        dl_valid[p] <= fire_q[2] & (keep_q[2] != 4'd0) & (tag_q[2][3:2] == 2'(p));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int o = 0; o < 4; o++) begin
      if (load_q[2][o]) begin
        dl_data[8*o +: 8] <= select[o];
      end
    end
    if (fire_q[2]) begin
      dl_keep <= keep_q[2];
      dl_path <= tag_q[2][1:0];
    end
  end

  // credits
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        credits[p] <= 5'(DL_DEPTH);
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        credits[p] <= credits[p] + {4'd0, dl_credit[p]} - {4'd0, credit_take[p]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ok[p] = credits[p] != 5'd0;
    end
  end

endmodule
