module power_dump;
  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "activity.vcd";
    end
    $dumpfile(path);
    $dumpvars(1, icr_tb.dut);
  end

endmodule
