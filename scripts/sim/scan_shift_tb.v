// Scan shift through every chain of the final netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer PERIOD = 40;

  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  yasso_mrc dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
    .hdr_valid(1'b0),
    .hdr_ready(),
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
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg = ~clk_reg;

  integer length [0:CHAINS-1];
  integer measured [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer longest;
  integer total;
  integer chain;
  integer cycle;
  integer given;
  integer failures;
  reg [CHAINS-1:0] stream [0:8191];
  reg [CHAINS-1:0] observed [0:8191];

  // Pattern bit of a chain at a stream position
  // A walking 1 in zeros, then alternating 1010, then 1100, then pseudo-random
  // bits, each section longer than the longest chain.
  function automatic pattern_bit(input integer position, input integer seed);
    integer section;
    integer offset;
    reg [31:0] mixed;
    begin
      section = position / (longest + 16);
      offset = position % (longest + 16);
      mixed = (position + 1) * 32'h9E3779B1 ^ (seed * 32'h85EBCA6B);
      mixed = mixed ^ (mixed >> 15);
      case (section)
        0: pattern_bit = (offset == 4 + seed);
        1: pattern_bit = offset[0];
        2: pattern_bit = offset[1];
        default: pattern_bit = mixed[7];
      endcase
    end
  endfunction

  // Chain lengths from the netlist trace, -1 for a chain it could not follow
  initial begin
    longest = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), given)) begin
        $display("FAIL setup: no chain_length%0d given", chain);
        $finish;
      end
      length[chain] = given;
      if (given > longest)
        longest = given;
      measured[chain] = -1;
      errors[chain] = 0;
    end
    // With no chain traced, shift more than the longest chain can hold.
    if (longest < 16)
      longest = 1024;
    total = 5 * (longest + 16);
    for (cycle = 0; cycle < total; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        stream[cycle][chain] = pattern_bit(cycle, chain);

    // Shift, driving at the falling edge and sampling just before it
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      @(negedge clk_core);
      observed[cycle] = scan_out;
      scan_in = stream[cycle];
    end

    // Length by flushing, from the first 1 seen at each output
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (cycle = total - 1; cycle >= 0; cycle = cycle - 1)
        if (observed[cycle][chain] === 1'b1 && cycle < longest + 16 + 4 + chain)
          measured[chain] = cycle - (4 + chain);

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0)
        errors[chain] = total;
      else
        for (cycle = length[chain]; cycle < total; cycle = cycle + 1)
          if (observed[cycle][chain] !== stream[cycle - length[chain]][chain]) begin
            if (errors[chain] < 3)
              $display("mismatch chain %0d cycle %0d scan_out %b expected %b", chain, cycle,
                       observed[cycle][chain], stream[cycle - length[chain]][chain]);
            errors[chain] = errors[chain] + 1;
          end
      if (errors[chain] == 0 && measured[chain] == length[chain])
        $display("PASS shift/chain%0d: length %0d, %0d bits out after exactly %0d shifts", chain,
                 measured[chain], total - length[chain], length[chain]);
      else begin
        $display("FAIL shift/chain%0d: netlist length %0d, flushed length %0d, %0d bits wrong", chain,
                 length[chain], measured[chain], errors[chain]);
        failures = failures + 1;
      end
    end
    $display("SUMMARY scan shift: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
