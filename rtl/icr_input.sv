// Event port register, skid buffer and open row tracking.
module icr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,           // core is up, the port may open
  input  logic        evt_in_valid,
  output logic        evt_in_ready,
  input  logic [31:0] evt_in_data,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [1:0]  head_even,        // even tile of columns c-1..c+1, halved
  output logic [1:0]  head_odd,         // odd tile of columns c-1..c+1, halved
  output logic [1:0]  gather_row,       // row of the newest event, low bits
  output logic        close_needed,     // head beat lies beyond the open row
  output logic        close_rides,      // head beat opens the row after the next close
  output logic [7:0]  open_row,
  output logic [5:0]  open_tag,
  input  logic        issue_beat,
  input  logic        issue_close,
  output logic        frame_start
);

  logic        transfer;
  logic        port_free;
  logic        port_load;
  logic [31:0] port_next;
  logic        port_event;
  logic [2:0]  tile_next;
  logic        first_column;
  logic        last_column;
  logic        skid_load;
  logic        port_valid_next;
  logic        skid_valid_next;
  logic        port_clock;

  logic        input_clock;
  logic        skid_clock;
  logic        skid_valid;
  logic [31:0] skid_data;

  logic        frame_open;
  logic        row_clock;
  logic        beat_seen;
  logic [7:0]  head_row;
  logic [5:0]  head_tag;
  logic        last_row;
  logic [7:0]  next_row;
  logic [5:0]  next_tag;

  // PORT REGISTER
  // The port register always holds the oldest beat, so the gather reads it
  // with no mux in front. A newer beat waits in the skid register.
  assign transfer        = evt_in_valid && evt_in_ready;
  assign port_free       = !head_valid || issue_beat;
  assign port_load       = port_free && (skid_valid || transfer);
  assign port_next       = skid_valid ? skid_data : evt_in_data;
  assign port_valid_next = port_free ? (skid_valid || transfer) : 1'b1;
  assign skid_valid_next = port_free ? (skid_valid && transfer) : (skid_valid || transfer);

  // Ready is a flop, so the port opens only while a beat on its way still
  // finds room with nothing issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      evt_in_ready <= 1'b0;
    end else begin
      head_valid   <= port_valid_next;
      evt_in_ready <= enable && !(port_valid_next && skid_valid_next);
    end
  end

  // The tiles of the column window are decoded on the way in, to keep the
  // decode out of the gather path. Columns c-1..c+1 touch tile t and at most
  // one neighbor, so one even and one odd tile cover them. A neighbor outside
  // the sensor gets an index that no column matches.
  assign tile_next    = port_next[23:21];
  assign first_column = (port_next[20:16] == 5'd0);
  assign last_column  = (port_next[20:16] == 5'd31);

  // FRAME START
  // A beat opens a new frame when its tag differs from the beat before it or
  // its row lies lower. The configuration switches as that beat becomes the
  // oldest, so every older beat has gathered with the old values and this one
  // gathers with the new ones.
  assign frame_start = port_load && (!beat_seen || (port_next[15:10] != head_data[15:10])
                                     || (port_next[31:24] < head_data[31:24]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_seen <= 1'b0;
    end else if (port_load) begin
      beat_seen <= 1'b1;
    end
  end

  // A marker loads only its row, tag and zero charge. Its column and the
  // gather select keep the last event's, so that the gather read and S1
  // stay still for beats that carry no event.
  assign port_event = (port_next[9:0] != 10'd0);

  // The data flops take an edge only at a port load. Ready, the head's
  // valid and the beat flag stay on the ungated clock, because they change
  // at edges where no beat arrives.
  icr_clock_gate port_gate (
    .clk        (clk),
    .enable     (port_load),
    .test_enable(scan_en),
    .gclk       (port_clock)
  );

  always_ff @(posedge port_clock) begin
    head_data[31:24] <= port_next[31:24];
    head_data[15:0]  <= port_next[15:0];
    if (port_event) begin
      head_data[23:16] <= port_next[23:16];
      head_even        <= tile_next[0] ? tile_next[2:1] + 2'(last_column) : tile_next[2:1];
      head_odd         <= tile_next[0] ? tile_next[2:1] : tile_next[2:1] - 2'(first_column);
      gather_row       <= port_next[25:24];
    end
  end

  // SKID REGISTER
  icr_clock_gate input_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gclk       (input_clock)
  );

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  assign skid_load = transfer && (skid_valid || !port_free);

  icr_clock_gate skid_gate (
    .clk        (input_clock),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gclk       (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= evt_in_data;
  end

  // ROW AND FRAME TRACKING
  assign head_row     = head_data[31:24];
  assign head_tag     = head_data[15:10];
  assign last_row     = (open_row == 8'd255);
  assign next_row     = open_row + 8'd1;
  assign next_tag     = last_row ? head_tag : open_tag;
  assign close_needed = frame_open && ((head_row != open_row) || (head_tag != open_tag));
  assign close_rides  = (head_row == next_row) && (head_tag == next_tag);

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (issue_beat) begin
      frame_open <= 1'b1;
    end
  end

  icr_clock_gate row_gate (
    .clk        (input_clock),
    .enable     (issue_close || (issue_beat && !frame_open)),
    .test_enable(scan_en),
    .gclk       (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      open_row <= 8'd0;
      open_tag <= 6'd0;
    end else if (issue_close) begin
      open_row <= next_row;
      open_tag <= next_tag;
    end else begin
      open_row <= head_row;
      open_tag <= head_tag;
    end
  end

endmodule
