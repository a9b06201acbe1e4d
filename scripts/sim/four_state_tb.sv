// Four-state check of every output after both resets
`timescale 1ns/10ps

module four_state_tb;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic [11:0] reg_addr = 12'h000;

  wire hdr_ready;
  wire res_valid;
  wire [127:0] res_match;
  wire res_hit;
  wire [6:0] res_first;
  wire [7:0] res_count;
  wire [11:0] res_ports;
  wire [15:0] res_meta;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;
  wire mbist_done;
  wire mbist_fail;

  yasso_mrc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_data(256'b0),
    .hdr_meta(16'b0),
    .res_valid(res_valid),
    .res_match(res_match),
    .res_hit(res_hit),
    .res_first(res_first),
    .res_count(res_count),
    .res_ports(res_ports),
    .res_meta(res_meta),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  always #4 clk_core = ~clk_core;
  always #10 clk_reg = ~clk_reg;

  localparam int OUTPUTS = 13;
  string name [OUTPUTS] = '{"hdr_ready", "res_valid", "res_match", "res_hit", "res_first", "res_count",
                            "res_ports", "res_meta", "reg_ack", "reg_rdata", "scan_out", "mbist_done",
                            "mbist_fail"};
  int unknown [OUTPUTS];
  int samples;
  logic checking = 1'b0;
  bit acked;
  int failures;

  // Every output by itself, at each core edge in the check window
  always @(negedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(hdr_ready)) unknown[0]++;
      if ($isunknown(res_valid)) unknown[1]++;
      if ($isunknown(res_match)) unknown[2]++;
      if ($isunknown(res_hit)) unknown[3]++;
      if ($isunknown(res_first)) unknown[4]++;
      if ($isunknown(res_count)) unknown[5]++;
      if ($isunknown(res_ports)) unknown[6]++;
      if ($isunknown(res_meta)) unknown[7]++;
      if ($isunknown(reg_ack)) unknown[8]++;
      if ($isunknown(reg_rdata)) unknown[9]++;
      if ($isunknown(scan_out)) unknown[10]++;
      if ($isunknown(mbist_done)) unknown[11]++;
      if ($isunknown(mbist_fail)) unknown[12]++;
    end
  end

  initial begin
    samples = 0;
    failures = 0;
    foreach (unknown[index])
      unknown[index] = 0;

    // Both resets together for 40 core cycles, 16 register cycles
    repeat (40) @(posedge clk_core);
    checking = 1'b1;
    #2;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    // Idle, then one register read of ID
    repeat (60) @(posedge clk_core);
    @(negedge clk_reg);
    reg_req = 1'b1;
    acked = 1'b0;
    repeat (40) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1)
        acked = 1'b1;
      if (acked)
        reg_req = 1'b0;
    end
    repeat (60) @(posedge clk_core);
    checking = 1'b0;

    if (acked)
      $display("PASS reg_read: acknowledged, read data 0x%08h", reg_rdata);
    else begin
      $display("FAIL reg_read: no acknowledge within 40 register cycles");
      failures++;
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] == 0)
        $display("PASS known/%s: no X or Z in %0d samples", name[index], samples);
      else begin
        $display("FAIL known/%s: X or Z in %0d of %0d samples", name[index], unknown[index], samples);
        failures++;
      end
    $display("SUMMARY four-state: %0d of %0d checks failed", failures, OUTPUTS + 1);
    $finish;
  end

endmodule
