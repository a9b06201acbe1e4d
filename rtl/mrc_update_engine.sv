// Rule update engine: writes one rule's bit into all 512 rows of the eight banks of its half.
// A commit takes a private copy of the staged index, values and masks, so the host may restage
// at once. Rows go out one per free edge, where neither of the two previous edges accepted a key,
// and the rule stays masked at the match combine until every key that read a bank during the
// write has passed edge 5. BIST entry abandons the write, and its mask then waits for BIST exit.
module mrc_update_engine #(
  parameter int NUM_RULES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // staged rule and commit
  input  logic         commit_strobe,
  input  logic [6:0]   stage_index,
  input  logic [127:0] stage_value,
  input  logic [127:0] stage_mask,

  // slot and mode inputs, key_stage bit k high in the cycle after edge k of a key
  input  logic [1:0]   key_stage,
  input  logic         mbist_en,
  input  logic         bist_mode,
  input  logic         enable_clear,

  // status
  output logic         update_busy,
  output logic [6:0]   update_rule,
  output logic         commit_refused_busy,
  output logic         commit_refused_bist,
  output logic         commit_refused_range,
  output logic         write_abandoned,

  // rule mask toward the match combine
  output logic         mask_active,
  output logic [6:0]   mask_rule,

  // write broadcast, write_go per half, write_bit per channel (channel c in bits 6c+5:6c) and
  // write_data per chunk pair
  output logic [1:0]   write_go,
  output logic [8:0]   write_row,
  output logic [23:0]  write_bit,
  output logic [7:0]   write_data
);

  logic         busy_q;
  logic         writing_q;
  logic         draining_q;
  logic [1:0]   drain_count_q;
  logic [6:0]   rule_q;
  logic [5:0]   bit_d;
  logic [3:0][5:0] bit_copy_q;
  logic [8:0]   row_q;
  logic [7:0]   data_q;
  logic [127:0] value_q;
  logic [127:0] mask_q;
  logic         in_range;
  logic         bist_block;
  logic         commit_take;
  logic         abandon;
  logic         go;
  logic         last_row;
  logic         copy_clk;
  logic [7:0]   row_data;

  // Commit checks
  assign in_range = {1'b0, stage_index} < 8'(NUM_RULES);
  assign bist_block = mbist_en | bist_mode;
  assign commit_refused_busy = commit_strobe & busy_q;
  assign commit_refused_bist = commit_strobe & bist_block;
  assign commit_refused_range = commit_strobe & ~in_range;
  assign commit_take = commit_strobe & ~busy_q & ~bist_block & in_range;

  // Private copy of the staged rule
  mrc_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (commit_take),
    .test_mode (test_mode),
    .gclk      (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_q <= '0;
      mask_q <= '0;
    end else begin
      value_q <= stage_value;
      mask_q <= stage_mask;
    end
  end

  // Slot rule
  // A key accepted at e-2 or e-3 reads the banks at e, and we decide one edge ahead. The mbist_en
  // pin arrives late in the cycle, so it stops the write through writing_q, one row later, and
  // never gates the broadcast. The ports are still idle well before A_BIST_EN changes.
  assign go = writing_q & ~key_stage[0] & ~key_stage[1] & ~bist_mode;
  assign last_row = row_q == 9'd511;
  assign abandon = writing_q & bist_block & ~(go & last_row);
  assign write_abandoned = abandon;

  // Row data per chunk pair
  // Rows 0-255 hold chunk 2p and rows 256-511 chunk 2p+1.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      row_data[p] = ((row_q[7:0] ^ value_q[8*(2*p+row_q[8]) +: 8]) & mask_q[8*(2*p+row_q[8]) +: 8]) == 8'd0;
    end
  end

  // Write sequence
  // After the last row the mask is held for four more edges, so it is released at E+3,
  // where E is the edge that wrote the last row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      writing_q <= 1'b0;
      draining_q <= 1'b0;
      drain_count_q <= '0;
      rule_q <= '0;
      row_q <= '0;
      data_q <= '0;
    end else if (commit_take) begin
      busy_q <= 1'b1;
      writing_q <= 1'b1;
      draining_q <= 1'b0;
      rule_q <= stage_index;
      row_q <= '0;
    end else if (go) begin
      data_q <= row_data;
      row_q <= row_q + 9'd1;
      if (last_row) begin
        writing_q <= 1'b0;
        draining_q <= 1'b1;
        drain_count_q <= '0;
      end else if (abandon) begin
        writing_q <= 1'b0;
      end
    end else if (abandon) begin
      writing_q <= 1'b0;
    end else if (draining_q) begin
      drain_count_q <= drain_count_q + 2'd1;
      if (drain_count_q == 2'd3) begin
        draining_q <= 1'b0;
        busy_q <= 1'b0;
      end
    end else if (enable_clear) begin
      busy_q <= 1'b0;
    end
  end

  // Rule bit copies
  // Each channel's A_BM decode gets its own copy of the rule bit, loaded with rule_q at the same
  // edge, so that one flop does not drive all eight banks and any hold padding goes on a copy's
  // net ahead of its fan-out. The keep stops synthesis from merging them, and it holds only with
  // one process per channel.
  assign bit_d = commit_take ? stage_index[5:0] : rule_q[5:0];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bit_copy_q[c] <= '0;
      end else begin
        bit_copy_q[c] <= bit_d;
      end
    end
  end

  // Outputs
  assign update_busy = busy_q;
  assign update_rule = rule_q;
  assign mask_active = busy_q;
  assign mask_rule = rule_q;
  assign write_go[0] = go & ~rule_q[6];
  assign write_go[1] = go & rule_q[6];
  assign write_row = row_q;
  assign write_bit = bit_copy_q;
  assign write_data = data_q;

endmodule
