// Per-port packet counters
module mrc_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         count_valid,
  input  logic [11:0]  count_ports,
  input  logic [11:0]  clear,
  output logic [383:0] port_count_flat
);

  for (genvar port = 0; port < 12; port++) begin : g_port
    logic [31:0] count_q;

    // A clear at the same edge as an increment wins.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear[port]) begin
        count_q <= '0;
      end else if (count_valid && count_ports[port]) begin
        count_q <= count_q + 32'd1;
      end
    end

    assign port_count_flat[32*port +: 32] = count_q;
  end

endmodule
