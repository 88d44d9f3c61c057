// Codeword buffer manager around the 256x32 two-port SRAM.
// The four paths share 68 blocks of four words, 64 in the SRAM and 4 in flops, and each path
// links its blocks in write order. A codeword starts in a new block, so a block frees as soon
// as its last word is granted. Decoded codewords are read whole in the order of their results.
module cw_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic        word_block,
  input  logic [1:0]  word_path,
  input  logic [31:0] word_data,

  input  logic        ready_valid,
  input  logic [1:0]  ready_path,
  input  logic [6:0]  ready_words,

  output logic        free_valid,

  output logic        rdata_valid,
  output logic [1:0]  rdata_path,
  output logic [31:0] rdata,
  input  logic        word_taken
);

  localparam int         BLOCKS       = 68;
  localparam int         SRAM_BLOCKS  = 64;
  localparam int         FLOP_WORDS   = 4 * (BLOCKS - SRAM_BLOCKS);
  localparam int         DECODED      = 8;
  localparam logic [2:0] WORD_CREDITS = 3'd4;

  // block pool
  logic [BLOCKS-1:0] free_q;
  logic [6:0]        link_q [BLOCKS];
  logic [31:0]       flop_word_q [FLOP_WORDS];

  // path lists
  logic [6:0]  first_block_q [4];
  logic [6:0]  last_block_q  [4];
  logic [1:0]  read_word_q   [4];
  logic [1:0]  write_word_q  [4];
  logic [3:0]  holds_q;

  // decoded codewords in result order
  logic [8:0]  decoded_q [DECODED];
  logic [2:0]  decoded_write_q;
  logic [2:0]  decoded_read_q;
  logic [3:0]  decoded_count_q;

  logic        current_valid_q;
  logic [1:0]  current_path_q;
  logic [6:0]  words_left_q;
  logic [2:0]  credit_q;

  logic        write_en_q;
  logic [8:0]  write_addr_q;
  logic [31:0] write_data_q;

  logic        read_en_q;
  logic [8:0]  read_addr_q;
  logic [1:0]  read_path_q;
  logic        sram_valid_q;
  logic        sram_flop_q;
  logic [1:0]  sram_path_q;
  logic [31:0] read_flop_q;
  logic        output_path_valid;
  logic [1:0]  output_path_q;
  logic [31:0] sram_rdata;

  logic        take;
  logic [6:0]  new_block;
  logic [8:0]  write_addr;

  logic        grant;
  logic        first_grant;
  logic [1:0]  head;
  logic [6:0]  head_block;
  logic [6:0]  words_left;
  logic        last_word;
  logic        block_end;
  logic        list_empties;
  logic [8:0]  read_addr;

  // Allocation
  always_comb begin
    new_block = 7'd0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (free_q[b]) begin
        new_block = 7'(b);
      end
    end
  end

  assign take = word_valid && word_block;

  // Read choice
  assign first_grant = !current_valid_q;
  assign head        = current_valid_q ? current_path_q : decoded_q[decoded_read_q][8:7];
  assign words_left  = current_valid_q ? words_left_q : decoded_q[decoded_read_q][6:0] - 7'd1;
  assign grant       = (current_valid_q || decoded_count_q != 4'd0) && credit_q != WORD_CREDITS;
  assign head_block  = first_block_q[head];
  assign last_word   = words_left == 7'd0;
  assign block_end   = grant && (read_word_q[head] == 2'd3 || last_word);
  assign read_addr   = {head_block, read_word_q[head]};

  // A path whose only block is freed has an empty list, unless it takes a block in this cycle.
  assign list_empties = block_end && head_block == last_block_q[head];

  always_comb begin
    if (take) begin
      write_addr = {new_block, 2'd0};
    end else begin
      write_addr = {last_block_q[word_path], write_word_q[word_path]};
    end
  end

  // Pool and lists
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q  <= '1;
      holds_q <= '0;
      for (int p = 0; p < 4; p++) begin
        first_block_q[p] <= '0;
        last_block_q[p]  <= '0;
        read_word_q[p]   <= '0;
        write_word_q[p]  <= '0;
      end
    end else begin
      if (block_end) begin
        free_q[head_block] <= 1'b1;
      end
      if (take) begin
        free_q[new_block] <= 1'b0;
      end

      // read side
      if (grant) begin
        read_word_q[head] <= block_end ? 2'd0 : read_word_q[head] + 2'd1;
      end
      if (block_end) begin
        if (list_empties) begin
          holds_q[head] <= 1'b0;
        end else begin
          first_block_q[head] <= link_q[head_block];
        end
      end

      // write side
      if (word_valid) begin
        write_word_q[word_path] <= take ? 2'd1 : write_word_q[word_path] + 2'd1;
      end
      if (take) begin
        last_block_q[word_path] <= new_block;
        if (!holds_q[word_path] || (list_empties && head == word_path)) begin
          first_block_q[word_path] <= new_block;
          holds_q[word_path]       <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && holds_q[word_path]) begin
      link_q[last_block_q[word_path]] <= new_block;
    end
  end

  // Decoded codewords
  always_ff @(posedge clk) begin
    if (ready_valid) begin
      decoded_q[decoded_write_q] <= {ready_path, ready_words};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_write_q <= '0;
      decoded_read_q  <= '0;
      decoded_count_q <= '0;
      current_valid_q <= 1'b0;
      current_path_q  <= '0;
      words_left_q    <= '0;
      credit_q        <= '0;
    end else begin
      if (ready_valid) begin
        decoded_write_q <= decoded_write_q + 3'd1;
      end
      if (grant && first_grant) begin
        decoded_read_q <= decoded_read_q + 3'd1;
      end
      decoded_count_q <= decoded_count_q + {3'd0, ready_valid} - {3'd0, grant && first_grant};
      if (grant) begin
        current_valid_q <= !last_word;
        current_path_q  <= head;
        words_left_q    <= words_left - 7'd1;
      end
      credit_q <= credit_q + {2'd0, grant} - {2'd0, word_taken};
    end
  end

  // Write command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
    end else begin
      write_en_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_addr_q <= write_addr;
      write_data_q <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_en_q && write_addr_q[8]) begin
      flop_word_q[write_addr_q[3:0]] <= write_data_q;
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
      read_addr_q <= read_addr;
      read_path_q <= head;
    end
    sram_flop_q <= read_addr_q[8];
    sram_path_q <= read_path_q;
    output_path_q <= sram_path_q;
    if (read_en_q && read_addr_q[8]) begin
      read_flop_q <= flop_word_q[read_addr_q[3:0]];
    end
  end

  // The block goes back at the grant of its last word. The SRAM samples that read on the next
  // edge, and a new word for the block passes the write register first, so it lands one edge
  // after the read at the earliest.
  assign free_valid = block_end;

  cwbuf_wrap u_wrap (
    .clk        (clk),
    .write_en   (write_en_q && !write_addr_q[8]),
    .write_addr (write_addr_q[7:0]),
    .write_data (write_data_q),
    .read_en    (read_en_q && !read_addr_q[8]),
    .read_addr  (read_addr_q[7:0]),
    .read_data  (sram_rdata)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (sram_valid_q) begin
      rdata <= sram_flop_q ? read_flop_q : sram_rdata;
    end
  end

  assign rdata_path = output_path_q;

endmodule
