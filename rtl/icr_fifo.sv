// Dual-clock output FIFO from clk_core to the link, with a flush on a reset of either side.
module icr_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  output logic        wr_flushing,
  output logic        discard_valid,
  output logic [8:0]  discard_count,
  output logic        link_out_valid,
  input  logic        link_out_ready,
  output logic [63:0] link_out_data
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  typedef enum logic [2:0] {
    WRITE_RUN,
    WRITE_HOLD,
    WRITE_COUNT,
    WRITE_WAIT,
    WRITE_ZERO,
    WRITE_SETTLE,
    WRITE_RELEASE
  } write_state_t;

  typedef enum logic [2:0] {
    READ_WAIT,
    READ_RUN,
    READ_STOP,
    READ_ZERO,
    READ_SETTLE,
    READ_ACKNOWLEDGE
  } read_state_t;

  // CROSSING SIGNALS
  logic       flush_request;      // clk_core, held from a core reset or a link request to the end of the flush
  logic       flush_acknowledge;  // clk_link, the link side has stopped and zeroed its pointers
  logic       link_request;       // clk_link, set by a link reset until the flush is acknowledged
  logic [8:0] write_gray;         // clk_core, words written
  logic [8:0] taken_gray;         // clk_link, words taken at the port

  // ===========================================================================
  // WRITE SIDE (clk_core)
  // ===========================================================================

  write_state_t write_state;
  write_state_t write_state_next;
  logic         acknowledge_sync;
  logic         link_request_sync;
  logic [8:0]   taken_gray_sync;
  logic [8:0]   taken_copy;
  logic         write_zero;
  logic         write_clock;
  logic         write_clock_enable;
  logic         discard_clock;
  logic         write_data_clock;
  logic         ram_write;
  logic [63:0]  ram_write_data;
  logic [8:0]   write_pointer;
  logic [8:0]   write_pointer_next;
  logic [8:0]   committed_next;
  logic         full_next;
  logic         write_accept;

  // Synchronizers
  icr_sync #(.WIDTH(2)) write_level_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    ({flush_acknowledge, link_request}),
    .q    ({acknowledge_sync, link_request_sync})
  );

  // Pointer copies take no reset, so that a reset never shows a false pointer
  // to logic still running. A side uses its copy only after a flush has
  // zeroed both pointers.
  icr_sync #(.WIDTH(9)) taken_pointer_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (taken_gray),
    .q    (taken_gray_sync)
  );

  assign taken_copy = from_gray(taken_gray_sync);

  // Flush sequencer
  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_RUN:     if (link_request_sync) write_state_next = WRITE_HOLD;
      WRITE_HOLD:    write_state_next = WRITE_COUNT;
      WRITE_COUNT:   write_state_next = WRITE_WAIT;
      WRITE_WAIT:    if (acknowledge_sync) write_state_next = WRITE_ZERO;
      WRITE_ZERO:    write_state_next = WRITE_SETTLE;
      WRITE_SETTLE:  write_state_next = WRITE_RELEASE;
      WRITE_RELEASE: begin
        if (!acknowledge_sync && link_request_sync) begin
          write_state_next = WRITE_HOLD;
        end else if (!acknowledge_sync) begin
          write_state_next = WRITE_RUN;
        end
      end
      default:       write_state_next = WRITE_WAIT;
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_state   <= WRITE_WAIT;
      flush_request <= 1'b1;
      write_zero    <= 1'b0;
      wr_flushing   <= 1'b1;
      wr_ready      <= 1'b0;
    end else begin
      write_state   <= write_state_next;
      flush_request <= (write_state_next == WRITE_WAIT) || (write_state_next == WRITE_ZERO) || (write_state_next == WRITE_SETTLE);
      write_zero    <= (write_state_next == WRITE_ZERO);
      wr_flushing   <= (write_state_next != WRITE_RUN);
      wr_ready      <= (write_state_next == WRITE_RUN) && !full_next;
    end
  end

  // Region FW clock gate
  assign write_clock_enable = wr_valid || ram_write || (write_state != WRITE_RUN);

  icr_clock_gate write_gate (
    .clk        (clk_core),
    .enable     (write_clock_enable),
    .test_enable(scan_en),
    .gclk       (write_clock)
  );

  // Write pointer and macro port A
  assign write_accept       = wr_valid && wr_ready;
  assign write_pointer_next = write_zero ? 9'd0 : write_pointer + {8'd0, ram_write};
  assign committed_next     = write_pointer_next + {8'd0, write_accept};
  assign full_next          = (committed_next == {~taken_copy[8], taken_copy[7:0]});

  always_ff @(posedge write_clock) begin
    ram_write      <= write_accept;
    write_pointer  <= write_pointer_next;
    if (write_zero) begin
      write_gray <= 9'd0;
    end else if (ram_write) begin
      write_gray <= to_gray(write_pointer + 9'd1);
    end
  end

  // Port A takes the data only at an edge with ram_write set, so the data
  // register loads only the word accepted with it.
  icr_clock_gate write_data_gate (
    .clk        (write_clock),
    .enable     (write_accept),
    .test_enable(scan_en),
    .gclk       (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    ram_write_data <= wr_data;
  end

  // Discard report
  always_ff @(posedge write_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      discard_valid <= 1'b0;
    end else begin
      discard_valid <= (write_state == WRITE_COUNT);
    end
  end

  icr_clock_gate discard_gate (
    .clk        (write_clock),
    .enable     (write_state == WRITE_COUNT),
    .test_enable(scan_en),
    .gclk       (discard_clock)
  );

  always_ff @(posedge discard_clock) begin
    discard_count <= write_pointer - taken_copy;
  end

  // ===========================================================================
  // READ SIDE (clk_link)
  // ===========================================================================

  read_state_t read_state;
  read_state_t read_state_next;
  logic        request_sync;
  logic [8:0]  write_gray_sync;
  logic [8:0]  written_copy;
  logic        read_zero;
  logic        read_running;
  logic        read_clock;
  logic        read_clock_enable;
  logic        ram_read;
  logic        ram_read_next;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic        word_available;
  logic [63:0] ram_read_data;
  logic        held_valid;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_clock;
  logic        port_orphan;
  logic        port_keep;
  logic        port_transfer;
  logic        port_count;
  logic [2:0]  words_after;
  logic [8:0]  taken_count;

  // Synchronizers
  icr_sync #(.WIDTH(1)) read_level_sync (
    .clk  (clk_link),
    .rst_n(rst_link_n),
    .d    (flush_request),
    .q    (request_sync)
  );

  icr_sync #(.WIDTH(9)) write_pointer_sync (
    .clk  (clk_link),
    .rst_n(1'b1),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  assign written_copy = from_gray(write_gray_sync);

  // Flush responder
  always_comb begin
    read_state_next = read_state;
    case (read_state)
      READ_WAIT:        if (request_sync) read_state_next = READ_STOP;
      READ_RUN:         if (request_sync) read_state_next = READ_STOP;
      READ_STOP:        read_state_next = READ_ZERO;
      READ_ZERO:        read_state_next = READ_SETTLE;
      READ_SETTLE:      read_state_next = READ_ACKNOWLEDGE;
      READ_ACKNOWLEDGE: if (!request_sync) read_state_next = READ_RUN;
      default:          read_state_next = READ_WAIT;
    endcase
  end

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_state        <= READ_WAIT;
      link_request      <= 1'b1;
      flush_acknowledge <= 1'b0;
      read_zero         <= 1'b0;
    end else begin
      read_state        <= read_state_next;
      link_request      <= link_request && (read_state_next != READ_ACKNOWLEDGE);
      flush_acknowledge <= (read_state_next == READ_ACKNOWLEDGE);
      read_zero         <= (read_state_next == READ_ZERO);
    end
  end

  assign read_running = (read_state == READ_RUN);

  // Link clock gate, open while words are on their way
  assign read_clock_enable = !read_running || word_available || link_out_valid || spare_valid || held_valid || ram_read;

  icr_clock_gate read_gate (
    .clk        (clk_link),
    .enable     (read_clock_enable),
    .test_enable(scan_en),
    .gclk       (read_clock)
  );

  // Read-ahead from macro port B
  assign read_pointer_next = read_zero ? 9'd0 : read_pointer + {8'd0, ram_read};
  assign word_available    = (written_copy != read_pointer_next);

  // link_out_ready reaches only flop inputs through a few gates
  assign port_keep     = link_out_valid && !link_out_ready;
  assign port_transfer = link_out_valid && link_out_ready;
  assign port_count    = port_transfer && read_running && !port_orphan;
  // Words held after this edge, a landing read included
  assign words_after   = {2'd0, port_keep} + {2'd0, spare_valid} + {2'd0, held_valid} + {2'd0, ram_read};
  assign ram_read_next = read_running && word_available && (words_after <= 3'd2);

  always_ff @(posedge read_clock) begin
    ram_read     <= ram_read_next;
    read_pointer <= read_pointer_next;
  end

  // Taken pointer
  always_ff @(posedge read_clock) begin
    if (read_zero) begin
      taken_count <= 9'd0;
      taken_gray  <= 9'd0;
    end else if (port_count) begin
      taken_count <= taken_count + 9'd1;
      taken_gray  <= to_gray(taken_count + 9'd1);
    end
  end

  // OUTPUT REGISTERS
  // The port word is the oldest, then the spare word, then the word held at
  // the macro output, which the macro keeps until its next read.
  always_ff @(posedge read_clock or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_out_valid <= 1'b0;
      spare_valid    <= 1'b0;
      held_valid     <= 1'b0;
    end else if (read_running) begin
      link_out_valid <= port_keep || spare_valid || held_valid;
      spare_valid    <= port_keep ? (spare_valid || held_valid) : (spare_valid && held_valid);
      held_valid     <= ram_read || (held_valid && port_keep && spare_valid);
    end else begin
      link_out_valid <= port_keep;
      spare_valid    <= 1'b0;
      held_valid     <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (!port_keep) begin
      link_out_data <= spare_valid ? spare_data : ram_read_data;
    end
  end

  icr_clock_gate spare_gate (
    .clk        (read_clock),
    .enable     (port_keep != spare_valid),
    .test_enable(scan_en),
    .gclk       (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= ram_read_data;
  end

  // A word left on the port by a core flush is sent but not counted
  always_ff @(posedge read_clock) begin
    port_orphan <= port_keep && (port_orphan || !read_running);
  end

  // ===========================================================================
  // STORAGE
  // ===========================================================================

  icr_fifo_ram storage (
    .clk_a (write_clock),
    .a_men (ram_write),
    .a_wen (ram_write),
    .a_addr(write_pointer[7:0]),
    .a_din (ram_write_data),
    .clk_b (read_clock),
    .b_men (ram_read),
    .b_ren (ram_read),
    .b_addr(read_pointer[7:0]),
    .b_dout(ram_read_data)
  );

endmodule
