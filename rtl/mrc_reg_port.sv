// Register side of the register-port crossing (clk_reg).
//
// We take one host request at a time and pass it to the core through a second
// four-phase handshake on xfer_req and xfer_ack. A request is launched only
// when the core is out of reset and the core's acknowledge of the previous
// transfer has been seen low, which also holds after our own reset. Direction,
// address and write data are held in flops that load at launch only, so the
// core never sees them change under a request.
module mrc_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        core_alive
);

  logic ack_synced;
  logic alive_synced;
  logic launch;
  logic complete;

  // Not reset, so that after our reset we wait for the core's real acknowledge level.
  mrc_sync #(
    .WIDTH(1),
    .RESET(1'b0)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (xfer_ack),
    .q    (ack_synced)
  );

  mrc_sync #(
    .WIDTH      (1),
    .RESET      (1'b1),
    .RESET_VALUE(1'b0)
  ) u_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_alive),
    .q    (alive_synced)
  );

  assign launch = reg_req && !xfer_req && !reg_ack && !ack_synced && alive_synced;
  assign complete = xfer_req && ack_synced;

  // Handshake state: idle, xfer_req high, or reg_ack high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
    end else if (launch) begin
      xfer_req <= 1'b1;
    end else if (complete) begin
      xfer_req <= 1'b0;
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (complete && !xfer_write) begin
      reg_rdata <= xfer_rdata;
    end
  end

  // Hold flops, not reset: the core may be sampling them across our reset.
  always_ff @(posedge clk) begin
    if (launch) begin
      xfer_write <= reg_write;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

endmodule
