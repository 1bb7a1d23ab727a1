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
  logic                  bank_clock;
  logic [7:0]            address;
  logic                  memory_enable;
  logic                  write;
  logic                  read;
  logic [BANK_WIDTH-1:0] data;
  logic [BANK_WIDTH-1:0] read_data;

  // REGION GATE
  // The enable and phase flops sit beside the gate, away from the sequencer,
  // so that the gate and the wide register loads see short paths.
  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge bank_clock) begin
    if (load_read) begin
      address       <= read_address;
      memory_enable <= read_enable;
      write         <= 1'b0;
      read          <= 1'b1;
      data          <= write_data;
    end else if (load_write) begin
      address       <= write_address;
      memory_enable <= write_enable;
      write         <= 1'b1;
      read          <= 1'b0;
    end else begin
      memory_enable <= 1'b0;
    end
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
  always_ff @(posedge bank_clock) begin
    capture_data <= read_data;
  end

endmodule
