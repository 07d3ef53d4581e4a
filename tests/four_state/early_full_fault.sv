module early_full_fault;

  // The decision treats an unknown forward power as a failed pass, which clears the unknown
  // sums at the next pass, so the fault also takes every pass as good to let the words of the
  // unwritten reference reach the profile and the outputs.
  initial begin
    wait (four_state_tb.released);
    force four_state_tb.dut.ref_full = 1'b1;
    force four_state_tb.dut.u_corr.good = 1'b1;
  end

endmodule

bind four_state_tb early_full_fault u_early_full ();
