// Seven FFE taps in the study bench's partition, for the study's 7-tap runs
module prx_loop_study_taps7;
  defparam prx_loop_study_tb.FFE_TAPS = 7;
endmodule
