// Unit testbench of rs_engine against vectors from gen_rs_vectors.py
module rs_engine_tb;

  parameter int BM_PE = 25;
  localparam int MAX_ENTRIES = 1 << 20;
  localparam int MAX_RESULTS = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [1:0]   in_path = '0;
  logic [7:0]   in_byte = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [4:0]   in_r = '0;
  logic         in_ready;
  logic         res_valid;
  logic [1:0]   res_path;
  logic [4:0]   res_r;
  logic [71:0]  res_lambda;
  logic [63:0]  res_omega;
  logic         res_zero;
  logic         res_fail_deg;
  logic [3:0]   res_len;
  logic [4:0]   res_check_roots;

  logic [17:0]  entries [MAX_ENTRIES];
  logic [153:0] expected [MAX_RESULTS];
  logic [31:0]  counts [2];
  string        vectors;
  int           entry_count;
  int           result_count;
  int           received = 0;
  int           errors = 0;
  int           stall_cycles = 0;
  int           cycle = 0;
  int           first_cycle = 0;
  int           last_cycle = 0;

  rs_engine #(
    .BM_PE(BM_PE)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_path(in_path),
    .in_byte(in_byte),
    .in_first(in_first),
    .in_last(in_last),
    .in_r(in_r),
    .in_ready(in_ready),
    .res_valid(res_valid),
    .res_path(res_path),
    .res_r(res_r),
    .res_lambda(res_lambda),
    .res_omega(res_omega),
    .res_zero(res_zero),
    .res_fail_deg(res_fail_deg),
    .res_len(res_len),
    .res_check_roots(res_check_roots)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // result check
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      logic [153:0] actual;
      actual = {res_lambda, res_omega, res_path, res_r, res_zero, res_fail_deg, res_len,
                res_check_roots};
      if (received >= result_count) begin
        $display("FAIL extra result at cycle %0d", cycle);
        errors++;
      end else if (actual !== expected[received]) begin
        if (errors < 10) begin
          $display("FAIL result %0d path %0d r %0d", received, res_path, res_r);
          $display("  got  %h", actual);
          $display("  want %h", expected[received]);
        end
        errors++;
      end
      received++;
      last_cycle = cycle;
    end
  end

  // stimulus
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/engine_count.hex"}, counts);
    entry_count = counts[0];
    result_count = counts[1];
    $readmemh({vectors, "/engine_in.hex"}, entries);
    $readmemh({vectors, "/engine_res.hex"}, expected);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    first_cycle = cycle;

    for (int index = 0; index < entry_count; ) begin
      logic [17:0] entry;
      entry = entries[index];
      if (entry[17] && entry[15] && !in_ready) begin
        in_valid = 1'b0;
        stall_cycles++;
      end else begin
        in_valid = entry[17];
        in_first = entry[16];
        in_last = entry[15];
        in_r = entry[14:10];
        in_path = entry[9:8];
        in_byte = entry[7:0];
        index++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;

    for (int wait_cycles = 0; wait_cycles < 2000 && received < result_count; wait_cycles++) begin
      @(negedge clk);
    end

    if (received != result_count) begin
      $display("FAIL %0d of %0d results", received, result_count);
      errors++;
    end
    $display("BM_PE %0d: %0d input cycles, %0d stall cycles, %0d results, last result %0d cycles after start",
             BM_PE, entry_count, stall_cycles, received, last_cycle - first_cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL rs_engine_tb %0d mismatches", errors);
    end
    $display("PASS rs_engine_tb");
    $finish;
  end

endmodule
