// Two-flop synchronizer, with reset (RESET = 1) or without it (RESET = 0)
module mrc_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               RESET       = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [1:0][WIDTH-1:0] sync_q;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_q[0] <= RESET_VALUE;
        sync_q[1] <= RESET_VALUE;
      end else begin
        sync_q[0] <= d;
        sync_q[1] <= sync_q[0];
      end
    end
  end else begin : g_plain
    // Not reset: the chain must follow its input while its own domain is in reset.
    always_ff @(posedge clk) begin
      sync_q[0] <= d;
      sync_q[1] <= sync_q[0];
    end
  end

  assign q = sync_q[1];

endmodule
