// Inversionless Berlekamp-Massey array (riBM) built from BM_PE physical elements.
// Logical elements 0..24 hold delta and theta, and one iteration updates all of them
// from the discrepancy and the scale factor gamma. With fewer than 25 elements an
// iteration runs in phases that update the groups in ascending order, so every element
// still reads its upper neighbour before that neighbour changes. The unit term starts
// at position 8+R, which leaves Lambda in delta_8..delta_16 and the evaluator in
// delta_0..delta_7 for every R.
module ribm #(
  parameter int BM_PE = 25
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [127:0] start_syndromes,
  input  logic [1:0]   start_path,
  input  logic [4:0]   start_r,

  output logic         result_valid,
  input  logic         result_take,
  output logic [1:0]   result_path,
  output logic [4:0]   result_r,
  output logic [71:0]  result_lambda,
  output logic [63:0]  result_omega,
  output logic         result_zero,
  output logic [4:0]   result_deg,
  output logic [4:0]   result_len
);

  localparam int ELEMENTS = 25;
  localparam int FOLD = (ELEMENTS + BM_PE - 1) / BM_PE;
  localparam int PHASE_BITS = (FOLD > 1) ? $clog2(FOLD) : 1;

  logic [7:0]            delta [1:ELEMENTS-1];
  logic [7:0]            theta [ELEMENTS];
  logic [7:0]            discrepancy;
  logic [7:0]            discrepancy_next;
  logic [7:0]            gamma;
  logic signed [5:0]     k;
  logic                  nonzero;
  logic [1:0]            path;
  logic [4:0]            r;

  logic                  running;
  logic                  done;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] last_phase;
  logic [4:0]            iterations_left;

  logic                  start_accept;
  logic                  iteration_end;
  logic                  discrepancy_nonzero;
  logic                  swap;
  logic [PHASE_BITS-1:0] start_last_phase;

  logic [7:0]            pe_delta_up [BM_PE];
  logic [7:0]            pe_theta [BM_PE];
  logic [7:0]            pe_delta_next [BM_PE];
  logic [7:0]            pe_theta_next [BM_PE];

  // iteration control
  assign start_ready = ~running & (~done | result_take);
  assign start_accept = start_valid & start_ready;
  assign iteration_end = running & (phase == last_phase);
  assign discrepancy_nonzero = (discrepancy != 8'h00);
  assign swap = discrepancy_nonzero & ~k[5];

  // Elements above 8+R stay zero, so short codes skip the phases that hold only those.
  assign start_last_phase = PHASE_BITS'((32'(start_r) + 9 + BM_PE - 1) / BM_PE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      phase <= '0;
      last_phase <= '0;
      iterations_left <= '0;
    end else if (start_accept) begin
      running <= (start_r != 5'd0);
      done <= (start_r == 5'd0);
      phase <= '0;
      last_phase <= start_last_phase;
      iterations_left <= start_r;
    end else begin
      if (result_take) begin
        done <= 1'b0;
      end
      if (iteration_end) begin
        phase <= '0;
        iterations_left <= iterations_left - 1'b1;
        if (iterations_left == 5'd1) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end else if (running) begin
        phase <= phase + 1'b1;
      end
    end
  end

  // iteration state
  always_ff @(posedge clk) begin
    if (start_accept) begin
      discrepancy <= (start_r != 5'd0) ? start_syndromes[7:0] : 8'h00;
      gamma <= 8'h01;
      k <= '0;
      nonzero <= 1'b0;
      path <= start_path;
      r <= start_r;
    end else if (iteration_end) begin
      discrepancy <= (phase == '0) ? pe_delta_next[0] : discrepancy_next;
      if (swap) begin
        gamma <= discrepancy;
        k <= -k - 6'sd1;
      end else begin
        k <= k + 6'sd1;
      end
      nonzero <= nonzero | discrepancy_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (running && phase == '0) begin
      discrepancy_next <= pe_delta_next[0];
    end
  end

  // shared operand columns
  logic [63:0] gamma_columns;
  logic [63:0] discrepancy_columns;

  assign gamma_columns[7:0] = gamma;
  assign discrepancy_columns[7:0] = discrepancy;

  for (genvar j = 1; j < 8; j++) begin : g_column
    logic [7:0] gamma_previous;
    logic [7:0] discrepancy_previous;

    assign gamma_previous = gamma_columns[8*(j-1) +: 8];
    assign discrepancy_previous = discrepancy_columns[8*(j-1) +: 8];
    assign gamma_columns[8*j +: 8] = {gamma_previous[6:0], 1'b0}
                                   ^ (gamma_previous[7] ? 8'h1D : 8'h00);
    assign discrepancy_columns[8*j +: 8] = {discrepancy_previous[6:0], 1'b0}
                                         ^ (discrepancy_previous[7] ? 8'h1D : 8'h00);
  end

  // physical elements
  for (genvar p = 0; p < BM_PE; p++) begin : g_pe
    logic [7:0] up_choice [FOLD];
    logic [7:0] theta_choice [FOLD];

    for (genvar g = 0; g < FOLD; g++) begin : g_group
      localparam int INDEX = g * BM_PE + p;

      if (INDEX + 1 < ELEMENTS) begin : g_up
        assign up_choice[g] = delta[INDEX + 1];
      end else begin : g_top
        assign up_choice[g] = 8'h00;
      end

      if (INDEX < ELEMENTS) begin : g_theta
        assign theta_choice[g] = theta[INDEX];
      end else begin : g_unused
        assign theta_choice[g] = 8'h00;
      end
    end

    assign pe_delta_up[p] = up_choice[phase];
    assign pe_theta[p] = theta_choice[phase];

    ribm_pe u_pe (
      .gamma_columns(gamma_columns),
      .discrepancy_columns(discrepancy_columns),
      .swap(swap),
      .delta_up(pe_delta_up[p]),
      .theta(pe_theta[p]),
      .delta_next(pe_delta_next[p]),
      .theta_next(pe_theta_next[p])
    );
  end

  // logical element registers
  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    localparam int GROUP = i / BM_PE;
    localparam int SLOT = i % BM_PE;

    logic [7:0] initial_value;
    logic       update;

    if (i < 8) begin : g_syndrome
      assign initial_value = (5'(i) < start_r) ? start_syndromes[8*i +: 8] : 8'h00;
    end else if (i < 16) begin : g_shared
      assign initial_value = ((5'(i) < start_r) ? start_syndromes[8*i +: 8] : 8'h00)
                           | {7'd0, (start_r == 5'(i - 8))};
    end else begin : g_unit
      assign initial_value = {7'd0, (start_r == 5'(i - 8))};
    end

    assign update = running & (phase == PHASE_BITS'(GROUP));

    always_ff @(posedge clk) begin
      if (start_accept) begin
        theta[i] <= initial_value;
      end else if (update) begin
        theta[i] <= pe_theta_next[SLOT];
      end
    end

    if (i > 0) begin : g_delta
      always_ff @(posedge clk) begin
        if (start_accept) begin
          delta[i] <= initial_value;
        end else if (update) begin
          delta[i] <= pe_delta_next[SLOT];
        end
      end
    end
  end

  // result
  assign result_valid = done;
  assign result_path = path;
  assign result_r = r;
  assign result_zero = ~nonzero;
  assign result_omega[7:0] = discrepancy;

  // Every iteration leaves k = r - 2L, so the register length needs no counter of its own.
  assign result_len = 5'(({1'b0, r} - 6'(k)) >> 1);

  for (genvar j = 1; j < 8; j++) begin : g_omega
    assign result_omega[8*j +: 8] = delta[j];
  end

  for (genvar j = 0; j < 9; j++) begin : g_lambda
    assign result_lambda[8*j +: 8] = delta[8 + j];
  end

  // Positions above deg are exact zeros even when the evaluator part overlaps Lambda.
  always_comb begin
    result_deg = 5'd0;
    for (int m = 1; m <= 16; m++) begin
      if (delta[8 + m] != 8'h00) begin
        result_deg = 5'(m);
      end
    end
  end

endmodule
