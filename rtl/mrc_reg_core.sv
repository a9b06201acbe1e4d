// Core side of the register-port crossing (clk_core).
//
// A rising edge of the synchronized request starts a transfer. We capture the
// held request, give the register file a cycle to pre-select its read
// words, raise access_valid for one cycle, and at the access edge that follows
// take the read data and raise xfer_ack until the request is seen low. The edge
// detector resets to the requesting state, so a request still high after a
// core reset is acknowledged without effect and flagged on transfer_dropped.
module mrc_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [11:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        core_alive,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  output logic        transfer_dropped
);

  logic request_synced;
  logic request_seen;
  logic access_pending;
  logic busy;
  logic start;
  logic drop;

  // Not reset, so that it settles to the real request level during a core reset.
  mrc_sync #(
    .WIDTH(1),
    .RESET(1'b0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (xfer_req),
    .q    (request_synced)
  );

  // Nothing is decided before the first edge after the reset.
  assign busy = access_pending || access_valid;
  assign start = core_alive && request_synced && !xfer_ack && !request_seen;
  assign drop = core_alive && request_synced && !xfer_ack && request_seen && !busy;

  // Handshake and edge detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
      request_seen <= 1'b1;
      access_pending <= 1'b0;
      access_valid <= 1'b0;
      transfer_dropped <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      access_pending <= start;
      access_valid <= access_pending;
      transfer_dropped <= drop;
      if (start) begin
        request_seen <= 1'b1;
      end else if (core_alive && !request_synced && !busy) begin
        request_seen <= 1'b0;
      end
      if (access_valid || drop) begin
        xfer_ack <= 1'b1;
      end else if (core_alive && !request_synced) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // Request capture, qualified by the synchronized request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (start) begin
      access_write <= xfer_write;
      access_addr <= xfer_addr;
      access_wdata <= xfer_wdata;
    end
  end

  // Read hold flops, not reset: they load only at an access or a drop.
  always_ff @(posedge clk) begin
    if (drop) begin
      xfer_rdata <= '0;
    end else if (access_valid && !access_write) begin
      xfer_rdata <= access_rdata;
    end
  end

endmodule
