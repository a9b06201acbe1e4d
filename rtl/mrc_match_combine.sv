// Match combine: ANDs the sixteen chunk vectors into the match register at edge 5.
// Each channel ANDs the two banks of a pair next to their capture flops, and a running AND per
// half collects the four channels along the spine. Rule enables and the update engine's mask of
// the rule under write are applied last. Bits from NUM_RULES up are held at 0.
module mrc_match_combine #(
  parameter int NUM_RULES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // bank b in bits 64b+63:64b
  input  logic [1023:0] capture_flat,
  // set in the cycle after edge 3 of a key
  input  logic          key_stage,
  input  logic [127:0]  rule_enable,
  input  logic          mask_active,
  input  logic [6:0]    mask_rule,

  // valid from edge 5 of a key until edge 7 at least
  output logic [127:0]  match,
  output logic          match_valid
);

  localparam logic [127:0] RULES_USED = (NUM_RULES >= 128) ? {128{1'b1}} : ((128'd1 << NUM_RULES) - 128'd1);

  // half h, channel c in bits 64*(4h+c)+63:64*(4h+c)
  logic [511:0] pair_and;
  logic [511:0] spine_and;
  logic [127:0] write_mask;
  logic [127:0] match_d;
  logic [127:0] match_q;
  logic         load_q;
  logic         match_valid_q;
  logic         match_clk;

  for (genvar h = 0; h < 2; h++) begin : g_half
    // Pair AND in each channel
    // Channel c holds banks 2c and 2c+1 of each row.
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign pair_and[64*(4*h+c) +: 64] = capture_flat[64*(8*h+2*c) +: 64] & capture_flat[64*(8*h+2*c+1) +: 64];
    end

    // Running AND along the spine, west to east
    assign spine_and[64*(4*h) +: 64] = pair_and[64*(4*h) +: 64];
    for (genvar c = 1; c < 4; c++) begin : g_spine
      assign spine_and[64*(4*h+c) +: 64] = spine_and[64*(4*h+c-1) +: 64] & pair_and[64*(4*h+c) +: 64];
    end
  end

  // Rule under write
  always_comb begin
    write_mask = '0;
    write_mask[mask_rule] = mask_active;
  end

  // Enables and mask
  assign match_d = {spine_and[64*7 +: 64], spine_and[64*3 +: 64]} & rule_enable & ~write_mask & RULES_USED;

  // Match register, loaded at edge 5 of each key
  mrc_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (load_q),
    .test_mode (test_mode),
    .gclk      (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= match_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      match_valid_q <= 1'b0;
    end else begin
      load_q <= key_stage;
      match_valid_q <= load_q;
    end
  end

  assign match = match_q;
  assign match_valid = match_valid_q;

endmodule
