// One node of the register ring, with its mailbox and the handshake into core_clk.
// The packet stage passes every packet on with its hop count decremented and takes the one
// whose count is zero. A taken packet loads the mailbox and flips a request toggle that the core
// side sees through a synchronizer and turns into a one-cycle register strobe; the core side then
// flips an acknowledge toggle back, and the ring side stores any read data and goes idle.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [2:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [2:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] STAT_ADDR = 8'hFF;

  logic        take;
  logic        stat_access;
  logic        stat_read;
  logic        accept;
  logic        done;
  logic        cut;

  logic        busy_q;
  logic        req_toggle_q;
  logic        dropped_q;
  logic [31:0] rdata_q;

  logic        mbox_write_q;
  logic [7:0]  mbox_addr_q;
  logic [31:0] mbox_data_q;

  logic        core_up_sync;
  logic [1:0]  core_hold_q;
  logic        core_ready;
  logic        ack_sync;
  logic        ack_delay_q;
  logic        ack_prev_q;
  logic        ack_edge;

  logic        ring_up_sync;
  logic [1:0]  ring_hold_q;
  logic        ring_ready;
  logic        req_sync;
  logic        req_delay_q;
  logic        req_prev_q;
  logic        req_edge;
  logic        reg_valid_q;
  logic        ack_toggle_q;
  logic [31:0] core_rdata_q;

  // Ring side

  // core reset as seen in ring_clk
  sync_2ff #(.WIDTH(1)) u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  // Release is held two more cycles so that a stale acknowledge left over from before a reset
  // has passed the edge detector before the node can accept again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_hold_q <= 2'b00;
    end else begin
      core_hold_q <= {core_hold_q[0], core_up_sync};
    end
  end

  assign core_ready = core_up_sync & core_hold_q[1];

  // acknowledge from core_clk
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle_q),
    .q     (ack_sync)
  );

  // The extra delay stage makes a toggle arrive no earlier than the reset view that came with it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_delay_q <= 1'b0;
      ack_prev_q  <= 1'b0;
    end else begin
      ack_delay_q <= ack_sync;
      ack_prev_q  <= ack_delay_q;
    end
  end

  assign ack_edge = ack_delay_q ^ ack_prev_q;

  // packet decode
  assign take        = ring_in_valid & (ring_in_node == 3'd0);
  assign stat_access = take & (ring_in_addr == STAT_ADDR);
  assign stat_read   = stat_access & ~ring_in_write;
  assign accept      = take & ~stat_access & ~busy_q & core_ready;
  assign done        = busy_q & ack_edge & core_ready;
  assign cut         = busy_q & ~core_ready;

  // packet stage
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack   <= 1'b0;
      ring_out_node  <= 3'd0;
      ring_out_addr  <= 8'd0;
      ring_out_data  <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_node  <= ring_in_node - 3'd1;
      ring_out_addr  <= ring_in_addr;

      if (take) begin
        ring_out_ack <= stat_access | accept;
      end else begin
        ring_out_ack <= ring_in_ack;
      end

      if (stat_read) begin
        ring_out_data <= {31'd0, dropped_q};
      end else if (accept & ~ring_in_write) begin
        ring_out_data <= rdata_q;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Mailbox without reset so that a ring reset cannot change it under a core access in flight.
  // Every term of accept resets to its closed value, so that no ring_clk edge loads the mailbox
  // while the reset is still spreading through its flops.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      mbox_write_q <= ring_in_write;
      mbox_addr_q  <= ring_in_addr;
      mbox_data_q  <= ring_in_data;
    end
  end

  // Transfer state. busy_q comes out of reset set and the cut clears it after the release.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy_q       <= 1'b1;
      req_toggle_q <= 1'b0;
    end else begin
      if (accept) begin
        busy_q       <= 1'b1;
        req_toggle_q <= ~req_toggle_q;
      end else if (done | cut) begin
        busy_q <= 1'b0;
      end
    end
  end

  // read data
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rdata_q <= 32'd0;
    end else if (done & ~mbox_write_q) begin
      rdata_q <= core_rdata_q;
    end
  end

  // DROPPED comes out of reset set, because a ring reset may have cut a transfer in flight. The
  // cut of the busy_q that the reset left set (core_hold_q still clear) is that same drop, so it
  // must not set DROPPED again under a NODE_STAT read in the first cycle after the release.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dropped_q <= 1'b1;
    end else begin
      dropped_q <= (dropped_q & ~stat_read) | (cut & core_hold_q[1]);
    end
  end

  // Core side

  // ring reset as seen in core_clk
  sync_2ff #(.WIDTH(1)) u_ring_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_up_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_hold_q <= 2'b00;
    end else begin
      ring_hold_q <= {ring_hold_q[0], ring_up_sync};
    end
  end

  assign ring_ready = ring_up_sync & ring_hold_q[1];

  // request from ring_clk
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle_q),
    .q     (req_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_delay_q <= 1'b0;
      req_prev_q  <= 1'b0;
    end else begin
      req_delay_q <= req_sync;
      req_prev_q  <= req_delay_q;
    end
  end

  assign req_edge = req_delay_q ^ req_prev_q;

  // strobe and acknowledge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_valid_q  <= 1'b0;
      ack_toggle_q <= 1'b0;
    end else begin
      reg_valid_q  <= req_edge & ring_ready;
      ack_toggle_q <= ack_toggle_q ^ reg_valid_q;
    end
  end

  // Read data without reset so that a core reset cannot change it while the ring side samples it.
  always_ff @(posedge core_clk) begin
    if (reg_valid_q) begin
      core_rdata_q <= reg_rdata;
    end
  end

  assign reg_valid = reg_valid_q;
  assign reg_write = mbox_write_q;
  assign reg_addr  = mbox_addr_q;
  assign reg_wdata = mbox_data_q;

endmodule
