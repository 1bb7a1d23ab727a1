module fifo_proof (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        link_out_ready
);

  logic started = 1'b0;

  icr_fifo fifo (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (),
    .wr_data       (wr_data),
    .wr_flushing   (),
    .discard_valid (),
    .discard_count (),
    .link_out_valid(),
    .link_out_ready(link_out_ready),
    .link_out_data ()
  );

  // SHADOW
  // Loads at every edge of the write region clock, as before its own gate
  logic [63:0] write_data_shadow;

  // ASSUMPTIONS
  // The core reset is asserted before the first core edge and is free after
  // it. The link clock, its reset, scan_en and every other input are free
  // at every step.
  // ram_write takes no reset, so port A may write the data register's
  // power-up value at the first edge. The shadow starts with that value.
  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
      assume (write_data_shadow == fifo.ram_write_data);
    end
  end

  always_ff @(posedge fifo.write_clock) begin
    write_data_shadow <= wr_data;
  end

  // READER
  // Port A writes the data register at an edge with ram_write set (men and wen)
  always_comb begin
    if (fifo.ram_write) begin
      write_data_taken: assert (fifo.ram_write_data == write_data_shadow);
    end
  end

endmodule
