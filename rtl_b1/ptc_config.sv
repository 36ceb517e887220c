// Configuration registers, counters and the readback word.
//
// Revision B1: address 7 reads the read-only STEPPING code 0x00B1, base revision 0xB in bits 7:4
// and metal revision 1 in bits 3:0. Writes to it are ignored and no reset changes it.
//
// A register write accepted on edge 0 lands on edge 1, the same edge on which the next cluster
// samples ROAD_MASK and ENERGY_MIN. The counters step on edge 2 of each cluster, from its
// registered readiness, and a register read takes its value on edge 2, so a read still sees
// every cluster accepted before it and none after. The readback word is formed on edge 3, once a
// road read has its road bank word from edge 2.
module ptc_config #(
  parameter int ROADS = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_s1,
  input  logic             write_s0,
  input  logic             readback_s1,
  input  logic             readback_s2,
  input  logic [3:0]       address_s0,
  input  logic [15:0]      data_s0,
  input  logic             not_ready_s1,
  input  logic [3:0]       address_s1,
  input  logic             live_s,
  input  logic             full_s,
  input  logic [7:0]       last_tag,
  input  logic [7:0]       first_tag,
  input  logic [7:0]       gap_count,
  input  logic [31:16]     header_s2,
  input  logic [127:0]     road_s2,
  output logic [ROADS-1:0] road_mask,
  output logic [15:0]      energy_min,
  output logic [7:0]       key_min,
  output logic [31:0]      readback_word_s3
);

  localparam logic [15:0] STEPPING = 16'h00B1;

  logic [15:0] clusters;
  logic [15:0] not_ready;
  logic [15:0] register_value;
  logic [15:0] register_s2;
  logic [7:0]  road_byte;

  logic        clk_s2;
  logic        clk_s3;

  // registers and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      road_mask  <= '1;
      energy_min <= 16'd0;
      key_min    <= 8'd0;
      clusters   <= 16'd0;
      not_ready  <= 16'd0;
    end else begin
      if (write_s0 && address_s0 == 4'd0) begin
        road_mask <= data_s0[ROADS-1:0];
      end
      if (write_s0 && address_s0 == 4'd1) begin
        energy_min <= data_s0;
      end
      if (write_s0 && address_s0 == 4'd6) begin
        key_min <= data_s0[7:0];
      end
      if (valid_s1) begin
        clusters <= clusters + 16'd1;
      end
      if (valid_s1 && not_ready_s1) begin
        not_ready <= not_ready + 16'd1;
      end
    end
  end

  // register read
  always_comb begin
    register_value = 16'd0;
    case (address_s1)
      4'd0:    register_value[ROADS-1:0] = road_mask;
      4'd1:    register_value = energy_min;
      4'd2:    register_value = clusters;
      4'd3:    register_value = not_ready;
      4'd4:    register_value = {live_s, full_s, 6'd0, last_tag};
      4'd5:    register_value = {first_tag, gap_count};
      4'd6:    register_value[7:0] = key_min;
      4'd7:    register_value = STEPPING;
      default: register_value = 16'd0;
    endcase
  end

  // edge 2
  ptc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (readback_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    register_s2 <= register_value;
  end

  // edge 3
  assign road_byte = road_s2[8*header_s2[27:24] +: 8];

  ptc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (readback_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    if (header_s2[31]) begin
      readback_word_s3 <= {header_s2, register_s2};
    end else begin
      readback_word_s3 <= {header_s2, 8'd0, road_byte};
    end
  end

endmodule
