// Trigger output: carries each word's sideband beside the sorter and drives trg_* from edge 9.
//
// A cluster and a readback never share a stage, so one 32-bit sideband register per stage holds
// either the cluster's fields, already at their trigger word positions, or the readback word.
// On edge 9 the winner from the sorter is merged in and the intercept strip is s0 + bin. A
// cluster's KEY_MIN rides in sideband bits 13:6 until then, where the key goes, and a winner
// below it gives the no-match word, as if every candidate below KEY_MIN had scored 0.
module ptc_trigger_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:3]  valid_s,
  input  logic [8:3]  readback_s,
  input  logic [7:0]  tag_s3,
  input  logic [3:0]  energy_s3,
  input  logic        not_ready_s3,
  input  logic [5:0]  start_s3,
  input  logic [7:0]  key_min_s3,
  input  logic [31:0] readback_word_s3,
  input  logic [7:0]  key_s8,
  input  logic [3:0]  road_s8,
  input  logic [4:0]  bin_s8,
  input  logic        ambiguous_s8,
  output logic        trg_valid,
  output logic        trg_readback,
  output logic [31:0] trg_data
);

  logic [31:0] cluster_s3;
  logic [31:0] side_s4;
  logic [31:0] side_s5;
  logic [31:0] side_s6;
  logic [31:0] side_s7;
  logic [31:0] side_s8;
  logic        below_key_min;
  logic [3:0]  road;
  logic [4:0]  bin;
  logic [7:0]  key;
  logic        ambiguous;
  logic [5:0]  intercept;
  logic [31:0] trigger_word;

  logic        clk_s4;
  logic        clk_s5;
  logic        clk_s6;
  logic        clk_s7;
  logic        clk_s8;
  logic        clk_s9;

  assign cluster_s3 = {tag_s3, 4'd0, start_s3, key_min_s3, energy_s3, 1'b0, not_ready_s3};

  // edge 4
  ptc_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (valid_s[3] || readback_s[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    side_s4 <= readback_s[3] ? readback_word_s3 : cluster_s3;
  end

  // edges 5 to 8
  ptc_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (valid_s[4] || readback_s[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    side_s5 <= side_s4;
  end

  ptc_clock_gate u_gate_s6 (
    .clk         (clk),
    .enable      (valid_s[5] || readback_s[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  always_ff @(posedge clk_s6) begin
    side_s6 <= side_s5;
  end

  ptc_clock_gate u_gate_s7 (
    .clk         (clk),
    .enable      (valid_s[6] || readback_s[6]),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    side_s7 <= side_s6;
  end

  ptc_clock_gate u_gate_s8 (
    .clk         (clk),
    .enable      (valid_s[7] || readback_s[7]),
    .test_enable (scan_en),
    .gated_clk   (clk_s8)
  );

  always_ff @(posedge clk_s8) begin
    side_s8 <= side_s7;
  end

  // trigger word
  assign below_key_min = key_s8 < side_s8[13:6];

  assign road      = below_key_min ? 4'd0 : road_s8;
  assign bin       = below_key_min ? 5'd0 : bin_s8;
  assign key       = below_key_min ? 8'd0 : key_s8;
  assign ambiguous = below_key_min ? 1'b0 : ambiguous_s8;

  assign intercept = side_s8[19:14] + 6'(bin);

  assign trigger_word = {side_s8[31:24], road, intercept, key, side_s8[5:2], ambiguous, side_s8[0]};

  // edge 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_valid    <= 1'b0;
      trg_readback <= 1'b0;
    end else begin
      trg_valid    <= valid_s[8];
      trg_readback <= readback_s[8];
    end
  end

  // The clock of trg_data runs only for a word, so it holds its value through empty slots.
  ptc_clock_gate u_gate_s9 (
    .clk         (clk),
    .enable      (valid_s[8] || readback_s[8]),
    .test_enable (scan_en),
    .gated_clk   (clk_s9)
  );

  always_ff @(posedge clk_s9 or negedge rst_n) begin
    if (!rst_n) begin
      trg_data <= 32'd0;
    end else if (readback_s[8]) begin
      trg_data <= side_s8;
    end else begin
      trg_data <= trigger_word;
    end
  end

endmodule
