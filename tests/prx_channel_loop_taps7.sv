// Seven FFE taps in the loop bench's partition, for the runs that make gives a second top
module prx_channel_loop_taps7;
  defparam prx_channel_loop_tb.dut.FFE_TAPS = 7;
endmodule
