// Codeword buffer manager around the 256x32 two-port SRAM.
// Each path owns a fixed region of 64 words (address bits [7:6] are the path) used as a
// circular buffer of its data words. A word becomes readable once its codeword's result has
// arrived, and reads go round-robin over the paths with readable words. Because a region holds
// a whole codeword, a full region always contains one that can be read, and a slow path never
// holds up a fast one.
module cw_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [1:0]  word_path,
  input  logic [31:0] word_data,

  input  logic        ready_valid,
  input  logic [1:0]  ready_path,
  input  logic [6:0]  ready_words,

  output logic        free_valid,
  output logic [1:0]  free_path,

  output logic        rdata_valid,
  output logic [1:0]  rdata_path,
  output logic [31:0] rdata,
  input  logic        word_taken
);

  localparam logic [2:0] WORD_CREDITS = 3'd4;

  logic [5:0]  write_ptr_q [4];
  logic [5:0]  read_ptr_q  [4];
  logic [6:0]  readable_q  [4];
  logic [2:0]  credit_q;
  logic [1:0]  last_pick_q;

  logic        write_en_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;

  logic        read_en_q;
  logic [7:0]  read_addr_q;
  logic        sram_valid_q;
  logic [1:0]  sram_path_q;
  logic [1:0]  read_path_q;
  logic [31:0] sram_rdata;

  logic [3:0]  want;
  logic        pick_valid;
  logic [1:0]  pick;
  logic        grant;

  // Write command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        write_ptr_q[p] <= '0;
      end
    end else begin
      write_en_q <= word_valid;
      if (word_valid) begin
        write_ptr_q[word_path] <= write_ptr_q[word_path] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_addr_q <= {word_path, write_ptr_q[word_path]};
      write_data_q <= word_data;
    end
  end

  // Read arbitration
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want[p] = readable_q[p] != 7'd0;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick       = 2'd0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (want[2'(last_pick_q + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick       = 2'(last_pick_q + 2'(offset));
      end
    end
  end

  assign grant = pick_valid && credit_q != WORD_CREDITS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick_q <= 2'd0;
      credit_q    <= '0;
      for (int p = 0; p < 4; p++) begin
        read_ptr_q[p] <= '0;
        readable_q[p] <= '0;
      end
    end else begin
      if (grant) begin
        last_pick_q      <= pick;
        read_ptr_q[pick] <= read_ptr_q[pick] + 6'd1;
      end
      credit_q <= credit_q + {2'd0, grant} - {2'd0, word_taken};
      for (int p = 0; p < 4; p++) begin
        readable_q[p] <= readable_q[p]
                       + ((ready_valid && ready_path == 2'(p)) ? ready_words : 7'd0)
                       - {6'd0, grant && pick == 2'(p)};
      end
    end
  end

  // Read command and SRAM stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q    <= 1'b0;
      sram_valid_q <= 1'b0;
      rdata_valid  <= 1'b0;
    end else begin
      read_en_q    <= grant;
      sram_valid_q <= read_en_q;
      rdata_valid  <= sram_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_addr_q <= {pick, read_ptr_q[pick]};
    end
    sram_path_q <= read_addr_q[7:6];
    read_path_q <= sram_path_q;
  end

  // The slot is released as soon as its read is committed; byte_feed can refill it no earlier
  // than three edges later, after the SRAM has sampled the read.
  assign free_valid = read_en_q;
  assign free_path  = read_addr_q[7:6];

  cwbuf_wrap u_wrap (
    .clk        (clk),
    .write_en   (write_en_q),
    .write_addr (write_addr_q),
    .write_data (write_data_q),
    .read_en    (read_en_q),
    .read_addr  (read_addr_q),
    .read_data  (sram_rdata)
  );

  // SRAM output register
  always_ff @(posedge clk) begin
    if (sram_valid_q) begin
      rdata <= sram_rdata;
    end
  end

  assign rdata_path = read_path_q;

endmodule
