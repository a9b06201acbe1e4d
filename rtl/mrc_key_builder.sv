// Key builder: sixteen 32-to-1 byte selects of the header window under SELECT.
// The even chunk of each pair goes straight to the banks' address flops at edge 1. The odd chunk
// is registered here at edge 1 and reaches the address flops at edge 2.
// Each bit of a select is a tree of the kit's mux cells that takes two select bits per level. The
// flow's area mapping turns inferred muxes into NAND trees several times larger, and it leaves
// instantiated cells alone.
module mrc_key_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] header,
  input  logic [79:0]  select_flat,

  // pair p in bits 8p+7:8p, chunk 2p unregistered and chunk 2p+1 registered
  output logic [63:0]  even_bytes,
  output logic [63:0]  odd_bytes
);

  logic [127:0] chunk;
  logic [63:0]  odd_q;

  // Byte selects
  for (genvar i = 0; i < 16; i++) begin : g_chunk
    logic [4:0] index;

    assign index = select_flat[5*i +: 5];

    for (genvar j = 0; j < 8; j++) begin : g_bit
      logic [31:0] window;
      logic [7:0]  level1;
      logic [1:0]  level2;

      // bit j of every header byte
      for (genvar k = 0; k < 32; k++) begin : g_window
        assign window[k] = header[8*k + j];
      end

      for (genvar m = 0; m < 8; m++) begin : g_level1
        sg13g2_mux4_1 u_mux (
          .A0 (window[4*m]),
          .A1 (window[4*m+1]),
          .A2 (window[4*m+2]),
          .A3 (window[4*m+3]),
          .S0 (index[0]),
          .S1 (index[1]),
          .X  (level1[m])
        );
      end

      for (genvar m = 0; m < 2; m++) begin : g_level2
        sg13g2_mux4_1 u_mux (
          .A0 (level1[4*m]),
          .A1 (level1[4*m+1]),
          .A2 (level1[4*m+2]),
          .A3 (level1[4*m+3]),
          .S0 (index[2]),
          .S1 (index[3]),
          .X  (level2[m])
        );
      end

      sg13g2_mux2_1 u_level3 (
        .A0 (level2[0]),
        .A1 (level2[1]),
        .S  (index[4]),
        .X  (chunk[8*i+j])
      );
    end
  end

  // Odd chunks
  // These load every edge, since the banks only take them at edge 2 of a key.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        odd_q[8*p +: 8] <= chunk[8*(2*p+1) +: 8];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      even_bytes[8*p +: 8] = chunk[8*(2*p) +: 8];
    end
  end

  assign odd_bytes = odd_q;

endmodule
