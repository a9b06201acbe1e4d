// Reset synchronizer, asserted asynchronously and released on clk
module mrc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Scan test drives the flops' resets from the pin.
  assign rst_n = test_mode ? rst_pin_n : sync_q[1];

endmodule
