module reset_known_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real LINK_HALF = 5.0;
  localparam real RING_HALF = 25.0;
  localparam real ASSERT_NS = 200.0;
  localparam real SETTLE_NS = 2000.0;    // after the last release, forty clk_ring cycles
  localparam real WATCH_NS = 2000.0;

  logic        clk_core = 0;
  logic        clk_link = 0;
  logic        clk_ring = 0;
  logic        rst_core_n = 1;
  logic        rst_link_n = 1;
  logic        rst_ring_n = 1;
  logic        evt_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        ring_in_valid = 0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [7:0]  scan_out;

  icr dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_ring_n    (rst_ring_n),
    .evt_in_valid  (1'b0),
    .evt_in_ready  (evt_in_ready),
    .evt_in_data   (32'd0),
    .link_out_valid(link_out_valid),
    .link_out_ready(1'b1),
    .link_out_data (link_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Phase offsets keep the three clocks from lining up. clk_core takes the level's period from +period_ns.
  real core_half = 7.1428 / 2.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    #1.3;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(LINK_HALF) clk_link = ~clk_link;
  end

  initial begin
    #11.7;
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

  // RESETS
  // Each pin starts high and falls later, so that its flops see an asserting edge.
  real release_ns;

  initial begin
    #100.0;
    rst_core_n = 0;
    #3.1;
    rst_link_n = 0;
    #7.7;
    rst_ring_n = 0;
    #(ASSERT_NS);
    rst_ring_n = 1;
    #13.9;
    rst_core_n = 1;
    #4.4;
    rst_link_n = 1;
    release_ns = $realtime;
  end

  // REGISTER READS
  // Reads of FRAME and then ID at hop 0 once the outputs have settled. FRAME's answer holds every status bit of
  // the register, so a status flop that its reset misses shows as an unknown answer. ID's answer holds the revision
  // bits, which every metal revision moves to other ties, so a bit left without its tie shows the same way.
  localparam logic [7:0] ADDRESS_FRAME = 8'h06;
  localparam logic [7:0] ADDRESS_ID    = 8'h07;
  logic [31:0] frame_answer;
  logic [31:0] id_answer;
  int          answers = 0;

  task automatic read_register(logic [7:0] address);
    @(negedge clk_ring);
    ring_in_data  = {4'd0, 1'b0, 1'b0, 2'b00, address, 16'd0};
    ring_in_valid = 1;
    @(negedge clk_ring);
    ring_in_valid = 0;
    ring_in_data  = '0;
  endtask

  initial begin
    wait (release_ns > 0.0);
    #(SETTLE_NS);
    read_register(ADDRESS_FRAME);
    repeat (3) @(negedge clk_ring);
    read_register(ADDRESS_ID);
  end

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (answers == 0) frame_answer = ring_out_data;
      if (answers == 1) id_answer = ring_out_data;
      answers++;
    end
  end

  // WATCH
  string names [4] = '{"evt_in_ready", "link_out_valid", "ring_out_valid", "scan_out"};
  real   last_unknown [4] = '{0.0, 0.0, 0.0, 0.0};
  int    samples = 0;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(evt_in_ready);
      1: return $isunknown(link_out_valid);
      2: return $isunknown(ring_out_valid);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // Sampled a quarter period after every clk_core edge, between the clocks' edges
  always @(clk_core) begin
    #(core_half / 2.0);
    samples++;
    for (int index = 0; index < 4; index++) begin
      if (unknown(index)) last_unknown[index] = $realtime;
    end
  end

  initial begin
    bit    failed;
    real   known_after;
    string values;
    wait (release_ns > 0.0);
    #(SETTLE_NS + WATCH_NS);
    for (int index = 0; index < 4; index++) begin
      if (unknown(index)) last_unknown[index] = $realtime;
    end
    failed = 0;
    known_after = 0.0;
    for (int index = 0; index < 4; index++) begin
      if (last_unknown[index] > release_ns + SETTLE_NS) begin
        $display("  %s unknown at %0.1f ns, %0.1f ns after the last release", names[index], last_unknown[index],
                 last_unknown[index] - release_ns);
        failed = 1;
      end
      if (last_unknown[index] - release_ns > known_after) known_after = last_unknown[index] - release_ns;
    end
    if (answers < 1 || $isunknown(frame_answer)) begin
      $display("  the answer to a read of FRAME is %s (%h)", answers < 1 ? "missing" : "unknown", frame_answer);
      failed = 1;
    end
    if (answers < 2 || $isunknown(id_answer)) begin
      $display("  the answer to a read of ID is %s (%h)", answers < 2 ? "missing" : "unknown", id_answer);
      failed = 1;
    end
    values = $sformatf("evt_in_ready %b, link_out_valid %b, ring_out_valid %b, scan_out %b, FRAME answer %h, ID answer %h",
                       evt_in_ready, link_out_valid, ring_out_valid, scan_out, frame_answer, id_answer);
    if (failed || samples == 0) begin
      $display("FAIL reset_sim: a control output is unknown after reset (%s)", values);
      $error("control output unknown");
    end else begin
      $display("PASS reset_sim: no control output unknown in the %0.0f ns watched, last unknown %0.1f ns after the last release, FRAME and ID read back known (%s)",
               WATCH_NS, known_after, values);
    end
    $finish;
  end

endmodule
