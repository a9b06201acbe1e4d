// Yasso-MRC multi-match rule classifier
module yasso_mrc #(
  parameter int NUM_RULES = 128
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // key stream
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic [15:0]  hdr_meta,

  // result stream
  output logic         res_valid,
  output logic [127:0] res_match,
  output logic         res_hit,
  output logic [6:0]   res_first,
  output logic [7:0]   res_count,
  output logic [11:0]  res_ports,
  output logic [15:0]  res_meta,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_mode,
  // scan insertion connects these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Resets
  logic rst_n;
  logic reg_rst_n;

  mrc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  mrc_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // Register port and crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        core_alive;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        transfer_dropped;

  mrc_reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .core_alive (core_alive)
  );

  mrc_reg_core u_reg_core (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .xfer_req         (xfer_req),
    .xfer_write       (xfer_write),
    .xfer_addr        (xfer_addr),
    .xfer_wdata       (xfer_wdata),
    .xfer_ack         (xfer_ack),
    .xfer_rdata       (xfer_rdata),
    .core_alive       (core_alive),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .transfer_dropped (transfer_dropped)
  );

  // Configuration
  logic [79:0]   select_flat;
  logic [127:0]  rule_enable;
  logic [1535:0] port_mask_flat;
  logic [6:0]    stage_index;
  logic [127:0]  stage_value;
  logic [127:0]  stage_mask;
  logic          commit_strobe;
  logic [11:0]   counter_clear;
  logic          enable_clear;
  logic          update_busy;
  logic [6:0]    update_rule;
  logic          bist_mode;
  logic          commit_refused_busy;
  logic          commit_refused_bist;
  logic          commit_refused_range;
  logic          write_abandoned;
  logic [15:0]   bist_macro_fail;
  logic          bist_done;
  logic          bist_fail;
  logic          bist_running;
  logic [383:0]  port_count_flat;

  mrc_config #(
    .NUM_RULES (NUM_RULES)
  ) u_config (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .select_flat          (select_flat),
    .rule_enable          (rule_enable),
    .port_mask_flat       (port_mask_flat),
    .stage_index          (stage_index),
    .stage_value          (stage_value),
    .stage_mask           (stage_mask),
    .commit_strobe        (commit_strobe),
    .counter_clear        (counter_clear),
    .enable_clear         (enable_clear),
    .update_busy          (update_busy),
    .update_rule          (update_rule),
    .bist_mode            (bist_mode),
    .commit_refused_busy  (commit_refused_busy),
    .commit_refused_bist  (commit_refused_bist),
    .commit_refused_range (commit_refused_range),
    .write_abandoned      (write_abandoned),
    .transfer_dropped     (transfer_dropped),
    .bist_macro_fail      (bist_macro_fail),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .bist_running         (bist_running),
    .port_count_flat      (port_count_flat)
  );

  // Key stream front end
  logic [255:0] header;
  logic [3:0]   key_stage;
  logic [15:0]  meta;
  logic [63:0]  even_bytes;
  logic [63:0]  odd_bytes;

  mrc_input_stage u_input (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_meta  (hdr_meta),
    .mbist_en  (mbist_en),
    .bist_mode (bist_mode),
    .header    (header),
    .key_stage (key_stage),
    .meta      (meta)
  );

  mrc_key_builder u_key (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .header      (header),
    .select_flat (select_flat),
    .even_bytes  (even_bytes),
    .odd_bytes   (odd_bytes)
  );

  // Update engine
  logic        mask_active;
  logic [6:0]  mask_rule;
  logic [1:0]  write_go;
  logic [8:0]  write_row;
  logic [23:0] write_bit;
  logic [7:0]  write_data;

  mrc_update_engine #(
    .NUM_RULES (NUM_RULES)
  ) u_update (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .commit_strobe        (commit_strobe),
    .stage_index          (stage_index),
    .stage_value          (stage_value),
    .stage_mask           (stage_mask),
    .key_stage            (key_stage[1:0]),
    .mbist_en             (mbist_en),
    .bist_mode            (bist_mode),
    .enable_clear         (enable_clear),
    .update_busy          (update_busy),
    .update_rule          (update_rule),
    .commit_refused_busy  (commit_refused_busy),
    .commit_refused_bist  (commit_refused_bist),
    .commit_refused_range (commit_refused_range),
    .write_abandoned      (write_abandoned),
    .mask_active          (mask_active),
    .mask_rule            (mask_rule),
    .write_go             (write_go),
    .write_row            (write_row),
    .write_bit            (write_bit),
    .write_data           (write_data)
  );

  // Memory BIST, macro pins copied per channel
  logic [3:0]  bist_en;
  logic [3:0]  bist_men;
  logic [3:0]  bist_wen;
  logic [3:0]  bist_ren;
  logic [35:0] bist_addr;
  logic [7:0]  bist_din;
  logic [7:0]  bist_mask;
  logic        bist_compare;
  logic [1:0]  bist_expect;
  logic        bist_clear;

  mrc_bist_ctrl u_bist (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .mbist_en     (mbist_en),
    .mbist_start  (mbist_start),
    .macro_fail   (bist_macro_fail),
    .bist_mode    (bist_mode),
    .enable_clear (enable_clear),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_running (bist_running),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_mask    (bist_mask),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  assign mbist_done = bist_done;
  assign mbist_fail = bist_fail;

  // Rule table banks
  // Bank b holds rules 64*(b/8) to 64*(b/8)+63 for chunk pair b%8, and sits in channel (b%8)/2.
  logic [1023:0] capture_flat;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam int CHANNEL = (b % 8) / 2;

    mrc_bank u_bank (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .key_stage    (key_stage[2:0]),
      .even_byte    (even_bytes[8*(b%8) +: 8]),
      .odd_byte     (odd_bytes[8*(b%8) +: 8]),
      .write_go     (write_go[b/8]),
      .write_row    (write_row),
      .write_bit    (write_bit[6*CHANNEL +: 6]),
      .write_data   (write_data[b%8]),
      .bist_en      (bist_en[CHANNEL]),
      .bist_men     (bist_men[CHANNEL]),
      .bist_wen     (bist_wen[CHANNEL]),
      .bist_ren     (bist_ren[CHANNEL]),
      .bist_addr    (bist_addr[9*CHANNEL +: 9]),
      .bist_din     (bist_din[2*CHANNEL +: 2]),
      .bist_mask    (bist_mask[2*CHANNEL +: 2]),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .capture      (capture_flat[64*b +: 64]),
      .bist_fail    (bist_macro_fail[b])
    );
  end

  // Match and resolution
  logic [127:0] match;
  logic         match_valid;

  mrc_match_combine #(
    .NUM_RULES (NUM_RULES)
  ) u_combine (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .capture_flat (capture_flat),
    .key_stage    (key_stage[3]),
    .rule_enable  (rule_enable),
    .mask_active  (mask_active),
    .mask_rule    (mask_rule),
    .match        (match),
    .match_valid  (match_valid)
  );

  mrc_resolution #(
    .NUM_RULES (NUM_RULES)
  ) u_resolve (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .match          (match),
    .match_valid    (match_valid),
    .meta           (meta),
    .port_mask_flat (port_mask_flat),
    .res_valid      (res_valid),
    .res_match      (res_match),
    .res_hit        (res_hit),
    .res_first      (res_first),
    .res_count      (res_count),
    .res_ports      (res_ports),
    .res_meta       (res_meta)
  );

  // Port counters, incremented at edge 8
  mrc_counters u_counters (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .count_valid     (res_valid),
    .count_ports     (res_ports),
    .clear           (counter_clear),
    .port_count_flat (port_count_flat)
  );

  // Scan insertion rewires the chain outputs.
  assign scan_out = '0;

endmodule
