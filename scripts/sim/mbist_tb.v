// Full memory BIST run on the final netlist
`timescale 1ns/10ps

module mbist_tb;

  localparam integer READY_EDGES = 12;
  localparam integer DONE_EDGES = 11268;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_reg_n = 1'b0;
  reg mbist_en = 1'b0;
  reg mbist_start = 1'b0;
  wire hdr_ready;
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
    .res_valid(),
    .res_match(),
    .res_hit(),
    .res_first(),
    .res_count(),
    .res_ports(),
    .res_meta(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  always #4 clk_core = ~clk_core;
  always #10 clk_reg = ~clk_reg;

  integer expect_fail;
  integer edges;
  integer done_edge;
  integer failures;

  task automatic core_edges(input integer count);
    repeat (count) @(negedge clk_core);
  endtask

  initial begin
    failures = 0;
    done_edge = -1;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      $display("FAIL setup: no expect_fail given");
      $finish;
    end

    // Both resets together for 40 core cycles, then release
    core_edges(40);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_edges(20);

    // Entry, then start once the block is ready
    mbist_en = 1'b1;
    core_edges(READY_EDGES + 2);
    mbist_start = 1'b1;

    // Edge 0 is the first edge that samples mbist_start high
    @(posedge clk_core);
    #1;
    for (edges = 1; edges <= DONE_EDGES + 200 && done_edge < 0; edges = edges + 1) begin
      @(posedge clk_core);
      #1;
      if (mbist_done === 1'b1)
        done_edge = edges;
    end
    mbist_start = 1'b0;

    if (done_edge == DONE_EDGES)
      $display("PASS mbist_done: rises %0d edges after the start edge", done_edge);
    else begin
      $display("FAIL mbist_done: rises %0d edges after the start edge, expected %0d (-1 is never)",
               done_edge, DONE_EDGES);
      failures = failures + 1;
    end
    if (mbist_fail === expect_fail[0])
      $display("PASS mbist_fail: %b as expected", mbist_fail);
    else begin
      $display("FAIL mbist_fail: %b, expected %0d", mbist_fail, expect_fail);
      failures = failures + 1;
    end
    if (hdr_ready === 1'b0)
      $display("PASS hdr_ready: low in BIST mode");
    else begin
      $display("FAIL hdr_ready: %b in BIST mode", hdr_ready);
      failures = failures + 1;
    end
    $display("SUMMARY mbist: %0d checks failed at %0t", failures, $time);
    $finish;
  end

endmodule
