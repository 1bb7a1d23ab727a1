module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam int  EXTRA = 64;            // pattern bits beyond the chain length
  localparam real HALF_PERIOD = 20.0;    // 25 MHz shift clock

  logic        clk_core = 0;
  logic        clk_link = 0;
  logic        clk_ring = 0;
  logic [7:0]  scan_in = 'x;            // unknown until each pattern starts
  logic [7:0]  scan_out;
  logic        evt_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  // Resets stay released: test_mode takes each reset pin around its synchronizer
  icr dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_ring      (clk_ring),
    .rst_core_n    (1'b1),
    .rst_link_n    (1'b1),
    .rst_ring_n    (1'b1),
    .evt_in_valid  (1'b0),
    .evt_in_ready  (evt_in_ready),
    .evt_in_data   (32'd0),
    .link_out_valid(link_out_valid),
    .link_out_ready(1'b0),
    .link_out_data (link_out_data),
    .ring_in_valid (1'b0),
    .ring_in_data  (32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Every clock runs at the shift period from its own pin, each at its own phase
  initial begin
    #3.0;
    forever #(HALF_PERIOD) clk_core = ~clk_core;
  end

  initial begin
    #9.0;
    forever #(HALF_PERIOD) clk_link = ~clk_link;
  end

  initial begin
    #15.0;
    forever #(HALF_PERIOD) clk_ring = ~clk_ring;
  end

  // CHAINS
  int lengths [CHAINS];
  int spares [CHAINS];                   // spare flops among them
  int clocks [CHAINS];                   // 0 clk_core, 1 clk_link, 2 clk_ring
  int errors [CHAINS];
  int first_error [CHAINS];
  int done = 0;

  task automatic falling_edge(int clock);
    case (clock)
      0: @(negedge clk_core);
      1: @(negedge clk_link);
      default: @(negedge clk_ring);
    endcase
  endtask

  // Bit i is driven before rising edge i and is expected on scan_out before rising edge i + length.
  // Before that the output must still show the unknown start state, or the chain is shorter.
  task automatic shift_chain(int chain);
    int   length = lengths[chain];
    int   total = length + EXTRA;
    bit   pattern [];
    logic seen;
    pattern = new[total];
    for (int index = 0; index < total; index++) pattern[index] = $urandom_range(0, 1);
    for (int cycle = 0; cycle < total + length; cycle++) begin
      falling_edge(clocks[chain]);
      seen = scan_out[chain];
      if (cycle < length) begin
        if (seen !== 1'bx && errors[chain]++ == 0) first_error[chain] = cycle;
      end else if (cycle - length < total) begin
        if (seen !== pattern[cycle - length] && errors[chain]++ == 0) first_error[chain] = cycle;
      end
      scan_in[chain] = cycle < total ? pattern[cycle] : 1'b0;
    end
    done++;
  endtask

  initial begin
    int    failed;
    int    flops;
    int    spare_flops;
    string summary;
    failed = 0;
    flops = 0;
    spare_flops = 0;
    summary = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("clock%0d=%%d", chain), clocks[chain]) ||
          !$value$plusargs($sformatf("spares%0d=%%d", chain), spares[chain]) || lengths[chain] < 1) begin
        $display("FAIL scan_shift: no length, clock or spare count for chain %0d", chain);
        $error("missing chain arguments");
        $finish;
      end
      errors[chain] = 0;
      flops += lengths[chain];
      spare_flops += spares[chain];
    end
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        failed++;
        $display("  chain %0d (length %0d): %0d wrong samples, first at shift cycle %0d", chain, lengths[chain],
                 errors[chain], first_error[chain]);
      end
      summary = {summary, $sformatf(" %0d:%0d+%0d", chain, lengths[chain] - spares[chain], spares[chain])};
    end
    if (failed > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains lost or reordered the pattern (design and spare flops%s)", failed, CHAINS,
               summary);
      $error("scan shift failed");
    end else begin
      $display("PASS scan_shift: %0d chains, %0d flops of which %0d spares, each pattern of length + %0d bits arrived intact after exactly the chain length (design and spare flops%s)",
               CHAINS, flops, spare_flops, EXTRA, summary);
    end
    $finish;
  end

endmodule
