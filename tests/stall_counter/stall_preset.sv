// The value is forced over one clk edge and then released, so that the counter goes on from it.
module stall_preset;

  always @(posedge stall_counter_tb.sequence_strobe) begin
    if (stall_counter_tb.preset_request && !stall_counter_tb.preset_done) begin
      force stall_counter_tb.dut.u_core.stall_cycles = stall_counter_tb.preset_value;
      @(posedge stall_counter_tb.sequence_strobe);
      release stall_counter_tb.dut.u_core.stall_cycles;
      stall_counter_tb.preset_done = 1;
    end
  end

endmodule

bind stall_counter_tb stall_preset u_preset ();
