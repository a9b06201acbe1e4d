// Header input stage: acceptance, hdr_ready, header registers and the key's stage flags.
// hdr_ready comes from a flop and drops for one cycle after every acceptance, so keys arrive at
// most every second edge. It stays low in the core reset, for one more edge after it, and from
// the edge that sees mbist_en high until BIST exit has completed.
module mrc_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  input  logic [15:0]  hdr_meta,

  input  logic         mbist_en,
  input  logic         bist_mode,

  // header window, valid from the acceptance edge until the next one
  output logic [255:0] header,

  // stage flags, bit k set in the cycle after edge k of a key
  output logic [3:0]   key_stage,

  // metadata, valid from edge 4 of a key until edge 6 at least
  output logic [15:0]  meta
);

  logic         alive_q;
  logic         ready_q;
  logic [3:0]   stage_q;
  logic [255:0] header_q;
  logic [15:0]  meta_q;
  logic [15:0]  meta_edge2_q;
  logic [15:0]  meta_edge4_q;
  logic         accept;
  logic         header_clk;

  assign accept = hdr_valid & ready_q;

  // Ready and stage flags
  // alive_q delays hdr_ready by one edge after the release of the core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
      ready_q <= 1'b0;
      stage_q <= '0;
    end else begin
      alive_q <= 1'b1;
      ready_q <= alive_q & ~accept & ~mbist_en & ~bist_mode;
      stage_q <= {stage_q[2:0], accept};
    end
  end

  assign hdr_ready = ready_q;
  assign key_stage = stage_q;

  // Header registers, loaded only on acceptance
  mrc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gclk      (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= '0;
      meta_q <= '0;
    end else begin
      header_q <= hdr_data;
      meta_q <= hdr_meta;
    end
  end

  assign header = header_q;

  // Metadata carried east
  // Keys are at least two edges apart, so a copy every second edge keeps up with them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_edge2_q <= '0;
      meta_edge4_q <= '0;
    end else begin
      if (stage_q[1]) begin
        meta_edge2_q <= meta_q;
      end
      if (stage_q[3]) begin
        meta_edge4_q <= meta_edge2_q;
      end
    end
  end

  assign meta = meta_edge4_q;

endmodule
