module early_full_fault;

  initial begin
    wait (four_state_tb.released);
    force four_state_tb.dut.ref_full = 1'b1;
  end

endmodule

bind four_state_tb early_full_fault u_early_full ();
