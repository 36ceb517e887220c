// Revision B's logic in front of the 78 MHz layout's gates
//
// Each input ending in _a is the existing net that a register's D pin or a trigger word gate
// reads today; the matching output takes its place. Register write and read, the sideband
// carry and the force to the no-match word are the only changes of revision B.
module ptc_key_min_patch (
  input  logic       write_s0,
  input  logic [3:0] address_s0,
  input  logic [7:0] data_s0,
  input  logic [7:0] key_min,
  output logic [7:0] key_min_next,

  input  logic [3:0] address_s1,
  input  logic [7:0] register_value_a,
  output logic [7:0] register_value,

  input  logic       readback_s3,
  input  logic [7:0] key_min_s3,
  input  logic [7:0] side_a,
  output logic [7:0] side,

  input  logic [7:0] key_min_s8,
  input  logic [7:0] key_s8,
  input  logic [3:0] road_s8,
  input  logic [4:0] bin_s8,
  input  logic       ambiguous_s8,
  output logic [7:0] key,
  output logic [3:0] road,
  output logic [4:0] bin,
  output logic       ambiguous
);

  logic below_key_min;

  // register write and read at address 6
  assign key_min_next   = write_s0 && address_s0 == 4'd6 ? data_s0 : key_min;
  assign register_value = register_value_a | ({8{address_s1 == 4'd6}} & key_min);

  // sideband bits 13:6 of a cluster
  assign side = side_a | ({8{!readback_s3}} & key_min_s3);

  // no-match word below KEY_MIN
  assign below_key_min = key_s8 < key_min_s8;
  assign key           = below_key_min ? 8'd0 : key_s8;
  assign road          = below_key_min ? 4'd0 : road_s8;
  assign bin           = below_key_min ? 5'd0 : bin_s8;
  assign ambiguous     = below_key_min ? 1'b0 : ambiguous_s8;

endmodule
