// Rule table bank: one SRAM with its port flops, write and BIST pattern decode, and read capture.
// A key reads the even chunk's row at edge 2 and the odd chunk's row at edge 3, and the capture
// flops take the first word at edge 3 and AND in the second at edge 4. Row writes arrive as a
// narrow broadcast, in edges that no key reads. BIST uses the macro's own port, and its reads are
// compared here on the capture flops.
module mrc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // key stream, bit k high in the cycle after edge k of a key
  input  logic [2:0]  key_stage,
  input  logic [7:0]  even_byte,
  input  logic [7:0]  odd_byte,

  // rule write broadcast
  input  logic        write_go,
  input  logic [8:0]  write_row,
  input  logic [5:0]  write_bit,
  input  logic        write_data,

  // BIST broadcast, two-bit fields are {odd bits, even bits}
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_din,
  input  logic [1:0]  bist_mask,
  input  logic        bist_compare,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,

  output logic [63:0] capture,
  output logic        bist_fail
);

  logic [8:0]  addr_q;
  logic        men_q;
  logic        ren_q;
  logic        wen_q;
  logic        load_q;
  logic [63:0] capture_q;
  logic        fail_q;
  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] write_mask;
  logic [63:0] write_word;
  logic [63:0] bist_word;
  logic [63:0] bist_bit_mask;
  logic [63:0] dout;
  logic        mismatch;
  logic        bist_en_seen_q;
  logic        port_used_seen_q;

  // Port flops
  // Keys own the two edges after an acceptance, and the engine asks only for the others.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      men_q <= 1'b0;
      ren_q <= 1'b0;
      wen_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      men_q <= key_stage[0] | key_stage[1] | write_go;
      ren_q <= key_stage[0] | key_stage[1];
      wen_q <= write_go;
      load_q <= key_stage[1] | (bist_men & bist_ren);
      if (key_stage[0]) begin
        addr_q <= {1'b0, even_byte};
      end else if (key_stage[1]) begin
        addr_q <= {1'b1, odd_byte};
      end else if (write_go) begin
        addr_q <= write_row;
      end
    end
  end

  // Scan shift must never reach the array
  assign macro_men = men_q & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  // Write decode beside the pins
  always_comb begin
    write_mask = '0;
    write_mask[write_bit] = 1'b1;
  end

  assign write_word = {64{write_data}};

  // BIST pattern decode
  assign bist_word = {32{bist_din}};
  assign bist_bit_mask = {32{bist_mask}};

  mrc_sram u_sram (
    .clk           (clk),
    .men           (macro_men),
    .wen           (wen_q),
    .ren           (ren_q),
    .addr          (addr_q),
    .din           (write_word),
    .bit_mask      (write_mask),
    .dout          (dout),
    .bist_en       (bist_en),
    .bist_men      (macro_bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_word),
    .bist_bit_mask (bist_bit_mask)
  );

  // Read capture
  // A_DOUT arrives late in the cycle, so it must see one gate and nothing else. The flops hold
  // the complement of the word, which maps the gate to a single inverting cell before the D pin
  // and moves the inverter into the feedback path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= ~(dout & ({64{load_q}} | ~capture_q));
    end
  end

  assign capture = ~capture_q;

  // BIST compare
  assign mismatch = |(capture_q ^ ~{32{bist_expect}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_compare && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // Port checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_seen_q <= 1'b0;
      port_used_seen_q <= 1'b0;
    end else begin
      bist_en_seen_q <= bist_en;
      port_used_seen_q <= macro_men | macro_bist_men;

      // both ports idle at the edges on either side of an A_BIST_EN change
      if (bist_en != bist_en_seen_q) begin
        assert (!port_used_seen_q && !macro_men && !macro_bist_men);
      end

      // no row write at an edge where a key reads this bank
      if (macro_men && wen_q) begin
        assert (!key_stage[1] && !key_stage[2]);
      end
    end
  end

endmodule
