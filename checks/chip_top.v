// Chip-level harness around the ptc timing model, for checks/model_check.tcl

module chip_top (clk_core, clk_link, core_in, core_out, link_in, link_out);
  input clk_core;
  input clk_link;
  input core_in;
  output core_out;
  input link_in;
  output link_out;

  wire core_valid;
  wire core_ready;
  wire link_valid;
  wire link_ready;

  // core domain
  sky130_fd_sc_hd__dfxtp_1 core_launch (.CLK(clk_core), .D(core_in), .Q(core_valid));
  sky130_fd_sc_hd__dfxtp_1 core_capture (.CLK(clk_core), .D(core_ready), .Q(core_out));

  // link domain
  sky130_fd_sc_hd__dfxtp_1 link_launch (.CLK(clk_link), .D(link_in), .Q(link_valid));
  sky130_fd_sc_hd__dfxtp_1 link_capture (.CLK(clk_link), .D(link_ready), .Q(link_out));

  ptc u_ptc (
    .clk_core(clk_core),
    .clk_link(clk_link),
    .clu_valid(core_valid),
    .clu_ready(core_ready),
    .hit_valid(link_valid),
    .hit_ready(link_ready)
  );
endmodule
