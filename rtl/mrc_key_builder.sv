// Key builder: sixteen 32-to-1 byte selects of the header window under SELECT.
// The even chunk of each pair goes straight to the banks' address flops at edge 1. The odd chunk
// is registered here at edge 1 and reaches the address flops at edge 2.
module mrc_key_builder (
  input  logic         clk,
  input  logic [255:0] header,
  input  logic [79:0]  select_flat,

  // pair p in bits 8p+7:8p, chunk 2p unregistered and chunk 2p+1 registered
  output logic [63:0]  even_bytes,
  output logic [63:0]  odd_bytes
);

  logic [127:0] chunk;
  logic [63:0]  odd_q;

  // 32-to-1 byte select as a tree of 2-to-1 muxes, one level per select bit
  function automatic logic [7:0] select_byte(input logic [255:0] window, input logic [4:0] index);
    logic [15:0][7:0] level1;
    logic [7:0][7:0]  level2;
    logic [3:0][7:0]  level3;
    logic [1:0][7:0]  level4;
    for (int i = 0; i < 16; i++) begin
      level1[i] = index[0] ? window[8*(2*i+1) +: 8] : window[8*(2*i) +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = index[1] ? level1[2*i+1] : level1[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = index[2] ? level2[2*i+1] : level2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = index[3] ? level3[2*i+1] : level3[2*i];
    end
    return index[4] ? level4[1] : level4[0];
  endfunction

  // Byte selects
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      chunk[8*i +: 8] = select_byte(header, select_flat[5*i +: 5]);
    end
  end

  // Odd chunks
  // These load every edge, since the banks only take them at edge 2 of a key.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      odd_q[8*p +: 8] <= chunk[8*(2*p+1) +: 8];
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      even_bytes[8*p +: 8] = chunk[8*(2*p) +: 8];
    end
  end

  assign odd_bytes = odd_q;

endmodule
