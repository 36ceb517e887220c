// Cluster input: accepts one word per core cycle and judges each cluster against the link state.
//
// Every accepted word sets a valid or readback bit that walks down the pipeline to edge 8 on
// ungated flops. On edge 1 we compare the cluster's tag with the synchronized link state, test
// its energy and sample ROAD_MASK and KEY_MIN, so all follow the same order as the road bank. The link
// state comes through two-flop synchronizers, with the first tag taken as held data while the
// synchronized live bit is low.
module ptc_cluster_in #(
  parameter int ROADS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clu_valid,
  input  logic             clu_config,
  input  logic [31:0]      clu_data,
  output logic             clu_ready,
  input  logic             live,
  input  logic             full,
  input  logic [7:0]       first,
  input  logic [7:0]       last_gray,
  input  logic [7:0]       gaps_gray,
  input  logic [ROADS-1:0] road_mask,
  input  logic [15:0]      energy_min,
  input  logic [7:0]       key_min,
  output logic [8:0]       valid_s,
  output logic [8:0]       readback_s,
  output logic             write_s0,
  output logic [31:0]      word_s0,
  output logic             lookup_s0,
  output logic             not_ready_s1,
  output logic [3:0]       address_s1,
  output logic [31:16]     header_s2,
  output logic             kill_s2,
  output logic [ROADS-1:0] enable_s2,
  output logic [7:0]       tag_s3,
  output logic [3:0]       energy_s3,
  output logic             not_ready_s3,
  output logic [7:0]       key_min_s3,
  output logic             live_s,
  output logic             full_s,
  output logic [7:0]       last_tag,
  output logic [7:0]       first_tag,
  output logic [7:0]       gap_count
);

  logic             accept;
  logic             settled;

  logic [7:0]       last_gray_s;
  logic [7:0]       gaps_gray_s;
  logic [7:0]       age;
  logic [7:0]       span;
  logic             ready;
  logic             energy_low;

  logic [31:12]     word_s1;
  logic             kill_s1;
  logic [ROADS-1:0] mask_s1;
  logic [7:0]       key_min_s1;
  logic [7:0]       key_min_s2;
  logic [31:12]     word_s2;
  logic             not_ready_s2;

  logic             clk_s0;
  logic             clk_s1;
  logic             clk_s2;
  logic             clk_s3;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // handshake and pipeline bits
  // clu_ready waits two edges after the reset ends, until the synchronizers hold link state
  // again, so the first cluster is judged like any other.
  assign accept = clu_valid && clu_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled    <= 1'b0;
      clu_ready  <= 1'b0;
      valid_s    <= '0;
      readback_s <= '0;
      write_s0   <= 1'b0;
    end else begin
      settled    <= 1'b1;
      clu_ready  <= settled;
      valid_s    <= {valid_s[7:0], accept && !clu_config};
      readback_s <= {readback_s[7:0], accept && clu_config && clu_data[30]};
      write_s0   <= accept && clu_config && clu_data[31:30] == 2'd2;
    end
  end

  // edge 0
  ptc_clock_gate u_gate_s0 (
    .clk         (clk),
    .enable      (clu_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s0)
  );

  always_ff @(posedge clk_s0) begin
    word_s0 <= clu_data;
  end

  assign lookup_s0 = valid_s[0] || (readback_s[0] && !word_s0[31]);

  // link state
  ptc_sync u_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (live),
    .q     (live_s)
  );

  ptc_sync u_full_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (full),
    .q     (full_s)
  );

  for (genvar i = 0; i < 8; i++) begin : bit_sync
    ptc_sync u_last_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (last_gray[i]),
      .q     (last_gray_s[i])
    );

    ptc_sync u_gaps_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gaps_gray[i]),
      .q     (gaps_gray_s[i])
    );
  end

  // The first tag is not synchronized. It is steady from four link edges before live rises,
  // and we stop sampling it once the synchronized live bit is high.
  always_ff @(posedge clk) begin
    if (!live_s) begin
      first_tag <= first;
    end
  end

  assign last_tag  = gray_to_binary(last_gray_s);
  assign gap_count = gray_to_binary(gaps_gray_s);

  // readiness and energy
  assign age  = last_tag - word_s0[31:24];
  assign span = last_tag - first_tag;

  assign ready      = live_s && age <= 8'd250 && (full_s || age <= span);
  assign energy_low = word_s0[15:0] < energy_min;

  // edge 1
  ptc_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (valid_s[0] || readback_s[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    word_s1      <= word_s0[31:12];
    not_ready_s1 <= !ready;
    kill_s1      <= !ready || energy_low;
    mask_s1      <= road_mask;
    key_min_s1   <= key_min;
  end

  // edge 2
  ptc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s[1] || readback_s[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    word_s2      <= word_s1;
    not_ready_s2 <= not_ready_s1;
    kill_s2      <= kill_s1;
    enable_s2    <= mask_s1;
    key_min_s2   <= key_min_s1;
  end

  // edge 3
  ptc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    tag_s3       <= word_s2[31:24];
    energy_s3    <= word_s2[15:12];
    not_ready_s3 <= not_ready_s2;
    key_min_s3   <= key_min_s2;
  end

  assign address_s1 = word_s1[27:24];
  assign header_s2 = word_s2[31:16];

endmodule
