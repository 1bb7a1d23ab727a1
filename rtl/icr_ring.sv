// Register ring node with the register file and its handshakes to clk_core.
module icr_ring
  import icr_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        frame_start,
  output logic        cfg_merge_enable,
  output logic [9:0]  cfg_ceiling,
  output logic        cfg_ready,
  input  logic        snap_valid,
  input  logic [15:0] snap_merges,
  input  logic [15:0] snap_rehits,
  input  logic [15:0] snap_overflows,
  input  logic [15:0] snap_discards,
  input  logic [5:0]  snap_tag
);

  localparam logic [7:0]  ADDRESS_CONTROL   = 8'h00;
  localparam logic [7:0]  ADDRESS_CEILING   = 8'h01;
  localparam logic [7:0]  ADDRESS_MERGES    = 8'h02;
  localparam logic [7:0]  ADDRESS_REHITS    = 8'h03;
  localparam logic [7:0]  ADDRESS_OVERFLOWS = 8'h04;
  localparam logic [7:0]  ADDRESS_DISCARDS  = 8'h05;
  localparam logic [7:0]  ADDRESS_FRAME     = 8'h06;
  localparam logic [7:0]  ADDRESS_ID        = 8'h07;
  localparam logic [9:0]  CEILING_RESET     = 10'd600;

  // Block code 0x1C, ring depth in bits 7:4, metal revision in bits 3:0 (6 for revision 6)
  localparam logic [15:0] IDENTIFIER        = 16'h1C00 | 16'(RING_DEPTH << 4);
  localparam logic [3:0]  REVISION          = 4'd6;

  // CROSSING SIGNALS
  logic        config_request;      // clk_ring, config_data is stable while it is high
  logic [11:0] config_data;         // clk_ring, {fresh, merge enable, ceiling}
  logic        config_acknowledge;  // clk_core
  logic        fetch_request;       // clk_core, set by a core reset until a fresh transfer arrives
  logic        snapshot_request;    // clk_core, snapshot_data is stable while it is high
  logic [69:0] snapshot_data;       // clk_core, {merges, rehits, overflows, discards, tag}
  logic        snapshot_acknowledge; // clk_ring

  // ===========================================================================
  // RING SIDE (clk_ring)
  // ===========================================================================

  logic        config_acknowledge_sync;
  logic        fetch_sync;
  logic        snapshot_request_sync;
  logic [1:0]  settle_count;
  logic        settled;
  logic        control_merge_enable;
  logic [9:0]  ceiling;
  logic [15:0] merges;
  logic [15:0] rehits;
  logic [15:0] overflows;
  logic [15:0] discards;
  logic        frame_done;
  logic [5:0]  frame_tag;
  logic        config_dirty;
  logic        config_idle;
  logic        config_start;
  logic        snapshot_capture;
  logic        frame_new;           // a snapshot was written since FRAME was last read
  logic        frame_lost;          // a snapshot was overwritten before FRAME was read

  logic [3:0]  word_hop;
  logic        word_write;
  logic        word_response;
  logic [1:0]  word_reserved;
  logic [7:0]  word_address;
  logic        word_merge_enable;
  logic [9:0]  word_ceiling;
  logic        word_addressed;
  logic        write_control;
  logic        write_ceiling;
  logic        frame_select;
  logic        frame_clear;
  logic [15:0] register_value;
  logic [31:0] word_out;
  logic [3:0]  revision_value;

  icr_sync #(.WIDTH(3)) ring_level_sync (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    ({config_acknowledge, fetch_request, snapshot_request}),
    .q    ({config_acknowledge_sync, fetch_sync, snapshot_request_sync})
  );

  // The synchronizers read 0 for two cycles after a reset, so both
  // handshakes wait until they show the other side's true levels.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd3);

  // Word fields
  assign word_hop      = ring_in_data[31:28];
  assign word_write    = ring_in_data[27];
  assign word_response = ring_in_data[26];
  assign word_reserved = ring_in_data[25:24];
  assign word_address  = ring_in_data[23:16];

  assign word_merge_enable = ring_in_data[0];
  assign word_ceiling      = ring_in_data[9:0];

  assign word_addressed = ring_in_valid && !word_response && (word_hop == 4'd0);
  assign write_control  = word_addressed && word_write && (word_address == ADDRESS_CONTROL);
  assign write_ceiling  = word_addressed && word_write && (word_address == ADDRESS_CEILING);

  // A write to FRAME is answered with both status bits and clears neither.
  assign frame_select = word_addressed && (word_address == ADDRESS_FRAME);
  assign frame_clear  = frame_select && !word_write;

  // Each bit is changed in metal alone by moving its load to the other tie of its pair.
  for (genvar index = 0; index < 4; index++) begin : revision
    icr_revision_bit #(.VALUE(REVISION[index])) revision_bit (
      .value(revision_value[index])
    );
  end

  // Register value after the write
  always_comb begin
    case (word_address)
      ADDRESS_CONTROL:   register_value = {15'd0, write_control ? word_merge_enable : control_merge_enable};
      ADDRESS_CEILING:   register_value = {6'd0, write_ceiling ? word_ceiling : ceiling};
      ADDRESS_MERGES:    register_value = merges;
      ADDRESS_REHITS:    register_value = rehits;
      ADDRESS_OVERFLOWS: register_value = overflows;
      ADDRESS_DISCARDS:  register_value = discards;
      ADDRESS_FRAME:     register_value = {frame_done, frame_lost, frame_new, 7'd0, frame_tag};
      ADDRESS_ID:        register_value = {IDENTIFIER[15:4], revision_value};
      default:           register_value = 16'd0;
    endcase
  end

  // Forward, count down the hop, or answer
  always_comb begin
    if (word_response) begin
      word_out = ring_in_data;
    end else if (word_hop != 4'd0) begin
      word_out = {word_hop - 4'd1, ring_in_data[27:0]};
    end else begin
      word_out = {word_hop, word_write, 1'b1, word_reserved, word_address, register_value};
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_valid) begin
      ring_out_data <= word_out;
    end
  end

  // Register file
  assign snapshot_capture = settled && snapshot_request_sync && !snapshot_acknowledge;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      control_merge_enable <= 1'b1;
      ceiling              <= CEILING_RESET;
      merges               <= 16'd0;
      rehits               <= 16'd0;
      overflows            <= 16'd0;
      discards             <= 16'd0;
      frame_done           <= 1'b0;
      frame_tag            <= 6'd0;
    end else begin
      if (write_control) begin
        control_merge_enable <= word_merge_enable;
      end
      if (write_ceiling) begin
        ceiling <= word_ceiling;
      end
      if (snapshot_capture) begin
        merges     <= snapshot_data[69:54];
        rehits     <= snapshot_data[53:38];
        overflows  <= snapshot_data[37:22];
        discards   <= snapshot_data[21:6];
        frame_done <= 1'b1;
        frame_tag  <= snapshot_data[5:0];
      end
    end
  end

  // Status bits of FRAME, cleared by a read of it
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_new  <= 1'b0;
      frame_lost <= 1'b0;
    end else begin
      frame_new  <= snapshot_capture || (frame_new && !frame_clear);
      frame_lost <= !frame_clear && (frame_lost || (snapshot_capture && frame_new));
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // Configuration transfer to clk_core, once more for a fetch seen while idle
  assign config_idle  = settled && !config_request && !config_acknowledge_sync;
  assign config_start = config_idle && config_dirty;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      config_dirty   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= (config_dirty && !config_start) || (fetch_sync && config_idle && !config_dirty) || write_control || write_ceiling;
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (config_start) begin
      config_data <= {fetch_sync, control_merge_enable, ceiling};
    end
  end

  // ===========================================================================
  // CORE SIDE (clk_core)
  // ===========================================================================

  logic        config_request_sync;
  logic        snapshot_acknowledge_sync;
  logic        config_capture;
  logic        config_fresh;
  logic [1:0]  config_settle;       // both set once config_request_sync shows a level sampled after the reset
  logic        config_armed;        // config_request was seen low after the reset
  logic        snapshot_idle;
  logic        snapshot_start;
  logic        hold_valid;
  logic [69:0] hold_data;
  logic        staged_merge_enable;
  logic [9:0]  staged_ceiling;
  logic        core_clock;
  logic        core_clock_enable;

  icr_sync #(.WIDTH(2)) core_level_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    ({config_request, snapshot_acknowledge}),
    .q    ({config_request_sync, snapshot_acknowledge_sync})
  );

  // A transfer already up when the core leaves reset may have started before a write that the ring side
  // took during the reset. Only a transfer whose request rises after the core has seen it low counts as
  // fresh, and an earlier one is staged and acknowledged, after which the ring side sends another.
  assign config_capture = config_request_sync && !config_acknowledge;
  assign config_fresh   = config_capture && config_data[11] && fetch_request && config_armed;

  // A new snapshot waits for the configuration after a core reset, which
  // comes only after the ring has stopped sampling an aborted request.
  assign snapshot_idle  = cfg_ready && !snapshot_request && !snapshot_acknowledge_sync;
  assign snapshot_start = snapshot_idle && (hold_valid || snap_valid);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_settle <= 2'b00;
      config_armed  <= 1'b0;
    end else begin
      config_settle <= {config_settle[0], 1'b1};
      if (config_settle[1] && !config_request_sync) begin
        config_armed <= 1'b1;
      end
    end
  end

  // Handshake levels
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_acknowledge <= 1'b0;
      fetch_request      <= 1'b1;
      cfg_ready          <= 1'b0;
      snapshot_request   <= 1'b0;
      hold_valid         <= 1'b0;
    end else begin
      if (config_capture) begin
        config_acknowledge <= 1'b1;
      end else if (!config_request_sync) begin
        config_acknowledge <= 1'b0;
      end
      if (config_fresh) begin
        fetch_request <= 1'b0;
        cfg_ready     <= 1'b1;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_acknowledge_sync) begin
        snapshot_request <= 1'b0;
      end
      hold_valid <= snap_valid ? !(snapshot_start && !hold_valid) : (hold_valid && !snapshot_start);
    end
  end

  // Gated registers
  assign core_clock_enable = config_capture || frame_start || snap_valid || snapshot_start;

  icr_clock_gate core_gate (
    .clk        (clk_core),
    .enable     (core_clock_enable),
    .test_enable(scan_en),
    .gclk       (core_clock)
  );

  always_ff @(posedge core_clock) begin
    if (config_capture) begin
      staged_merge_enable <= config_data[10];
      staged_ceiling      <= config_data[9:0];
    end
  end

  always_ff @(posedge core_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_merge_enable <= 1'b1;
      cfg_ceiling      <= CEILING_RESET;
    end else if (config_fresh) begin
      cfg_merge_enable <= config_data[10];
      cfg_ceiling      <= config_data[9:0];
    end else if (frame_start && cfg_ready) begin
      cfg_merge_enable <= staged_merge_enable;
      cfg_ceiling      <= staged_ceiling;
    end
  end

  // Snapshot holding register, the latest one wins
  always_ff @(posedge core_clock) begin
    if (snapshot_start) begin
      snapshot_data <= hold_valid ? hold_data : {snap_merges, snap_rehits, snap_overflows, snap_discards, snap_tag};
    end
    if (snap_valid && !(snapshot_start && !hold_valid)) begin
      hold_data <= {snap_merges, snap_rehits, snap_overflows, snap_discards, snap_tag};
    end
  end

endmodule
