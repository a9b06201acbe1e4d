// Memory BIST controller: March C- on all sixteen macros at once through their BIST ports.
// Entry drains the key pipeline and keeps both macro ports idle around the A_BIST_EN change, and
// a run is then two March C- passes (solid and checkerboard background) and a bit write mask pass.
// The banks decode a narrow broadcast (address, controls, even/odd data, mask and expected bits)
// and compare their own reads, returning one sticky fail bit each. Exit clears the rule enables.
// The flops that reach the macro pins have one copy per channel.
module mrc_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_en,
  input  logic        mbist_start,
  input  logic [15:0] macro_fail,

  // mode and status
  output logic        bist_mode,
  output logic        enable_clear,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        bist_running,

  // macro pins, one copy per channel (channel c in bit c, or bits 9c+8:9c and 2c+1:2c),
  // two-bit fields are {odd bits, even bits}
  output logic [3:0]  bist_en,
  output logic [3:0]  bist_men,
  output logic [3:0]  bist_wen,
  output logic [3:0]  bist_ren,
  output logic [35:0] bist_addr,
  output logic [7:0]  bist_din,
  output logic [7:0]  bist_mask,

  // compare broadcast to the banks
  output logic        bist_compare,
  output logic [1:0]  bist_expect,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    READY,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  // Entry and exit timing in edges after the edge that sees mbist_en change
  localparam logic [3:0] ENTER_ENABLE = 4'd4;
  localparam logic [3:0] ENTER_READY = 4'd11;
  localparam logic [3:0] LEAVE_ENABLE = 4'd1;
  localparam logic [3:0] LEAVE_CLEAR = 4'd2;
  localparam logic [3:0] LEAVE_DONE = 4'd3;
  localparam logic [3:0] DRAIN_DONE = 4'd3;

  state_t      state_q;
  logic [3:0]  step_q;
  logic        mode_q;
  logic        start_seen_q;
  logic        pending_q;
  logic        running_q;
  logic        done_q;
  logic        fail_q;
  logic        enable_clear_q;
  logic        clear_q;

  // March position
  logic [1:0]  pass_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [8:0]  word_q;

  // Operation flops, sampled by the macros at the next edge
  logic        issue;
  logic        bist_en_d;
  logic        men_d;
  logic        wen_d;
  logic        ren_d;
  logic [8:0]  addr_d;
  logic [1:0]  din_d;
  logic [1:0]  mask_d;
  logic        bist_en_q;
  logic        men_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [1:0]  din_q;
  logic [1:0]  mask_q;
  logic [1:0]  op_expect_q;

  // Channel copies of the operation flops
  logic [3:0]      channel_en_q;
  logic [3:0]      channel_men_q;
  logic [3:0]      channel_wen_q;
  logic [3:0]      channel_ren_q;
  logic [3:0][8:0] channel_addr_q;
  logic [3:0][1:0] channel_din_q;
  logic [3:0][1:0] channel_mask_q;

  // Compare alignment: read at e, capture at e+1, compare at e+2
  logic        read_q;
  logic [1:0]  read_expect_q;
  logic        compare_q;
  logic [1:0]  expect_q;

  logic        start_rise;
  logic        start;
  logic        single_op;
  logic        down;
  logic        op_write;
  logic        op_invert;
  logic        last_op;
  logic [8:0]  op_addr;
  logic [1:0]  op_data;
  logic [1:0]  op_mask;
  logic [1:0]  op_expect;

  assign start_rise = mbist_start & ~start_seen_q;

  always_comb begin
    start = 1'b0;
    if (mbist_en) begin
      if (state_q == READY) begin
        start = start_rise;
      end else if ((state_q == ENTER) && (step_q == ENTER_READY)) begin
        start = start_rise | pending_q;
      end
    end
  end

  // March C- elements, then the bit write mask pass (pass 2)
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // In pass 2, element 0 writes the inverted checkerboard into even bits and element 1 reads.
  always_comb begin
    single_op = (element_q == 3'd0) || (element_q == 3'd5) || (pass_q == 2'd2);
    down = (element_q == 3'd3) || (element_q == 3'd4);
    if (pass_q == 2'd2) begin
      op_write = element_q == 3'd0;
    end else if (single_op) begin
      op_write = element_q == 3'd0;
    end else begin
      op_write = second_q;
    end
    op_invert = (element_q == 3'd2) || (element_q == 3'd4);
    if (!single_op && second_q) begin
      op_invert = ~op_invert;
    end
    last_op = (word_q == 9'd511) && (single_op || second_q) && (pass_q == 2'd2) && (element_q == 3'd1);
  end

  assign op_addr = down ? ~word_q : word_q;

  // Patterns per operation
  // Checkerboard bit i of word a is i[0] ^ a[0]. The mask pass leaves every bit at ~a[0].
  always_comb begin
    op_mask = 2'b11;
    if (pass_q == 2'd0) begin
      op_data = {op_invert, op_invert};
      op_expect = op_data;
    end else if (pass_q == 2'd1) begin
      op_data = {~op_addr[0] ^ op_invert, op_addr[0] ^ op_invert};
      op_expect = op_data;
    end else begin
      op_data = {op_addr[0], ~op_addr[0]};
      op_mask = 2'b01;
      op_expect = {~op_addr[0], ~op_addr[0]};
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= '0;
      mode_q <= 1'b0;
      start_seen_q <= 1'b1;
      pending_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      enable_clear_q <= 1'b0;
      clear_q <= 1'b0;
      op_expect_q <= '0;
      pass_q <= '0;
      element_q <= '0;
      second_q <= 1'b0;
      word_q <= '0;
    end else begin
      start_seen_q <= mbist_start;
      clear_q <= start;

      // The bank fail bits clear one edge after the start, so the status follows them there.
      if (clear_q) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
      end

      if (start) begin
        state_q <= RUN;
        pending_q <= 1'b0;
        pass_q <= '0;
        element_q <= '0;
        second_q <= 1'b0;
        word_q <= '0;
      end else begin
        case (state_q)
          IDLE: begin
            if (mbist_en) begin
              state_q <= ENTER;
              mode_q <= 1'b1;
              step_q <= '0;
              pending_q <= start_rise;
            end
          end

          ENTER: begin
            if (!mbist_en) begin
              state_q <= LEAVE;
              step_q <= '0;
              pending_q <= 1'b0;
            end else begin
              step_q <= step_q + 4'd1;
              pending_q <= pending_q | start_rise;
              if (step_q == ENTER_READY) begin
                state_q <= READY;
              end
            end
          end

          READY: begin
            if (!mbist_en) begin
              state_q <= LEAVE;
              step_q <= '0;
            end
          end

          RUN: begin
            if (!mbist_en) begin
              state_q <= LEAVE;
              step_q <= '0;
              running_q <= 1'b0;
            end else begin
              op_expect_q <= op_expect;
              if (single_op || second_q) begin
                second_q <= 1'b0;
                word_q <= word_q + 9'd1;
                if (word_q == 9'd511) begin
                  if ((pass_q == 2'd2) ? (element_q == 3'd1) : (element_q == 3'd5)) begin
                    element_q <= '0;
                    pass_q <= pass_q + 2'd1;
                  end else begin
                    element_q <= element_q + 3'd1;
                  end
                end
              end else begin
                second_q <= 1'b1;
              end
              if (last_op) begin
                state_q <= DRAIN;
                step_q <= '0;
              end
            end
          end

          DRAIN: begin
            if (!mbist_en) begin
              state_q <= LEAVE;
              step_q <= '0;
              running_q <= 1'b0;
            end else begin
              step_q <= step_q + 4'd1;
              if (step_q == DRAIN_DONE) begin
                state_q <= READY;
                running_q <= 1'b0;
                done_q <= 1'b1;
              end
            end
          end

          LEAVE: begin
            step_q <= step_q + 4'd1;
            if (step_q == LEAVE_CLEAR) begin
              enable_clear_q <= 1'b1;
            end
            if (step_q == LEAVE_DONE) begin
              enable_clear_q <= 1'b0;
              mode_q <= 1'b0;
              state_q <= IDLE;
            end
          end

          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  // Macro operations
  // The sequencer issues one operation per edge in RUN. A_BIST_EN rises ENTER_ENABLE edges into
  // the entry and falls LEAVE_ENABLE edges into the exit, with both ports idle around it.
  assign issue = (state_q == RUN) && mbist_en;
  assign men_d = issue;
  assign wen_d = issue & op_write;
  assign ren_d = issue & ~op_write;
  assign addr_d = issue ? op_addr : addr_q;
  assign din_d = issue ? op_data : din_q;
  assign mask_d = issue ? op_mask : mask_q;

  always_comb begin
    bist_en_d = bist_en_q;
    if ((state_q == ENTER) && mbist_en && (step_q == ENTER_ENABLE)) begin
      bist_en_d = 1'b1;
    end
    if ((state_q == LEAVE) && (step_q == LEAVE_ENABLE)) begin
      bist_en_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      men_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      din_q <= '0;
      mask_q <= '0;
    end else begin
      bist_en_q <= bist_en_d;
      men_q <= men_d;
      ren_q <= ren_d;
      addr_q <= addr_d;
      din_q <= din_d;
      mask_q <= mask_d;
    end
  end

  // Channel copies
  // Each channel's macros get their own copy of the operation flops, loaded with the same value
  // at the same edge, so that one flop does not drive all sixteen macros and any hold padding
  // goes on a copy's net ahead of its fan-out. The keep stops synthesis from merging them, and
  // it holds only with one process per channel.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_en_q[c] <= 1'b0;
        channel_men_q[c] <= 1'b0;
        channel_wen_q[c] <= 1'b0;
        channel_ren_q[c] <= 1'b0;
        channel_addr_q[c] <= '0;
        channel_din_q[c] <= '0;
        channel_mask_q[c] <= '0;
      end else begin
        channel_en_q[c] <= bist_en_d;
        channel_men_q[c] <= men_d;
        channel_wen_q[c] <= wen_d;
        channel_ren_q[c] <= ren_d;
        channel_addr_q[c] <= addr_d;
        channel_din_q[c] <= din_d;
        channel_mask_q[c] <= mask_d;
      end
    end
  end

  // Compare pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_expect_q <= '0;
      compare_q <= 1'b0;
      expect_q <= '0;
    end else begin
      read_q <= men_q & ren_q;
      read_expect_q <= op_expect_q;
      compare_q <= read_q;
      expect_q <= read_expect_q;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (clear_q) begin
      fail_q <= 1'b0;
    end else begin
      fail_q <= |macro_fail;
    end
  end

  assign bist_mode = mode_q;
  assign enable_clear = enable_clear_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign bist_running = running_q;
  assign bist_en = channel_en_q;
  assign bist_men = channel_men_q;
  assign bist_wen = channel_wen_q;
  assign bist_ren = channel_ren_q;
  assign bist_addr = channel_addr_q;
  assign bist_din = channel_din_q;
  assign bist_mask = channel_mask_q;
  assign bist_compare = compare_q;
  assign bist_expect = expect_q;
  assign bist_clear = clear_q;

endmodule
