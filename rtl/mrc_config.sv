// Configuration registers and register read mux (clk_core).
//
// Every register of the register map lives here except the counters and the
// BIST and update status, which come in as inputs. Writes take effect at the
// access edge, the edge after access_valid. Registers that change only by
// register writes, the core reset or the enable clear at BIST exit are read
// into partial words in the cycle before access_valid. Status words and
// counters are read at the access edge itself.
// The port masks and the staging words sit behind clock gates, one per rule
// and one per staging word, because they are written rarely and make up most
// of the flops.
module mrc_config #(
  parameter int NUM_RULES = 128
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          access_valid,
  input  logic          access_write,
  input  logic [11:0]   access_addr,
  input  logic [31:0]   access_wdata,
  output logic [31:0]   access_rdata,
  output logic [79:0]   select_flat,
  output logic [127:0]  rule_enable,
  output logic [1535:0] port_mask_flat,
  output logic [6:0]    stage_index,
  output logic [127:0]  stage_value,
  output logic [127:0]  stage_mask,
  output logic          commit_strobe,
  output logic [11:0]   counter_clear,
  input  logic          enable_clear,
  input  logic          update_busy,
  input  logic [6:0]    update_rule,
  input  logic          bist_mode,
  input  logic          commit_refused_busy,
  input  logic          commit_refused_bist,
  input  logic          commit_refused_range,
  input  logic          write_abandoned,
  input  logic          transfer_dropped,
  input  logic [15:0]   bist_macro_fail,
  input  logic          bist_done,
  input  logic          bist_fail,
  input  logic          bist_running,
  input  logic [383:0]  port_count_flat
);

  localparam logic [31:0]  ID_VALUE = 32'h594D_5243;
  localparam logic [7:0]   PORT_COUNT = 8'd12;
  localparam logic [7:0]   LATENCY = 8'd8;
  localparam logic [127:0] RULE_PRESENT = (NUM_RULES >= 128) ? {128{1'b1}} : ((128'd1 << NUM_RULES) - 128'd1);

  // Address blocks
  logic       write_access;
  logic       low_block;
  logic       count_block;
  logic       mask_block;
  logic [5:0] low_index;

  assign write_access = access_valid && access_write;
  assign low_block = access_addr[11:6] == 6'h00;
  assign count_block = access_addr[11:6] == 6'h01;
  assign mask_block = access_addr[11:7] == 5'h02;
  assign low_index = access_addr[5:0];

  // Write decode
  logic       low_write;
  logic       status_write;
  logic [3:0] select_write;
  logic       index_write;
  logic [3:0] value_write;
  logic [3:0] mask_write;
  logic [3:0] enable_write;
  logic       clear_write;

  assign low_write = write_access && low_block;
  assign status_write = low_write && low_index == 6'h02;
  assign index_write = low_write && low_index == 6'h10;
  assign clear_write = low_write && low_index == 6'h30;
  assign commit_strobe = low_write && low_index == 6'h19 && access_wdata[0];
  assign counter_clear = clear_write ? access_wdata[11:0] : 12'h000;

  for (genvar word = 0; word < 4; word++) begin : g_word_write
    assign select_write[word] = low_write && low_index == 6'h08 + 6'(word);
    assign value_write[word] = low_write && low_index == 6'h11 + 6'(word);
    assign mask_write[word] = low_write && low_index == 6'h15 + 6'(word);
    assign enable_write[word] = low_write && low_index == 6'h20 + 6'(word);
  end

  // Chunk selectors, chunk i on header byte i after reset
  logic [4:0] select [16];

  for (genvar chunk = 0; chunk < 16; chunk++) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select[chunk] <= 5'(chunk);
      end else if (select_write[chunk / 4]) begin
        select[chunk] <= access_wdata[8 * (chunk % 4) +: 5];
      end
    end

    assign select_flat[5 * chunk +: 5] = select[chunk];
  end

  // Staging words
  logic index_clk;

  mrc_clock_gate u_index_gate (
    .clk      (clk),
    .enable   (index_write),
    .test_mode(test_mode),
    .gclk     (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_index <= '0;
    end else begin
      stage_index <= access_wdata[6:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic value_clk;
    logic mask_clk;

    mrc_clock_gate u_value_gate (
      .clk      (clk),
      .enable   (value_write[word]),
      .test_mode(test_mode),
      .gclk     (value_clk)
    );

    mrc_clock_gate u_mask_gate (
      .clk      (clk),
      .enable   (mask_write[word]),
      .test_mode(test_mode),
      .gclk     (mask_clk)
    );

    logic [31:0] value_q;
    logic [31:0] mask_q;

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= access_wdata;
      end
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= access_wdata;
      end
    end

    assign stage_value[32 * word +: 32] = value_q;
    assign stage_mask[32 * word +: 32] = mask_q;
  end

  // Rule enables; the clear at BIST exit wins over a host write
  for (genvar word = 0; word < 4; word++) begin : g_enable
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rule_enable[32 * word +: 32] <= '0;
      end else if (enable_clear) begin
        rule_enable[32 * word +: 32] <= '0;
      end else if (enable_write[word]) begin
        rule_enable[32 * word +: 32] <= access_wdata & RULE_PRESENT[32 * word +: 32];
      end
    end
  end

  // Tool-port masks, one clock gate per rule
  // With a gate per rule the mask flops load the write data directly and need
  // no hold mux, which would cost more cells than the gates.
  logic [11:0] port_mask [128];

  for (genvar rule = 0; rule < 128; rule++) begin : g_mask
    if (rule < NUM_RULES) begin : g_present
      logic        rule_write;
      logic        rule_clk;
      logic [11:0] mask_q;

      assign rule_write = write_access && mask_block && access_addr[6:0] == 7'(rule);

      mrc_clock_gate u_gate (
        .clk      (clk),
        .enable   (rule_write),
        .test_mode(test_mode),
        .gclk     (rule_clk)
      );

      always_ff @(posedge rule_clk or negedge rst_n) begin
        if (!rst_n) begin
          mask_q <= '0;
        end else begin
          mask_q <= access_wdata[11:0];
        end
      end

      assign port_mask[rule] = mask_q;
    end else begin : g_absent
      assign port_mask[rule] = '0;
    end
  end

  for (genvar rule = 0; rule < 128; rule++) begin : g_mask_flat
    assign port_mask_flat[12 * rule +: 12] = port_mask[rule];
  end

  // Sticky status bits; a set wins over a clear at the same edge
  logic [4:0] sticky;
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set = {transfer_dropped, write_abandoned, commit_refused_range, commit_refused_bist, commit_refused_busy};
  assign sticky_clear = status_write ? access_wdata[12:8] : 5'b00000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Read path
  // The partial words load on every edge and take the selected registers at
  // the edge that raises access_valid, which equals their value at the access
  // edge. The rule enables are read from their next value, because the clear
  // at BIST exit can land on that edge.
  logic [31:0] ident_word;
  logic [31:0] select_word;
  logic [31:0] stage_word;
  logic [31:0] enable_word;
  logic [31:0] status_word;
  logic [31:0] bist_word;
  logic [31:0] count_word;
  logic [11:0] mask_word;
  logic [31:0] enable_next [4];

  for (genvar word = 0; word < 4; word++) begin : g_enable_next
    assign enable_next[word] = enable_clear ? 32'h0000_0000 : rule_enable[32 * word +: 32];
  end

  // Static words, selected a cycle early
  always_comb begin
    ident_word = '0;
    select_word = '0;
    stage_word = '0;
    enable_word = '0;
    if (low_block) begin
      case (low_index)
        6'h00: ident_word = ID_VALUE;
        6'h01: ident_word = {8'h00, LATENCY, PORT_COUNT, 8'(NUM_RULES)};
        6'h08: select_word = {3'b000, select[3], 3'b000, select[2], 3'b000, select[1], 3'b000, select[0]};
        6'h09: select_word = {3'b000, select[7], 3'b000, select[6], 3'b000, select[5], 3'b000, select[4]};
        6'h0A: select_word = {3'b000, select[11], 3'b000, select[10], 3'b000, select[9], 3'b000, select[8]};
        6'h0B: select_word = {3'b000, select[15], 3'b000, select[14], 3'b000, select[13], 3'b000, select[12]};
        6'h10: stage_word = {25'h0000000, stage_index};
        6'h11: stage_word = stage_value[31:0];
        6'h12: stage_word = stage_value[63:32];
        6'h13: stage_word = stage_value[95:64];
        6'h14: stage_word = stage_value[127:96];
        6'h15: stage_word = stage_mask[31:0];
        6'h16: stage_word = stage_mask[63:32];
        6'h17: stage_word = stage_mask[95:64];
        6'h18: stage_word = stage_mask[127:96];
        6'h20: enable_word = enable_next[0];
        6'h21: enable_word = enable_next[1];
        6'h22: enable_word = enable_next[2];
        6'h23: enable_word = enable_next[3];
        default: ;
      endcase
    end
  end

  // Each group of sixteen rules is selected by a tree of the kit's mux4 cells,
  // because the flow's area mapping turns an inferred select into a NAND tree
  // several times larger. Groups with absent rules use plain logic.
  logic [11:0] group_word [8];

  for (genvar group = 0; group < 8; group++) begin : g_read_group
    if (16 * group + 16 <= NUM_RULES) begin : g_cells
      for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
        logic [3:0] level1;

        for (genvar quad = 0; quad < 4; quad++) begin : g_level1
          sg13g2_mux4_1 u_mux (
            .A0 (port_mask[16 * group + 4 * quad][bit_index]),
            .A1 (port_mask[16 * group + 4 * quad + 1][bit_index]),
            .A2 (port_mask[16 * group + 4 * quad + 2][bit_index]),
            .A3 (port_mask[16 * group + 4 * quad + 3][bit_index]),
            .S0 (access_addr[0]),
            .S1 (access_addr[1]),
            .X  (level1[quad])
          );
        end

        sg13g2_mux4_1 u_level2 (
          .A0 (level1[0]),
          .A1 (level1[1]),
          .A2 (level1[2]),
          .A3 (level1[3]),
          .S0 (access_addr[2]),
          .S1 (access_addr[3]),
          .X  (group_word[group][bit_index])
        );
      end
    end else begin : g_logic
      assign group_word[group] = port_mask[16 * group + 32'(access_addr[3:0])];
    end
  end

  assign mask_word = mask_block ? group_word[access_addr[6:4]] : 12'h000;

  // Partial read words
  logic [31:0] ident_read_q;
  logic [31:0] select_read_q;
  logic [31:0] stage_read_q;
  logic [31:0] enable_read_q;
  logic [11:0] mask_read_q;
  logic        status_read_q;
  logic        bist_read_q;
  logic [2:0]  count_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ident_read_q <= '0;
      select_read_q <= '0;
      stage_read_q <= '0;
      enable_read_q <= '0;
      mask_read_q <= '0;
      status_read_q <= 1'b0;
      bist_read_q <= 1'b0;
      count_read_q <= '0;
    end else begin
      ident_read_q <= ident_word;
      select_read_q <= select_word;
      stage_read_q <= stage_word;
      enable_read_q <= enable_word;
      mask_read_q <= mask_word;
      status_read_q <= low_block && low_index == 6'h02;
      bist_read_q <= low_block && low_index == 6'h03;
      for (int quad = 0; quad < 3; quad++) begin
        count_read_q[quad] <= count_block && low_index[5:2] == 4'(quad);
      end
    end
  end

  // Status words, read at the access edge
  assign status_word = {9'h000, update_rule, 3'b000, sticky, 6'h00, bist_mode, update_busy};
  assign bist_word = {13'h0000, bist_running, bist_fail, bist_done, bist_macro_fail};

  // Counter read, four counters per mux4 cell, the quad chosen a cycle early
  logic [2:0][31:0] count_quad;

  for (genvar quad = 0; quad < 3; quad++) begin : g_count_quad
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      sg13g2_mux4_1 u_mux (
        .A0 (port_count_flat[32 * (4 * quad) + bit_index]),
        .A1 (port_count_flat[32 * (4 * quad + 1) + bit_index]),
        .A2 (port_count_flat[32 * (4 * quad + 2) + bit_index]),
        .A3 (port_count_flat[32 * (4 * quad + 3) + bit_index]),
        .S0 (low_index[0]),
        .S1 (low_index[1]),
        .X  (count_quad[quad][bit_index])
      );
    end
  end

  always_comb begin
    count_word = '0;
    for (int quad = 0; quad < 3; quad++) begin
      if (count_read_q[quad]) begin
        count_word = count_word | count_quad[quad];
      end
    end
  end

  // Read word at the access edge
  assign access_rdata = ident_read_q
                      | select_read_q
                      | stage_read_q
                      | enable_read_q
                      | {20'h00000, mask_read_q}
                      | (status_read_q ? status_word : 32'h0000_0000)
                      | (bist_read_q ? bist_word : 32'h0000_0000)
                      | count_word;

endmodule
