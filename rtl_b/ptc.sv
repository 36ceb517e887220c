// Kasese-PTC strip-pattern pointing classifier.
//
// The hit link writes every crossing into the strip buffer on clk_link, and the core answers
// each cluster record with one trigger word nine clk_core cycles after it was accepted. The
// cluster's tag reads the strip buffer and its position reads the road bank, the window and the
// road units score every road at every bin, and the sorter picks the winner.
module ptc #(
  parameter int ROADS = 12
) (
  input  logic        clk_core,
  input  logic        clk_link,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hit_valid,
  input  logic [7:0]  hit_tag,
  input  logic [63:0] hit_front,
  input  logic [63:0] hit_back,
  output logic        hit_ready,
  input  logic        clu_valid,
  input  logic        clu_config,
  input  logic [31:0] clu_data,
  output logic        clu_ready,
  output logic        trg_valid,
  output logic        trg_readback,
  output logic [31:0] trg_data,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic                 core_rst_n;
  logic                 core_sync_rst_n;
  logic                 link_rst_n;
  logic                 link_sync_rst_n;

  logic                 hit_valid_s1;
  logic [7:0]           hit_tag_s1;
  logic [63:0]          hit_front_s1;
  logic [63:0]          hit_back_s1;
  logic                 live;
  logic                 full;
  logic [7:0]           first;
  logic [7:0]           last_gray;
  logic [7:0]           gaps_gray;

  logic [8:0]           valid_s;
  // bit 0 is used inside the cluster input only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]           readback_s;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 write_s0;
  logic [31:0]          word_s0;
  logic                 lookup_s0;
  logic                 not_ready_s1;
  logic [3:0]           address_s1;
  logic [31:16]         header_s2;
  logic                 kill_s2;
  logic [ROADS-1:0]     enable_s2;
  logic [7:0]           tag_s3;
  logic [3:0]           energy_s3;
  logic                 not_ready_s3;
  logic                 live_s;
  logic                 full_s;
  logic [7:0]           last_tag;
  logic [7:0]           first_tag;
  logic [7:0]           gap_count;

  logic [ROADS-1:0]     road_mask;
  logic [15:0]          energy_min;
  logic [7:0]           key_min;
  logic [7:0]           key_min_s3;
  logic [31:0]          readback_word_s3;

  logic [31:0]          front_even_s2;
  logic [31:0]          front_odd_s2;
  logic [31:0]          back_even_s2;
  logic [31:0]          back_odd_s2;
  logic [127:0]         road_s2;

  logic [31:0]          front_s4;
  logic [54:0]          back_s3;
  logic [5:0]           start_s3;
  logic [ROADS*256-1:0] key_s4;

  logic [7:0]           key_s8;
  logic [3:0]           road_s8;
  logic [4:0]           bin_s8;
  logic                 ambiguous_s8;

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // resets
  // Each domain also gets a reset whose assertion is synchronized. It clears only the macro
  // selects and the link tags, which must change on a clock edge.
  ptc_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ptc_sync u_core_reset_chain (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_sync_rst_n)
  );

  ptc_reset_sync u_link_reset_sync (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  ptc_sync u_link_reset_chain (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_link_n),
    .q     (link_sync_rst_n)
  );

  // link domain
  ptc_hit_link u_hit_link (
    .clk        (clk_link),
    .rst_n      (link_rst_n),
    .sync_rst_n (link_sync_rst_n),
    .scan_en    (scan_en),
    .hit_valid  (hit_valid),
    .hit_tag    (hit_tag),
    .hit_front  (hit_front),
    .hit_back   (hit_back),
    .hit_ready  (hit_ready),
    .valid_s1   (hit_valid_s1),
    .tag_s1     (hit_tag_s1),
    .front_s1   (hit_front_s1),
    .back_s1    (hit_back_s1),
    .live       (live),
    .full       (full),
    .first      (first),
    .last_gray  (last_gray),
    .gaps_gray  (gaps_gray)
  );

  ptc_strip_buffer u_strip_buffer (
    .clk_link        (clk_link),
    .link_sync_rst_n (link_sync_rst_n),
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .hit_valid_s1    (hit_valid_s1),
    .hit_tag_s1      (hit_tag_s1),
    .hit_front_s1    (hit_front_s1),
    .hit_back_s1     (hit_back_s1),
    .valid_s0        (valid_s[0]),
    .valid_s1        (valid_s[1]),
    .tag_s0          (word_s0[31:24]),
    .front_even_s2   (front_even_s2),
    .front_odd_s2    (front_odd_s2),
    .back_even_s2    (back_even_s2),
    .back_odd_s2     (back_odd_s2)
  );

  // cluster input, road bank and registers
  ptc_cluster_in #(
    .ROADS (ROADS)
  ) u_cluster_in (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .clu_valid         (clu_valid),
    .clu_config        (clu_config),
    .clu_data          (clu_data),
    .clu_ready         (clu_ready),
    .live              (live),
    .full              (full),
    .first             (first),
    .last_gray         (last_gray),
    .gaps_gray         (gaps_gray),
    .road_mask         (road_mask),
    .energy_min        (energy_min),
    .key_min           (key_min),
    .valid_s           (valid_s),
    .readback_s        (readback_s),
    .write_s0          (write_s0),
    .word_s0           (word_s0),
    .lookup_s0         (lookup_s0),
    .not_ready_s1      (not_ready_s1),
    .address_s1        (address_s1),
    .header_s2         (header_s2),
    .kill_s2           (kill_s2),
    .enable_s2         (enable_s2),
    .tag_s3            (tag_s3),
    .energy_s3         (energy_s3),
    .not_ready_s3      (not_ready_s3),
    .key_min_s3        (key_min_s3),
    .live_s            (live_s),
    .full_s            (full_s),
    .last_tag          (last_tag),
    .first_tag         (first_tag),
    .gap_count         (gap_count)
  );

  ptc_road_bank u_road_bank (
    .clk            (clk_core),
    .sync_rst_n     (core_sync_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .clu_valid      (clu_valid),
    .clu_ready      (clu_ready),
    .clu_config     (clu_config),
    .clu_operation  (clu_data[31:30]),
    .clu_road_index (clu_data[27:24]),
    .clu_position   (clu_data[23:16]),
    .clu_road       (clu_data[7:0]),
    .lookup_s0      (lookup_s0),
    .position_s0    (word_s0[23:16]),
    .capture_s1     (valid_s[1] || readback_s[1]),
    .road_s2        (road_s2)
  );

  ptc_config #(
    .ROADS (ROADS)
  ) u_config (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .valid_s1          (valid_s[1]),
    .write_s0          (write_s0),
    .readback_s1       (readback_s[1]),
    .readback_s2       (readback_s[2]),
    .address_s0        (word_s0[27:24]),
    .data_s0           (word_s0[15:0]),
    .not_ready_s1      (not_ready_s1),
    .address_s1        (address_s1),
    .live_s            (live_s),
    .full_s            (full_s),
    .last_tag          (last_tag),
    .first_tag         (first_tag),
    .gap_count         (gap_count),
    .header_s2         (header_s2),
    .road_s2           (road_s2),
    .road_mask         (road_mask),
    .energy_min        (energy_min),
    .key_min           (key_min),
    .readback_word_s3  (readback_word_s3)
  );

  // window and road units
  ptc_window u_window (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .valid_s2      (valid_s[2]),
    .valid_s3      (valid_s[3]),
    .kill_s2       (kill_s2),
    .position_s2   (header_s2[23:16]),
    .front_even_s2 (front_even_s2),
    .front_odd_s2  (front_odd_s2),
    .back_even_s2  (back_even_s2),
    .back_odd_s2   (back_odd_s2),
    .front_s4      (front_s4),
    .back_s3       (back_s3),
    .start_s3      (start_s3)
  );

  for (genvar r = 0; r < ROADS; r++) begin : road
    ptc_road_unit u_road (
      .clk       (clk_core),
      .scan_en   (scan_en),
      .valid_s2  (valid_s[2]),
      .valid_s3  (valid_s[3]),
      .road_s2   (road_s2[8*r +: 8]),
      .enable_s2 (enable_s2[r]),
      .back_s3   (back_s3),
      .front_s4  (front_s4),
      .key_s4    (key_s4[256*r +: 256])
    );
  end

  // sorter and output
  ptc_sorter #(
    .ROADS (ROADS)
  ) u_sorter (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .valid_s4     (valid_s[4]),
    .valid_s5     (valid_s[5]),
    .valid_s6     (valid_s[6]),
    .valid_s7     (valid_s[7]),
    .key_s4       (key_s4),
    .key_s8       (key_s8),
    .road_s8      (road_s8),
    .bin_s8       (bin_s8),
    .ambiguous_s8 (ambiguous_s8)
  );

  ptc_trigger_out u_trigger_out (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .valid_s          (valid_s[8:3]),
    .readback_s       (readback_s[8:3]),
    .tag_s3           (tag_s3),
    .energy_s3        (energy_s3),
    .not_ready_s3     (not_ready_s3),
    .start_s3         (start_s3),
    .key_min_s3       (key_min_s3),
    .readback_word_s3 (readback_word_s3),
    .key_s8           (key_s8),
    .road_s8          (road_s8),
    .bin_s8           (bin_s8),
    .ambiguous_s8     (ambiguous_s8),
    .trg_valid        (trg_valid),
    .trg_readback     (trg_readback),
    .trg_data         (trg_data)
  );

endmodule
