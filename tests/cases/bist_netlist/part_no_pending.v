// ----------------------------------------------------------------------------
// part_no_pending.v : lsu_part without its pending-element macro
// ----------------------------------------------------------------------------
module lsu_part (clk_core);
  input clk_core;

  fakeregfile_64x64 \g_staging[0].u_staging.u_macro  ();
  fakeregfile_64x64 \g_staging[1].u_staging.u_macro  ();
  fakeregfile_64x64 \g_staging[2].u_staging.u_macro  ();
  fakeregfile_64x64 \g_staging[3].u_staging.u_macro  ();
endmodule
