// Partition input register and 16-beat FIFO, one credit returned per beat taken
module dl_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dl_valid,
  input  logic [31:0] dl_data,
  input  logic [3:0]  dl_keep,
  input  logic [1:0]  dl_path,
  output logic        dl_credit,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [3:0]  beat_keep,
  output logic [1:0]  beat_path,
  input  logic        beat_pop
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 38;

  logic             in_valid_q;
  logic [WIDTH-1:0] in_beat_q;

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [3:0]       write_ptr_q;
  logic [3:0]       read_ptr_q;
  logic [4:0]       count_q;
  logic [WIDTH-1:0] head;

  logic             pop;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= dl_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q <= {dl_path, dl_keep, dl_data};
  end

  // Storage
  // The top sends only against a credit and starts with DEPTH of them, so the input register
  // always finds a free entry and the write is never refused.
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      entry_q[write_ptr_q] <= in_beat_q;
    end
  end

  assign pop = beat_pop && beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      dl_credit   <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
      count_q   <= count_q + {4'd0, in_valid_q} - {4'd0, pop};
      dl_credit <= pop;
    end
  end

  // Head of queue
  assign head       = entry_q[read_ptr_q];
  assign beat_valid = count_q != 5'd0;
  assign beat_data  = head[31:0];
  assign beat_keep  = head[35:32];
  assign beat_path  = head[37:36];

endmodule
