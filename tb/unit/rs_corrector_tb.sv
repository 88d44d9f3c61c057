// Unit testbench of rs_corrector against vectors from gen_rs_vectors.py
module rs_corrector_tb;

  localparam int LATENCY = 5;
  localparam int MAX_ENTRIES = 1 << 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_valid = 1'b0;
  logic [1:0]  load_path = '0;
  logic [71:0] load_lambda = '0;
  logic [63:0] load_omega = '0;
  logic [7:0]  load_n = '0;
  logic [4:0]  load_r = '0;
  logic        load_fail_deg = 1'b0;
  logic        step_valid = 1'b0;
  logic [1:0]  step_path = '0;
  logic [7:0]  step_byte = '0;
  logic        out_valid;
  logic [1:0]  out_path;
  logic [7:0]  out_byte;
  logic        out_root;

  logic [163:0] entries [MAX_ENTRIES];
  logic [10:0]  expected [MAX_ENTRIES];
  logic [31:0]  counts [2];
  int           step_cycles [MAX_ENTRIES];
  string        vectors;
  int           entry_count;
  int           output_count;
  int           sent = 0;
  int           received = 0;
  int           roots = 0;
  int           errors = 0;
  int           cycle = 0;

  rs_corrector dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_path(load_path),
    .load_lambda(load_lambda),
    .load_omega(load_omega),
    .load_n(load_n),
    .load_r(load_r),
    .load_fail_deg(load_fail_deg),
    .step_valid(step_valid),
    .step_path(step_path),
    .step_byte(step_byte),
    .out_valid(out_valid),
    .out_path(out_path),
    .out_byte(out_byte),
    .out_root(out_root)
  );

  always #5 clk = ~clk;

  // output check, order and latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && step_valid) begin
      step_cycles[sent] = cycle;
      sent++;
    end
    if (rst_n && out_valid) begin
      if (received >= output_count) begin
        $display("FAIL extra output at cycle %0d", cycle);
        errors++;
      end else begin
        if ({out_path, out_root, out_byte} !== expected[received]) begin
          if (errors < 10) begin
            $display("FAIL output %0d: got path %0d root %0d byte %h, want %h", received,
                     out_path, out_root, out_byte, expected[received]);
          end
          errors++;
        end
        if (cycle - step_cycles[received] != LATENCY) begin
          if (errors < 10) begin
            $display("FAIL output %0d after %0d cycles", received, cycle - step_cycles[received]);
          end
          errors++;
        end
        roots += int'(out_root);
      end
      received++;
    end
  end

  // stimulus
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/corrector_count.hex"}, counts);
    entry_count = counts[0];
    output_count = counts[1];
    $readmemh({vectors, "/corrector_in.hex"}, entries);
    $readmemh({vectors, "/corrector_out.hex"}, expected);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int index = 0; index < entry_count; index++) begin
      logic [163:0] entry;
      entry = entries[index];
      load_valid = entry[163];
      load_path = entry[162:161];
      load_lambda = entry[160:89];
      load_omega = entry[88:25];
      load_n = entry[24:17];
      load_r = entry[16:12];
      load_fail_deg = entry[11];
      step_valid = entry[10];
      step_path = entry[9:8];
      step_byte = entry[7:0];
      @(negedge clk);
    end
    load_valid = 1'b0;
    step_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (received != output_count) begin
      $display("FAIL %0d of %0d outputs", received, output_count);
      errors++;
    end
    $display("%0d cycles, %0d bytes, %0d roots", entry_count, received, roots);
    if (errors != 0) begin
      $fatal(1, "FAIL rs_corrector_tb %0d mismatches", errors);
    end
    $display("PASS rs_corrector_tb");
    $finish;
  end

endmodule
