// Stimulus of the napoli testbench: frames in partition order, temporal fields and the parser's answers.
package napoli_stimulus_pkg;
  import napoli_model_pkg::*;

  localparam int MODE_8 = 0;
  localparam int MODE_16 = 1;
  localparam int MODE_MIXED = 2;
  localparam int MODE_LARGE = 3;
  localparam int MODE_CHECKER = 4;

  localparam int REFS_FIXED = 0;
  localparam int REFS_MOSTLY = 1;
  localparam int REFS_SINGLE = 2;
  localparam int REFS_ALL = 3;
  localparam int REFS_FEW = 4;
  localparam int REFS_SWEEP = 5;

  typedef struct packed {
    logic [63:0]  header;
    int           col;
    int           row;
    int           w4;
    int           h4;
    int           ref_code;
    int           frame_id;
    bit           scripted;
    logic [191:0] script_answer;
  } block_item_t;

  typedef struct packed {
    int col;
    int row;
    int size;
  } node_t;

  class napoli_stimulus;
    // RANDOM NUMBERS
    longint unsigned stimulus_state;
    longint unsigned drive_state;
    longint unsigned apb_state;
    longint unsigned bus_state;

    function new(int unsigned seed);
      stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      drive_state = 64'h94D0_49BB_1331_11EB ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      apb_state = 64'hD6E8_FEB8_6659_FD93 ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
      bus_state = 64'hA076_1D64_78BD_642F ^ (64'(seed) * 64'hE703_7ED1_A0B4_28DB);
      for (int k = 0; k < 16; k++) begin
        void'(next_random(stimulus_state));
        void'(next_random(drive_state));
        void'(next_random(apb_state));
        void'(next_random(bus_state));
      end
    endfunction

    function int unsigned next_random(ref longint unsigned state);
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0] ^ state[63:32];
    endfunction

    function int stim_range(int low, int high);
      return low + int'(next_random(stimulus_state) % (high - low + 1));
    endfunction

    function bit stim_chance(int percent);
      return int'(next_random(stimulus_state) % 100) < percent;
    endfunction

    function logic [31:0] stim_bits();
      return next_random(stimulus_state);
    endfunction

    function int drive_range(int low, int high);
      return low + int'(next_random(drive_state) % (high - low + 1));
    endfunction

    function bit drive_chance(int percent);
      return int'(next_random(drive_state) % 100) < percent;
    endfunction

    function logic [31:0] drive_bits();
      return next_random(drive_state);
    endfunction

    function logic [31:0] apb_bits();
      return next_random(apb_state);
    endfunction

    // Filler for bus fields that carry nothing
    function logic [31:0] bus_bits();
      return next_random(bus_state);
    endfunction

    // KNOBS
    int ref_mode = REFS_FIXED;
    int fixed_ref = 2;
    int warp_percent = 100;
    int hdr_lead = 0;
    int hdr_gap_max = 0;
    int hdr_gap_percent = 60;
    int answer_delay_max = 0;
    int parser_ready_percent = 100;
    int inter_ready_percent = 100;
    int parser_stall_percent = 0;
    int inter_stall_percent = 0;
    int stall_length_max = 0;
    int tmv_valid_percent = 100;
    bit tmv_shuffle = 1'b0;
    int intra_percent = 0;
    int pick_percent = 10;
    int random_motion_percent = 0;
    int noise = 1;
    int other_ref_percent = 0;
    int warped_percent = 50;
    int warp_pick_percent = 70;
    int warp_fresh_percent = 20;
    int repeat_percent = 0;
    int temporal_valid_percent = 85;
    int row_start_with_frame_percent = 70;
    bit foreign_warp_ref = 1'b0;     // answer models carry a ref field other than the block's
    int sweep_length = 19;           // blocks of one type in a row for REFS_SWEEP
    int sweep_count = 0;
    bit checker_phase = 1'b0;        // which superblocks MODE_CHECKER keeps whole
    bit uniform_field = 1'b0;        // every cell of a field holds uniform_entry
    logic [33:0] uniform_entry = '0;
    int echo_percent = 0;            // answers that repeat the motion of uniform_entry

    // QUEUES
    block_item_t     send_queue [$];
    block_item_t     taken_queue [$];
    logic [127:0]    tmv_queue [$];

    int  frame_count = 0;
    logic [191:0] last_answer = '0;
    longint u_base, v_base, u_slope_x, u_slope_y, v_slope_x, v_slope_y;

    // HEADERS AND FRAMES

    function int code_of(int units);
      int code;
      code = 0;
      while ((2 << code) < units) code++;
      return code;
    endfunction

    function int choose_ref();
      case (ref_mode)
        REFS_FIXED:  return fixed_ref;
        REFS_MOSTLY: return stim_chance(85) ? fixed_ref : stim_range(0, 31);
        REFS_SINGLE: return stim_range(0, 6);
        REFS_FEW: begin
          int pick;
          pick = stim_range(0, 9);
          if (pick < 3) return 4;
          if (pick < 5) return 9;
          if (pick < 7) return 30;
          return stim_range(0, 31);
        end
        REFS_SWEEP: begin
          sweep_count++;
          return ((sweep_count - 1) / sweep_length) % 28;
        end
        default:     return stim_range(0, 31);
      endcase
    endfunction

    function void emit_block(int col, int row, int w4, int h4, config_t cfg,
                                       ref bit first_of_frame, ref bit first_of_row,
                                       input bit row_start_with_frame);
      block_item_t item;
      logic [63:0] header;
      int wmax, hmax;
      wmax = int'(cfg.frame_size[10:0]);
      hmax = int'(cfg.frame_size[26:16]);
      if (col > wmax || row > hmax) return;
      item.col = col;
      item.row = row;
      item.w4 = w4;
      item.h4 = h4;
      item.ref_code = choose_ref();
      item.frame_id = frame_count;
      item.scripted = 1'b0;
      item.script_answer = '0;
      header = '0;
      header[10:0] = col[10:0];
      header[21:11] = row[10:0];
      header[24:22] = (w4 == 32 && stim_chance(20)) ? 3'(stim_range(4, 7)) : 3'(code_of(w4));
      header[27:25] = (h4 == 32 && stim_chance(20)) ? 3'(stim_range(4, 7)) : 3'(code_of(h4));
      header[32:28] = item.ref_code[4:0];
      header[33] = stim_chance(warp_percent);
      header[34] = first_of_frame;
      header[35] = first_of_row && (!first_of_frame || row_start_with_frame);
      header[63:36] = 28'(stim_bits());
      item.header = header;
      first_of_frame = 1'b0;
      first_of_row = 1'b0;
      send_queue.push_back(item);
    endfunction

    function int choose_partition(int size, int mode, bit crosses_edge);
      // 0 none, 1 split, 2 horizontal, 3 vertical, 4 horizontal by four, 5 vertical by four, 6 to 9 three-way
      int pick;
      if (mode == MODE_8) return (size > 2) ? 1 : 0;
      if (mode == MODE_16) return (size > 4) ? 1 : 0;
      if (size == 2) return 0;
      if (crosses_edge && stim_chance(60)) return 1;
      pick = stim_range(0, 99);
      if (mode == MODE_LARGE) begin
        if (size >= 16) begin
          if (pick < 45) return 0;
          if (pick < 70) return 1;
          if (pick < 85) return 2;
          return 3;
        end
        if (pick < 50) return 0;
        return 1;
      end
      if (size >= 16 && pick < 30) return 1;
      if (pick < 15) return 0;
      if (pick < 55) return 1;
      if (pick < 65) return 2;
      if (pick < 75) return 3;
      if (pick < 80) return (size >= 8) ? 4 : 2;
      if (pick < 85) return (size >= 8) ? 5 : 3;
      return 6 + (pick % 4);
    endfunction


    // Whole superblocks in a checkerboard with superblocks split finely only towards their bottom-right
    // corner, the part that the samples of a 32x32 neighbour read
    function int checker_partition(node_t node);
      bit whole_superblock, corner_region;
      whole_superblock = (node.col / 32 + node.row / 32) % 2 != int'(checker_phase);
      corner_region = (node.col % 32 + node.size == 32 && node.row % 32 + node.size == 32)
                      || (node.col % 32 >= 24 && node.row % 32 >= 24);
      if (whole_superblock || node.size == 2 || !corner_region) return 0;
      return 1;
    endfunction

    function void push_superblock(int sb_col, int sb_row, int mode, config_t cfg,
                                            ref bit first_of_frame, ref bit first_of_row,
                                            input bit row_start_with_frame);
      node_t stack [$];
      node_t node;
      int wmax, hmax, s, h, q, kind;
      wmax = int'(cfg.frame_size[10:0]);
      hmax = int'(cfg.frame_size[26:16]);
      stack.push_back({32'(sb_col * 32), 32'(sb_row * 32), 32'(32)});
      while (stack.size() > 0) begin
        node = stack.pop_back();
        if (node.col > wmax || node.row > hmax) continue;
        s = node.size;
        h = s / 2;
        q = s / 4;
        if (mode == MODE_CHECKER)
          kind = checker_partition(node);
        else
          kind = choose_partition(s, mode, node.col + s - 1 > wmax || node.row + s - 1 > hmax);
        case (kind)
          0: emit_block(node.col, node.row, s, s, cfg, first_of_frame, first_of_row, row_start_with_frame);
          1: begin
            stack.push_back({32'(node.col + h), 32'(node.row + h), 32'(h)});
            stack.push_back({32'(node.col), 32'(node.row + h), 32'(h)});
            stack.push_back({32'(node.col + h), 32'(node.row), 32'(h)});
            stack.push_back({32'(node.col), 32'(node.row), 32'(h)});
          end
          2: begin
            emit_block(node.col, node.row, s, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col, node.row + h, s, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
          end
          3: begin
            emit_block(node.col, node.row, h, s, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col + h, node.row, h, s, cfg, first_of_frame, first_of_row, row_start_with_frame);
          end
          4: for (int k = 0; k < 4; k++)
               emit_block(node.col, node.row + k * q, s, q, cfg, first_of_frame, first_of_row, row_start_with_frame);
          5: for (int k = 0; k < 4; k++)
               emit_block(node.col + k * q, node.row, q, s, cfg, first_of_frame, first_of_row, row_start_with_frame);
          6: begin
            emit_block(node.col, node.row, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col + h, node.row, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col, node.row + h, s, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
          end
          7: begin
            emit_block(node.col, node.row, s, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col, node.row + h, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col + h, node.row + h, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
          end
          8: begin
            emit_block(node.col, node.row, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col, node.row + h, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col + h, node.row, h, s, cfg, first_of_frame, first_of_row, row_start_with_frame);
          end
          default: begin
            emit_block(node.col, node.row, h, s, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col + h, node.row, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
            emit_block(node.col + h, node.row + h, h, h, cfg, first_of_frame, first_of_row, row_start_with_frame);
          end
        endcase
      end
    endfunction

    function logic [33:0] temporal_entry();
      logic [33:0] entry;
      entry = '0;
      entry[13:0] = 14'(stim_range(-1500, 1500));
      entry[27:14] = 14'(stim_range(-1500, 1500));
      if (stim_chance(5)) entry[13:0] = 14'(stim_bits());
      entry[32:28] = stim_chance(10) ? 5'd0 : 5'(stim_range(1, 31));
      entry[33] = stim_chance(temporal_valid_percent);
      return entry;
    endfunction

    function logic [127:0] tmv_beat(int base, logic [33:0] entries [256], bit last);
      logic [127:0] beat;
      beat = {stim_bits(), stim_bits(), stim_bits(), stim_bits()};
      for (int k = 0; k < 3; k++) begin
        if (base + k <= 255) beat[34*k +: 34] = entries[base + k];
      end
      beat[109:102] = base[7:0];
      beat[110] = last;
      return beat;
    endfunction

    function void push_field();
      logic [33:0] entries [256];
      int order [86];
      for (int k = 0; k < 256; k++) entries[k] = uniform_field ? uniform_entry : temporal_entry();
      for (int k = 0; k < 86; k++) order[k] = 3 * k;
      if (tmv_shuffle) begin
        logic [33:0] junk [256];
        for (int k = 0; k < 256; k++) junk[k] = temporal_entry();
        for (int k = 0; k < 6; k++) tmv_queue.push_back(tmv_beat(stim_range(0, 255), junk, 1'b0));
        for (int k = 85; k > 0; k--) begin
          int other, held;
          other = stim_range(0, k);
          held = order[k];
          order[k] = order[other];
          order[other] = held;
        end
      end
      for (int k = 0; k < 86; k++) tmv_queue.push_back(tmv_beat(order[k], entries, k == 85));
    endfunction

    function void push_frame(config_t cfg, int mode, int sb_limit = 1 << 20, int mode_alt = -1, int alt_sb = -1);
      bit first_of_frame, first_of_row, row_start_with_frame;
      int sb_cols, sb_rows, sb_index;
      frame_count++;
      u_base = stim_range(-800, 800);
      v_base = stim_range(-800, 800);
      u_slope_x = stim_range(-24, 24);
      u_slope_y = stim_range(-24, 24);
      v_slope_x = stim_range(-24, 24);
      v_slope_y = stim_range(-24, 24);
      sb_cols = (int'(cfg.frame_size[10:0]) + 32) / 32;
      sb_rows = (int'(cfg.frame_size[26:16]) + 32) / 32;
      first_of_frame = 1'b1;
      row_start_with_frame = stim_chance(row_start_with_frame_percent);
      sb_index = 0;
      for (int sb_row = 0; sb_row < sb_rows; sb_row++) begin
        first_of_row = 1'b1;
        for (int sb_col = 0; sb_col < sb_cols; sb_col++) begin
          if (sb_index >= sb_limit) return;
          if (cfg.ctrl[0]) push_field();
          push_superblock(sb_col, sb_row, (sb_index == alt_sb) ? mode_alt : mode, cfg,
                          first_of_frame, first_of_row, row_start_with_frame);
          sb_index++;
        end
      end
    endfunction

    // ANSWERS

    function logic [13:0] clamp_component(longint value);
      if (value > 8191) value = 8191;
      if (value < -8192) value = -8192;
      return value[13:0];
    endfunction

    function logic [55:0] smooth_key(block_item_t item, bit compound);
      longint x, y;
      logic [55:0] key;
      x = 4 * item.col + 2 * item.w4;
      y = 4 * item.row + 2 * item.h4;
      key = '0;
      key[27:14] = clamp_component(u_base + (u_slope_x * x + u_slope_y * y) / 64 + drive_range(-noise, noise));
      key[13:0] = clamp_component(v_base + (v_slope_x * x + v_slope_y * y) / 64 + drive_range(-noise, noise));
      if (compound) begin
        key[55:42] = clamp_component(-u_base / 2 + (u_slope_y * x - u_slope_x * y) / 64 + drive_range(-noise, noise));
        key[41:28] = clamp_component(v_base / 2 + (v_slope_y * x - v_slope_x * y) / 64 + drive_range(-noise, noise));
      end
      return key;
    endfunction

    function warp_t fresh_model(block_item_t item);
      warp_t model_bits;
      int mapped;
      mapped = map_ref(item.ref_code);
      model_bits = '0;
      if (drive_chance(15)) begin
        model_bits[95:0] = {drive_bits(), drive_bits(), drive_bits()};
      end else begin
        model_bits[15:0] = 16'(8192 + drive_range(-900, 900));
        model_bits[31:16] = 16'(drive_range(-900, 900));
        model_bits[47:32] = 16'(drive_range(-900, 900));
        model_bits[63:48] = 16'(8192 + drive_range(-900, 900));
        model_bits[79:64] = 16'(drive_range(-3000, 3000));
        model_bits[95:80] = 16'(drive_range(-3000, 3000));
      end
      if (drive_chance(80)) begin
        model_bits[106:96] = item.col[10:0];
        model_bits[117:107] = item.row[10:0];
      end else begin
        model_bits[106:96] = 11'(item.col + drive_range(-40, 40));
        model_bits[117:107] = 11'(item.row + drive_range(-40, 40));
      end
      model_bits[120:118] = (mapped < 7 && drive_chance(90)) ? 3'(mapped) : 3'(drive_range(0, 7));
      if (foreign_warp_ref && int'(model_bits[120:118]) == mapped)
        model_bits[120:118] = 3'(mapped + drive_range(1, 7));
      model_bits[121] = 1'b1;
      model_bits[127:122] = drive_chance(20) ? 6'(drive_bits()) : 6'd0;
      return model_bits;
    endfunction

    function logic [191:0] make_answer(block_item_t item, beat_t beat0, beat_t beat1);
      motion_t motion;
      warp_t   warp;
      int      count, pick, slots;
      int      mapped;
      if (item.scripted) return item.script_answer;
      mapped = map_ref(item.ref_code);
      motion = '0;
      count = int'(beat0[459:456]);
      pick = drive_range(0, 99);
      if (drive_chance(repeat_percent) && last_answer[61]) begin
        motion = last_answer[63:0];
      end else if (pick < intra_percent) begin
        motion = {drive_bits(), drive_bits()};
        motion[61] = 1'b0;
      end else begin
        if (pick < intra_percent + pick_percent && count > 0) begin
          motion[55:0] = beat0[56 * drive_range(0, count - 1) +: 56];
        end else if (drive_chance(random_motion_percent)) begin
          motion[55:0] = {drive_bits(), drive_bits()};
          if (mapped < 7 && drive_chance(70)) motion[55:28] = '0;
        end else begin
          motion[55:0] = smooth_key(item, mapped >= 7);
        end
        if (drive_chance(echo_percent)) motion[55:0] = {28'h0, uniform_entry[27:0]};
        motion[60:56] = drive_chance(other_ref_percent) ? 5'(drive_range(0, 31)) : 5'(item.ref_code);
        motion[61] = 1'b1;
        motion[62] = drive_chance(warped_percent);
        motion[63] = drive_bits() & 1;
      end

      // WARP MODEL
      slots = 0;
      for (int k = 0; k < 4; k++) if (beat1[128 * k + 121]) slots = k + 1;
      pick = drive_range(0, 99);
      if (pick < warp_pick_percent && slots > 0) begin
        warp = beat1[128 * drive_range(0, slots - 1) +: 128];
      end else if (pick < warp_pick_percent + warp_fresh_percent) begin
        warp = fresh_model(item);
      end else begin
        warp = {drive_bits(), drive_bits(), drive_bits(), drive_bits()};
        warp[121] = 1'b0;
      end
      return {warp, motion};
    endfunction

    // An answer chosen before its list, as offered in the first cycle after a reset
    function logic [191:0] random_answer();
      logic [191:0] answer;
      answer = {drive_bits(), drive_bits(), drive_bits(), drive_bits(), drive_bits(), drive_bits()};
      answer[60:56] = 5'(drive_range(0, 6));
      answer[61] = 1'b1;
      return answer;
    endfunction


    function config_t random_set(int width_units, int height_units, bit temporal);
      config_t cfg;
      cfg.ctrl = {31'h0, temporal};
      cfg.frame_size = {5'h0, 11'(height_units - 1), 5'h0, 11'(width_units - 1)};
      cfg.ref_dist0 = stim_bits() & MASK_REF_DIST0;
      cfg.ref_dist1 = stim_bits() & MASK_REF_DIST1;
      return cfg;
    endfunction

    // Scripted answer for the queued header at an index
    function void script_answer(int index, logic [55:0] key, int ref_code, bit warped);
      if (index < 0 || index >= send_queue.size()) return;
      send_queue[index].scripted = 1'b1;
      send_queue[index].script_answer = '0;
      send_queue[index].script_answer[55:0] = key;
      send_queue[index].script_answer[60:56] = ref_code[4:0];
      send_queue[index].script_answer[61] = 1'b1;
      send_queue[index].script_answer[62] = warped;
    endfunction

    // Scripted answer with a whole motion record and no warp model
    function void script_record(int index, motion_t record);
      if (index < 0 || index >= send_queue.size()) return;
      send_queue[index].scripted = 1'b1;
      send_queue[index].script_answer = {128'h0, record};
    endfunction

    function void script_starts(int index, bit frame_start, bit row_start);
      if (index < 0 || index >= send_queue.size()) return;
      send_queue[index].header[34] = frame_start;
      send_queue[index].header[35] = row_start;
    endfunction

    function void script_ref(int index, int ref_code);
      if (index < 0 || index >= send_queue.size()) return;
      send_queue[index].ref_code = ref_code;
      send_queue[index].header[32:28] = ref_code[4:0];
    endfunction

    function int find_row_start(int from);
      for (int k = from; k < send_queue.size(); k++) begin
        if (send_queue[k].header[35] && !send_queue[k].header[34]) return k;
      end
      return -1;
    endfunction

  endclass

endpackage
