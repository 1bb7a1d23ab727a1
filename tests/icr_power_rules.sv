module icr_power_rules;
  timeunit 1ns;
  timeprecision 1ps;

  // ARMING
  // The rules hold once clk_core has been reset, because the start state is arbitrary.
  bit armed = 0;

  always @(negedge icr_tb.dut.core_reset_n) begin
    armed = 1;
  end

  // MARKERS
  marker_keeps_gather: assert property (
    @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
    (icr_tb.dut.event_input.port_load && icr_tb.dut.event_input.port_next[9:0] == 10'd0)
    |=> $stable({icr_tb.dut.event_input.head_data[23:16], icr_tb.dut.event_input.head_even,
                 icr_tb.dut.event_input.head_odd, icr_tb.dut.event_input.gather_row}))
    else $error("a marker loaded the column, tile pair or gather row of the port register");

  // RETIRE GATE
  retire_gate_shut: assert property (
    @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
    (!(icr_tb.dut.retire.load && icr_tb.dut.retire.load_valid) && icr_tb.dut.retire.words_left == '0
     && icr_tb.dut.retire.queue_count == 3'd0)
    |-> !icr_tb.dut.retire.retire_gate.enable)
    else $error("the retire gate is open with no row loading, no word left and the queue empty");

  // BANK WRITES
  // The macro writes at a clk_core edge when its gate enable, memory enable and write are set. The first access after
  // a core reset may repeat one that the reset cut short, with the occupancy map already cleared.
  for (genvar tile = 0; tile < 8; tile++) begin : banks
    bit repeat_allowed = 1;

    always @(posedge icr_tb.clk_core or negedge icr_tb.dut.core_reset_n) begin
      if (!icr_tb.dut.core_reset_n) begin
        repeat_allowed <= 1;
      end else if (icr_tb.dut.banks[tile].bank.enable) begin
        repeat_allowed <= 0;
      end
    end

    write_of_occupied_row: assert property (
      @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
      (icr_tb.dut.banks[tile].bank.enable && icr_tb.dut.banks[tile].bank.memory_enable
       && icr_tb.dut.banks[tile].bank.write && !repeat_allowed)
      |-> icr_tb.dut.sequencer.occupancy[icr_tb.dut.banks[tile].bank.address])
      else $error("bank %0d wrote address %0d, a row that closed with no kept events", tile,
                  icr_tb.dut.banks[tile].bank.address);
  end

  // BANK GATES
  // A bank's gate passes only edges C to C + 2 of a close, C being the edge at which the close takes effect.
  for (genvar tile = 0; tile < 8; tile++) begin : bank_gates
    bank_gate_in_close: assert property (
      @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
      icr_tb.dut.banks[tile].bank.enable
      |-> (icr_tb.dut.sequencer.close_b_valid || $past(icr_tb.dut.sequencer.close_b_valid)
           || $past(icr_tb.dut.sequencer.close_b_valid, 2)))
      else $error("bank %0d gate open with no close at this edge or the two before", tile);
  end

  // LINK GATE
  // The read side's gate passes an edge only during a flush, or while a word is available, held or on its way.
  bit link_armed = 0;

  always @(negedge icr_tb.dut.link_reset_n) begin
    link_armed = 1;
  end

  link_gate_shut: assert property (
    @(posedge icr_tb.dut.output_fifo.read_clock) disable iff (!link_armed || !icr_tb.dut.link_reset_n)
    icr_tb.scan_en || !icr_tb.dut.output_fifo.read_running || icr_tb.dut.output_fifo.word_available
    || icr_tb.dut.output_fifo.link_out_valid || icr_tb.dut.output_fifo.spare_valid
    || icr_tb.dut.output_fifo.held_valid || icr_tb.dut.output_fifo.ram_read)
    else $error("the link gate passed an edge with no flush and no word available, held or on its way");

endmodule

bind icr_tb icr_power_rules power_rules ();
