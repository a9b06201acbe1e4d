// Resolution: first match, match count and tool-port union of a key, in two stages.
// At edge 6 each group of sixteen rules registers its partial count, its first match and the OR
// of its rules' port masks (PORT_MASK is read here). At edge 7 the groups are combined into the
// result registers, which hold until the next result. res_valid is high in the cycle after edge 7.
module mrc_resolution #(
  parameter int NUM_RULES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic [127:0]  match,
  input  logic          match_valid,
  input  logic [15:0]   meta,
  input  logic [1535:0] port_mask_flat,

  output logic          res_valid,
  output logic [127:0]  res_match,
  output logic          res_hit,
  output logic [6:0]    res_first,
  output logic [7:0]    res_count,
  output logic [11:0]   res_ports,
  output logic [15:0]   res_meta
);

  localparam int GROUPS = 8;
  localparam logic [127:0] RULES_USED = (NUM_RULES >= 128) ? {128{1'b1}} : ((128'd1 << NUM_RULES) - 128'd1);

  logic [GROUPS-1:0][4:0]  group_count;
  logic [GROUPS-1:0][3:0]  group_first;
  logic [GROUPS-1:0]       group_hit;
  logic [GROUPS-1:0][11:0] group_ports;
  logic [GROUPS-1:0][4:0]  count_q;
  logic [GROUPS-1:0][3:0]  first_q;
  logic [GROUPS-1:0]       hit_q;
  logic [GROUPS-1:0][11:0] ports_q;
  logic                    stage_valid_q;
  logic [15:0]             meta_q;
  logic [3:0][5:0]         count_pair;
  logic [1:0][6:0]         count_quad;
  logic [7:0]              total_count;
  logic [6:0]              first_rule;
  logic                    any_hit;
  logic [11:0]             all_ports;
  logic                    result_clk;
  logic                    res_valid_q;
  logic [127:0]            res_match_q;
  logic                    res_hit_q;
  logic [6:0]              res_first_q;
  logic [7:0]              res_count_q;
  logic [11:0]             res_ports_q;
  logic [15:0]             res_meta_q;

  // Sixteen-bit popcount as an adder tree
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] sum2;
    logic [3:0][2:0] sum4;
    logic [1:0][3:0] sum8;
    for (int i = 0; i < 8; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    return {1'b0, sum8[0]} + {1'b0, sum8[1]};
  endfunction

  // Stage 6, per group of sixteen rules
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = count16(match[16*g +: 16]);
      group_hit[g] = |match[16*g +: 16];
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (match[16*g+i]) begin
          group_first[g] = 4'(i);
        end
      end
      group_ports[g] = '0;
      for (int i = 0; i < 16; i++) begin
        if (16*g+i < NUM_RULES) begin
          group_ports[g] = group_ports[g] | ({12{match[16*g+i]}} & port_mask_flat[12*(16*g+i) +: 12]);
        end
      end
    end
  end

  // These load every edge, and stage 7 takes them only at edge 7 of a key.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      first_q <= '0;
      hit_q <= '0;
      ports_q <= '0;
      meta_q <= '0;
    end else begin
      count_q <= group_count;
      first_q <= group_first;
      hit_q <= group_hit;
      ports_q <= group_ports;
      if (match_valid) begin
        meta_q <= meta;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= match_valid;
    end
  end

  // Stage 7, combine the groups
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      count_pair[i] = {1'b0, count_q[2*i]} + {1'b0, count_q[2*i+1]};
    end
    count_quad[0] = {1'b0, count_pair[0]} + {1'b0, count_pair[1]};
    count_quad[1] = {1'b0, count_pair[2]} + {1'b0, count_pair[3]};
    total_count = {1'b0, count_quad[0]} + {1'b0, count_quad[1]};
    any_hit = 1'b0;
    first_rule = '0;
    all_ports = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (hit_q[g]) begin
        first_rule = {3'(g), first_q[g]};
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      any_hit = any_hit | hit_q[g];
      all_ports = all_ports | ports_q[g];
    end
  end

  // Result registers
  mrc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_valid_q),
    .test_mode (test_mode),
    .gclk      (result_clk)
  );

  // The match register still holds this key at edge 7, because the next key reaches it at
  // edge 7 at the earliest, so the match vector needs no stage 6 copy.
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_match_q <= '0;
      res_hit_q <= 1'b0;
      res_first_q <= '0;
      res_count_q <= '0;
      res_ports_q <= '0;
      res_meta_q <= '0;
    end else begin
      res_match_q <= match;
      res_hit_q <= any_hit;
      res_first_q <= first_rule;
      res_count_q <= total_count;
      res_ports_q <= all_ports;
      res_meta_q <= meta_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= stage_valid_q;

      // unused rules never show in the result
      assert ((res_match_q & ~RULES_USED) == '0);
    end
  end

  assign res_valid = res_valid_q;
  assign res_match = res_match_q;
  assign res_hit = res_hit_q;
  assign res_first = res_first_q;
  assign res_count = res_count_q;
  assign res_ports = res_ports_q;
  assign res_meta = res_meta_q;

endmodule
