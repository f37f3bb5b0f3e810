// ----------------------------------------------------------------------------
// macro_top.v : lsu_top macro instances for the group map
// ----------------------------------------------------------------------------
module lsu_top (clk_core);
  input clk_core;

  fakeram_256x128 \u_desc.u_ram.u_macro  ();
  fakeregfile_128x64 \u_sbuf.g_macro[0].u_mem.u_macro  ();
  fakeregfile_128x64 \u_sbuf.g_macro[1].u_mem.u_macro  ();
  fakeregfile_128x64 \u_sbuf.g_macro[2].u_mem.u_macro  ();
  fakeregfile_128x64 \u_sbuf.g_macro[3].u_mem.u_macro  ();

  lsu_part u_part0 (.clk_core(clk_core));
  lsu_part u_part1 (.clk_core(clk_core));
  lsu_part u_part2 (.clk_core(clk_core));
  lsu_part u_part3 (.clk_core(clk_core));
endmodule
