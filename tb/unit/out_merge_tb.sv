// Unit testbench of out_merge
`timescale 1ns/1ps
module out_merge_tb;

  localparam real CORE_HALF = 4.235;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   cw_valid = 4'b0000;
  logic [3:0]   cw_ready;
  logic [127:0] cw_data;
  logic [7:0]   cw_path;
  logic [15:0]  cw_last;
  logic [31:0]  cw_status;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [31:0]  out_data;
  logic [3:0]   out_tag;
  logic [3:0]   out_last;
  logic [7:0]   out_status;

  int seed = 1;
  int errors = 0;

  // offer probability of each source and of out_ready, in percent
  int offer_percent [4];
  int ready_percent;

  int sent [4];
  int received [4];
  int bubbles;
  int repeats;
  int saturated_cycles;
  int saturated;

  logic        held_valid;
  logic [31:0] held_data;
  logic [3:0]  held_tag;
  logic [3:0]  held_last;
  logic [7:0]  held_status;
  int          last_source;

  always #(CORE_HALF) core_clk = ~core_clk;

  out_merge u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cw_valid   (cw_valid),
    .cw_ready   (cw_ready),
    .cw_data    (cw_data),
    .cw_path    (cw_path),
    .cw_last    (cw_last),
    .cw_status  (cw_status),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_last   (out_last),
    .out_status (out_status)
  );

  function automatic int unsigned random_value();
    random_value = $random(seed);
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endtask

  // Every field of a beat follows from its source and beat number.
  function automatic logic [45:0] beat_of(input int source, input int index);
    logic [31:0] mix;
    mix = index * 32'h9E37_79B9 + source * 32'h85EB_CA6B;
    beat_of = {mix[31:30], mix[13:10], mix[21:14], source[1:0], index[29:0]};
  endfunction

  // Sources drive a new beat after each accepted one and hold an offered beat until it is taken.
  logic [3:0] taken;

  always @(posedge core_clk) begin
    taken = cw_valid & cw_ready;
    for (int p = 0; p < 4; p++) begin
      if (taken[p]) begin
        sent[p]++;
      end
    end
    #1;
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        cw_valid[p] = 1'b0;
      end else if (!cw_valid[p] || taken[p]) begin
        cw_valid[p] = (random_value() % 100) < offer_percent[p];
      end
      {cw_path[2*p +: 2], cw_last[4*p +: 4], cw_status[8*p +: 8], cw_data[32*p +: 32]} = beat_of(p, sent[p]);
    end
    out_ready = (random_value() % 100) < ready_percent;
  end

  // sink
  always @(posedge core_clk) begin
    logic [45:0] expected;
    int          source;
    if (core_rst_n) begin
      if ((^{out_valid, out_tag, out_last, out_status}) === 1'bx) begin
        fail("unknown output after reset");
      end
      if (held_valid && (!out_valid || out_data !== held_data || out_tag !== held_tag ||
                         out_last !== held_last || out_status !== held_status)) begin
        fail("output changed while not taken");
      end
      if (out_valid && out_ready) begin
        source   = out_tag[3:2];
        expected = beat_of(source, received[source]);
        if ({out_tag[1:0], out_last, out_status, out_data} !== expected) begin
          fail($sformatf("source %0d beat %0d wrong or out of order", source, received[source]));
        end
        received[source]++;
        if (saturated && source == last_source) begin
          repeats++;
        end
        last_source = source;
      end
      if (saturated) begin
        saturated_cycles++;
        if (!out_valid) begin
          bubbles++;
        end
      end
      held_valid  = out_valid && !out_ready;
      held_data   = out_data;
      held_tag    = out_tag;
      held_last   = out_last;
      held_status = out_status;
    end
  end

  task automatic phase(input int cycles, input int offer0, input int offer1, input int offer2,
                       input int offer3, input int ready, input int check_saturated);
    offer_percent[0] = offer0;
    offer_percent[1] = offer1;
    offer_percent[2] = offer2;
    offer_percent[3] = offer3;
    ready_percent    = ready;
    repeat (20) @(posedge core_clk);
    saturated = check_saturated;
    repeat (cycles) @(posedge core_clk);
    saturated = 0;
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    for (int p = 0; p < 4; p++) begin
      sent[p]          = 0;
      received[p]      = 0;
      offer_percent[p] = 0;
    end
    ready_percent    = 0;
    held_valid       = 1'b0;
    last_source      = -1;
    bubbles          = 0;
    repeats          = 0;
    saturated        = 0;
    saturated_cycles = 0;

    #(50.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // random offers and back-pressure
    phase(20000, 50, 30, 70, 90, 60, 0);
    phase(20000, 100, 100, 100, 100, 30, 0);
    phase(20000, 10, 95, 5, 60, 95, 0);

    // all four offer, output always ready
    phase(5000, 100, 100, 100, 100, 100, 1);
    $display("all offer: %0d cycles, %0d bubbles, %0d repeated sources", saturated_cycles, bubbles, repeats);
    if (bubbles != 0 || repeats != 0) begin
      fail("bubble or repeated source with all four offering");
    end

    // one source alone must run at full rate
    for (int p = 0; p < 4; p++) begin
      bubbles          = 0;
      saturated_cycles = 0;
      phase(2000, p == 0 ? 100 : 0, p == 1 ? 100 : 0, p == 2 ? 100 : 0, p == 3 ? 100 : 0, 100, 1);
      if (bubbles != 0) begin
        fail($sformatf("source %0d alone: %0d bubbles", p, bubbles));
      end
    end

    // drain
    phase(200, 0, 0, 0, 0, 100, 0);
    for (int p = 0; p < 4; p++) begin
      if (sent[p] != received[p]) begin
        fail($sformatf("source %0d sent %0d, received %0d", p, sent[p], received[p]));
      end
    end
    $display("beats per source: %0d %0d %0d %0d", received[0], received[1], received[2], received[3]);
    if (errors == 0) begin
      $display("PASS out_merge_tb");
    end else begin
      $display("FAIL out_merge_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
