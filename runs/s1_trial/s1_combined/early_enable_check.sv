module icr_early_enable_check;
  timeunit 1ns;
  timeprecision 1ps;

  bit armed = 0;
  int unsigned compared = 0;

  always @(negedge icr_tb.dut.core_reset_n) begin
    armed = 1;
  end

  // Each registered enable must equal, before every clk_core edge, the same-cycle enable that it replaces.
  always @(posedge icr_tb.clk_core) begin
    if (armed && icr_tb.dut.core_reset_n === 1'b1) begin
      compared++;
      if (icr_tb.dut.sequencer.occupancy_open !== (icr_tb.dut.sequencer.close_b_valid
          && (icr_tb.dut.sequencer.occupancy[icr_tb.dut.sequencer.close_b_row] != icr_tb.dut.sequencer.write_b)))
        $error("early enable: occupancy_open differs");
      if (icr_tb.dut.retire.retire_open !== (icr_tb.dut.retire.retire_load || icr_tb.dut.retire.words_left != '0
          || icr_tb.dut.retire.queue_count != 3'd0))
        $error("early enable: retire_open differs");
      if (icr_tb.dut.sequencer.close_open !== (icr_tb.dut.sequencer.close_a_valid || icr_tb.dut.sequencer.close_b_valid
          || icr_tb.dut.sequencer.write_phase || icr_tb.dut.sequencer.read_phase || icr_tb.dut.sequencer.pending_last))
        $error("early enable: close_open differs");
      if (icr_tb.dut.window.fill_gate !== icr_tb.dut.window.fill_strobe)
        $error("early enable: fill_gate differs");
      if (icr_tb.dut.head_event !== (icr_tb.dut.head_valid && icr_tb.dut.head_data[9:0] != 10'd0))
        $error("early enable: head_event differs");
    end
  end

  // The phase gate takes the issuing close's read in its own cycle, so the registered part must equal the rest of the
  // enable and the two together the whole.
  for (genvar tile = 0; tile < 8; tile++) begin : banks
    always @(posedge icr_tb.clk_core) begin
      if (armed && icr_tb.dut.core_reset_n === 1'b1) begin
        if (icr_tb.dut.banks[tile].bank.phase_open !== (icr_tb.dut.sequencer.load_a || icr_tb.dut.sequencer.write_phase
                                                        || icr_tb.dut.banks[tile].bank.enable))
          $error("early enable: bank %0d phase_open differs", tile);
        if (icr_tb.dut.banks[tile].bank.phase_gate.enable !== (icr_tb.dut.banks[tile].bank.enable_next
                                                              || icr_tb.dut.banks[tile].bank.enable))
          $error("early enable: bank %0d phase gate enable differs", tile);
      end
    end
  end

  final $display("EARLY CHECK %0d edges compared", compared);
endmodule

bind icr_tb icr_early_enable_check early_enable_check ();
