package icr_model_pkg;

  typedef struct packed {
    bit       merged;
    bit [4:0] column;
    bit [9:0] charge;
  } slot_t;

  typedef struct {
    bit [5:0]    tag;
    int unsigned merges;
    int unsigned rehits;
    int unsigned overflows;
    int unsigned discards;
    bit          status_new;   // FRAME's status bits just after this frame's snapshot
    bit          status_lost;
  } frame_counts_t;

  // Register addresses
  localparam bit [7:0] ADDRESS_CONTROL   = 8'h00;
  localparam bit [7:0] ADDRESS_CEILING   = 8'h01;
  localparam bit [7:0] ADDRESS_MERGES    = 8'h02;
  localparam bit [7:0] ADDRESS_REHITS    = 8'h03;
  localparam bit [7:0] ADDRESS_OVERFLOWS = 8'h04;
  localparam bit [7:0] ADDRESS_DISCARDS  = 8'h05;
  localparam bit [7:0] ADDRESS_FRAME     = 8'h06;
  localparam bit [7:0] ADDRESS_ID        = 8'h07;

  localparam bit [9:0] CEILING_RESET = 10'd600;

  function automatic bit [31:0] make_event(int row, int column, int tag, int charge);
    bit [31:0] word;
    word[31:24] = row[7:0];
    word[23:16] = column[7:0];
    word[15:10] = tag[5:0];
    word[9:0]   = charge[9:0];
    return word;
  endfunction

  // Status bits {LOST, NEW} of FRAME after one clk_ring edge, with or without a snapshot and a read of FRAME
  function automatic bit [1:0] frame_status_next(bit [1:0] status, bit capture, bit read_frame);
    bit status_new;
    bit status_lost;
    status_new = capture || (status[0] && !read_frame);
    status_lost = !read_frame && (status[1] || (capture && status[0]));
    return {status_lost, status_new};
  endfunction

  class icr_model;

    int ring_depth;

    // REGISTER FILE
    bit        merge_enable_register;
    bit [9:0]  ceiling_register;
    bit [15:0] merges_register;
    bit [15:0] rehits_register;
    bit [15:0] overflows_register;
    bit [15:0] discards_register;
    bit        frame_done_register;
    bit        frame_new_register;
    bit        frame_lost_register;
    bit [5:0]  frame_tag_register;

    // CONFIGURATION IN USE
    bit       merge_enable;
    bit [9:0] ceiling;

    // STORED FRAME
    bit       stored_valid;
    bit [5:0] stored_tag;
    slot_t    stored [256][8][4];
    int       stored_count [256][8];

    // KEPT ROWS OF THE OPEN FRAME
    slot_t    kept [256][8][4];
    int       kept_count [256][8];

    // OPEN ROW
    slot_t    row_buffer [8][4];
    int       row_buffer_count [8];
    bit       frame_open;
    bit [5:0] open_tag;
    int       open_row;

    // COUNTERS OF THE OPEN FRAME
    int unsigned merges;
    int unsigned rehits;
    int unsigned overflows;
    int unsigned discards;

    // RESULTS
    bit [63:0]     words [$];
    frame_counts_t frames [$];
    int unsigned   frames_done;
    int unsigned   frames_started;

    // Totals over the run, for the bench's coverage notes
    int unsigned total_events;
    int unsigned total_merges;
    int unsigned total_rehits;
    int unsigned total_overflows;
    int unsigned total_retired;
    int unsigned class_merges [3];
    int unsigned cross_tile_merges;

    function new(int depth);
      ring_depth = depth;
      reset_ring();
      reset_core();
      total_events = 0;
      total_merges = 0;
      total_rehits = 0;
      total_overflows = 0;
      total_retired = 0;
      class_merges[0] = 0;
      class_merges[1] = 0;
      class_merges[2] = 0;
      cross_tile_merges = 0;
      frames_done = 0;
      frames_started = 0;
    endfunction

    // RESETS

    function void reset_core();
      stored_valid = 0;
      stored_tag = 0;
      for (int row = 0; row < 256; row++) begin
        for (int tile = 0; tile < 8; tile++) begin
          stored_count[row][tile] = 0;
          kept_count[row][tile] = 0;
        end
      end
      for (int tile = 0; tile < 8; tile++) begin
        row_buffer_count[tile] = 0;
      end
      frame_open = 0;
      open_tag = 0;
      open_row = 0;
      merges = 0;
      rehits = 0;
      overflows = 0;
      discards = 0;
      merge_enable = merge_enable_register;
      ceiling = ceiling_register;
    endfunction

    function void reset_ring();
      merge_enable_register = 1;
      ceiling_register = CEILING_RESET;
      merges_register = 0;
      rehits_register = 0;
      overflows_register = 0;
      discards_register = 0;
      frame_done_register = 0;
      frame_new_register = 0;
      frame_lost_register = 0;
      frame_tag_register = 0;
    endfunction

    // REGISTERS

    function bit [15:0] identifier();
      return {8'h1C, ring_depth[3:0], icr_expected_pkg::METAL_REVISION};
    endfunction

    function bit [15:0] read_register(bit [7:0] address);
      case (address)
        ADDRESS_CONTROL:   return {15'd0, merge_enable_register};
        ADDRESS_CEILING:   return {6'd0, ceiling_register};
        ADDRESS_MERGES:    return merges_register;
        ADDRESS_REHITS:    return rehits_register;
        ADDRESS_OVERFLOWS: return overflows_register;
        ADDRESS_DISCARDS:  return discards_register;
        ADDRESS_FRAME:     return {frame_done_register, frame_lost_register, frame_new_register, 7'd0,
                                   frame_tag_register};
        ADDRESS_ID:        return identifier();
        default:           return 16'd0;
      endcase
    endfunction

    function void status_edge(bit capture, bit read_frame);
      bit [1:0] status;
      status = frame_status_next({frame_lost_register, frame_new_register}, capture, read_frame);
      frame_lost_register = status[1];
      frame_new_register = status[0];
    endfunction

    // A read taken at hop 0 returns the value before its edge, and a read of FRAME clears the status bits
    function bit [15:0] take_read(bit [7:0] address);
      bit [15:0] value;
      value = read_register(address);
      if (address == ADDRESS_FRAME) begin
        status_edge(0, 1);
      end
      return value;
    endfunction

    // Returns the register's value after the write, as the ring response carries it. A write clears nothing.
    function bit [15:0] write_register(bit [7:0] address, bit [15:0] data);
      if (address == ADDRESS_CONTROL) begin
        merge_enable_register = data[0];
      end
      if (address == ADDRESS_CEILING) begin
        ceiling_register = data[9:0];
      end
      return read_register(address);
    endfunction

    // Words discarded by a link reset count in the open frame
    function void add_discards(int unsigned count);
      discards += count;
    endfunction

    // FRAME AND ROW TRACKING

    function void start_frame(bit [5:0] tag);
      frames_started++;
      frame_open = 1;
      open_tag = tag;
      merge_enable = merge_enable_register;
      ceiling = ceiling_register;
      for (int row = 0; row < 256; row++) begin
        for (int tile = 0; tile < 8; tile++) begin
          kept_count[row][tile] = 0;
        end
      end
    endfunction

    function void end_frame();
      frame_counts_t counts;
      counts.tag = open_tag;
      counts.merges = merges;
      counts.rehits = rehits;
      counts.overflows = overflows;
      counts.discards = discards;
      status_edge(1, 0);
      counts.status_new = frame_new_register;
      counts.status_lost = frame_lost_register;
      frames.push_back(counts);
      frames_done++;

      merges_register = merges[15:0];
      rehits_register = rehits[15:0];
      overflows_register = overflows[15:0];
      discards_register = discards[15:0];
      frame_done_register = 1;
      frame_tag_register = open_tag;
      merges = 0;
      rehits = 0;
      overflows = 0;
      discards = 0;

      for (int row = 0; row < 256; row++) begin
        for (int tile = 0; tile < 8; tile++) begin
          stored_count[row][tile] = kept_count[row][tile];
          for (int slot = 0; slot < 4; slot++) begin
            stored[row][tile][slot] = kept[row][tile][slot];
          end
          kept_count[row][tile] = 0;
        end
      end
      stored_valid = 1;
      stored_tag = open_tag;
    endfunction

    function void retire_row(int row);
      bit [31:0] pending;
      bit        have_pending;
      have_pending = 0;
      pending = 0;
      for (int tile = 0; tile < 8; tile++) begin
        for (int slot = 0; slot < stored_count[row][tile]; slot++) begin
          bit [31:0] leaving;
          leaving = make_event(row, 32 * tile + int'(stored[row][tile][slot].column), int'(stored_tag),
                               int'(stored[row][tile][slot].charge));
          total_retired++;
          if (have_pending) begin
            words.push_back({leaving, pending});
            have_pending = 0;
          end else begin
            pending = leaving;
            have_pending = 1;
          end
        end
        stored_count[row][tile] = 0;
      end
      if (have_pending) begin
        words.push_back({32'd0, pending});
      end
    endfunction

    function void close_row(int row);
      if (row >= 1) begin
        retire_row(row - 1);
      end
      if (row == 255) begin
        retire_row(255);
      end
      for (int tile = 0; tile < 8; tile++) begin
        kept_count[row][tile] = row_buffer_count[tile];
        for (int slot = 0; slot < 4; slot++) begin
          kept[row][tile][slot] = row_buffer[tile][slot];
        end
        row_buffer_count[tile] = 0;
      end
    endfunction

    // MATCH AND MERGE

    function void match_event(int row, int column, bit [5:0] tag, bit [9:0] charge);
      bit found_candidate;
      bit found_eligible;
      int best_rank;
      int best_row;
      int best_tile;
      int best_slot;
      int best_column;
      int tile;
      bit [5:0] previous_tag;

      previous_tag = tag - 6'd1;
      found_candidate = 0;
      found_eligible = 0;
      best_rank = 0;
      best_row = 0;
      best_tile = 0;
      best_slot = 0;
      best_column = 0;

      if (stored_valid && stored_tag == previous_tag) begin
        for (int stored_row = row - 1; stored_row <= row + 1; stored_row++) begin
          if (stored_row < 0 || stored_row > 255) begin
            continue;
          end
          for (int candidate_tile = 0; candidate_tile < 8; candidate_tile++) begin
            for (int slot = 0; slot < stored_count[stored_row][candidate_tile]; slot++) begin
              slot_t candidate;
              int    candidate_column;
              int    distance;
              int    rank;
              candidate = stored[stored_row][candidate_tile][slot];
              candidate_column = 32 * candidate_tile + int'(candidate.column);
              if (candidate.charge == 0) begin
                continue;
              end
              if (candidate_column < column - 1 || candidate_column > column + 1) begin
                continue;
              end
              found_candidate = 1;
              if (candidate.merged || !merge_enable) begin
                continue;
              end
              if (int'(candidate.charge) + int'(charge) >= int'(ceiling)) begin
                continue;
              end

              // Rank: distance class, then row, then column, then older slot
              distance = (stored_row != row ? 1 : 0) + (candidate_column != column ? 1 : 0);
              rank = distance * 1000000 + stored_row * 2000 + candidate_column * 4 + slot;
              if (!found_eligible || rank < best_rank) begin
                found_eligible = 1;
                best_rank = rank;
                best_row = stored_row;
                best_tile = candidate_tile;
                best_slot = slot;
                best_column = candidate_column;
              end
            end
          end
        end
      end

      if (found_eligible) begin
        stored[best_row][best_tile][best_slot].merged = 1;
        stored[best_row][best_tile][best_slot].charge =
          stored[best_row][best_tile][best_slot].charge + charge;
        merges++;
        total_merges++;
        class_merges[best_rank / 1000000]++;
        if (best_column / 32 != column / 32) begin
          cross_tile_merges++;
        end
        return;
      end

      tile = column / 32;
      if (row_buffer_count[tile] == ring_depth) begin
        for (int slot = 0; slot < ring_depth - 1; slot++) begin
          row_buffer[tile][slot] = row_buffer[tile][slot + 1];
        end
        row_buffer_count[tile]--;
        overflows++;
        total_overflows++;
      end
      row_buffer[tile][row_buffer_count[tile]].merged = 0;
      row_buffer[tile][row_buffer_count[tile]].column = column[4:0];
      row_buffer[tile][row_buffer_count[tile]].charge = charge;
      row_buffer_count[tile]++;
      if (found_candidate) begin
        rehits++;
        total_rehits++;
      end
    endfunction

    // ACCEPTED BEAT

    function void beat(bit [31:0] data);
      int       row;
      int       column;
      bit [5:0] tag;
      bit [9:0] charge;
      row = int'(data[31:24]);
      column = int'(data[23:16]);
      tag = data[15:10];
      charge = data[9:0];

      if (!frame_open) begin
        start_frame(tag);
        open_row = row;
      end else if (tag != open_tag || row < open_row) begin
        for (int closing = open_row; closing <= 255; closing++) begin
          close_row(closing);
        end
        end_frame();
        start_frame(tag);
        for (int closing = 0; closing < row; closing++) begin
          close_row(closing);
        end
        open_row = row;
      end else if (row > open_row) begin
        for (int closing = open_row; closing < row; closing++) begin
          close_row(closing);
        end
        open_row = row;
      end

      if (charge != 0) begin
        total_events++;
        match_event(row, column, tag, charge);
      end
    endfunction

  endclass

endpackage
