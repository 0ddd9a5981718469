// ----------------------------------------------------------------------
// fb_taps_192.sv    Second top for a feedback length of 192
// ----------------------------------------------------------------------

module fb_taps_192;

  defparam tb_extra.dut.u_core.FB_TAPS = 192;

  initial
    $display("fb_taps_192: FB_TAPS %0d, kalman LAST_TAP %0d", tb_extra.dut.u_core.FB_TAPS,
             tb_extra.dut.u_core.u_kalman.LAST_TAP);

endmodule
