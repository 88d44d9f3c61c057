// Syndromes of the four paths and the queue of finished codewords.
// Each byte updates its path's sixteen Horner registers (S_i = S_i * alpha^i + byte),
// the first byte of a codeword restarting them. The last byte writes the finished
// syndromes straight into a four-entry queue that the Berlekamp-Massey array drains
// in the order the codewords ended.
module syndrome (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_path,
  input  logic [7:0]   in_byte,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_r,
  output logic         in_ready,

  output logic         head_valid,
  input  logic         head_take,
  output logic [127:0] head_syndromes,
  output logic [1:0]   head_path,
  output logic [4:0]   head_r
);

  // Four entries let four aligned paths end their codewords together without a stall.
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = 2;

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  logic [127:0] path_syndromes [4];
  logic [127:0] current;
  logic [127:0] updated;

  // Horner step
  assign current = in_first ? '0 : path_syndromes[in_path];

  for (genvar i = 0; i < 16; i++) begin : g_horner
    localparam logic [7:0] ROOT = alpha_power(i);

    logic [7:0] shifted;

    gf_mul u_step (
      .a(current[8*i +: 8]),
      .b(ROOT),
      .y(shifted)
    );

    assign updated[8*i +: 8] = shifted ^ in_byte;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      path_syndromes[in_path] <= updated;
    end
  end

  // finished codeword queue
  logic [127:0]            entry_syndromes [QUEUE_DEPTH];
  logic [1:0]              entry_path [QUEUE_DEPTH];
  logic [4:0]              entry_r [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    push;
  logic                    pop;

  assign in_ready = (count != (POINTER_BITS + 1)'(QUEUE_DEPTH));
  assign push = in_valid & in_last & in_ready;
  assign pop = head_take & head_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_syndromes[write_pointer] <= updated;
      entry_path[write_pointer] <= in_path;
      entry_r[write_pointer] <= in_r;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_syndromes = entry_syndromes[read_pointer];
  assign head_path = entry_path[read_pointer];
  assign head_r = entry_r[read_pointer];

endmodule
