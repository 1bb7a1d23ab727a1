// Bank of one tile with its macro control registers, read capture and region gate.
module icr_bank
  import icr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable_next,     // region clock needed at the edge after next
  input  logic                  load_read_next,  // the edge after next loads the read
  input  logic [7:0]            read_address,
  input  logic                  read_enable,
  input  logic                  load_write_next, // the edge after next loads the write
  input  logic [7:0]            write_address,
  input  logic                  write_enable,
  input  logic [BANK_WIDTH-1:0] write_data,
  output logic [BANK_WIDTH-1:0] capture_data
);

  logic                  enable;
  logic                  load_read;
  logic                  load_write;
  logic                  phase_clock;
  logic                  bank_clock;
  logic                  control_clock;
  logic                  data_clock;
  logic                  capture_clock;
  logic [7:0]            address;
  logic                  memory_enable;
  logic                  write;
  logic                  read;
  logic [BANK_WIDTH-1:0] data;
  logic [BANK_WIDTH-1:0] read_data;

  // REGION GATE
  // The enable and phase flops sit beside the gate, away from the sequencer,
  // so that the gate and the wide register loads see short paths.
  // Their own gate is open while the enable is set or about to be set. The
  // sequencer sets a phase only with the enable, so no flop changes at an
  // edge that this gate holds back.
  icr_clock_gate phase_gate (
    .clk        (clk),
    .enable     (enable_next || enable),
    .test_enable(scan_en),
    .gclk       (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      load_read  <= 1'b0;
      load_write <= 1'b0;
    end else begin
      enable     <= enable_next;
      load_read  <= load_read_next;
      load_write <= load_write_next;
    end
  end

  icr_clock_gate bank_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gclk       (bank_clock)
  );

  // MACRO CONTROL
  // These registers are never reset: a reset edge near a macro clock edge
  // could corrupt the access. An access cut short by a core reset may be
  // repeated at the next first edge, which is harmless because the reset
  // also clears the occupancy map.
  icr_clock_gate control_gate (
    .clk        (bank_clock),
    .enable     (load_read || load_write),
    .test_enable(scan_en),
    .gclk       (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (load_read) begin
      address <= read_address;
      write   <= 1'b0;
      read    <= 1'b1;
    end else begin
      address <= write_address;
      write   <= 1'b1;
      read    <= 1'b0;
    end
  end

  // Memory enable, for one edge
  always_ff @(posedge bank_clock) begin
    if (load_read) begin
      memory_enable <= read_enable;
    end else if (load_write) begin
      memory_enable <= write_enable;
    end else begin
      memory_enable <= 1'b0;
    end
  end

  // Write data
  icr_clock_gate data_gate (
    .clk        (bank_clock),
    .enable     (load_read),
    .test_enable(scan_en),
    .gclk       (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= write_data;
  end

  icr_bank_ram storage (
    .clk (bank_clock),
    .men (memory_enable),
    .wen (write),
    .ren (read),
    .addr(address),
    .din (data),
    .dout(read_data)
  );

  // READ CAPTURE
  // The macro's data arrives late in the cycle, so it goes straight into
  // these flops with no logic in between.
  // Only the last edge of an access, the one after the read, is captured.
  // The window takes the capture at the first edge of a later close, so
  // the first two edges' loads were never read.
  icr_clock_gate capture_gate (
    .clk        (bank_clock),
    .enable     (enable && !load_read && !load_write),
    .test_enable(scan_en),
    .gclk       (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= read_data;
  end

endmodule
