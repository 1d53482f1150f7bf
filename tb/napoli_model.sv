// Bit-exact reference model of the napoli candidate list builder, driven by the transfers seen at its ports.
package napoli_model_pkg;

  localparam bit REVISION_B = 1'b0;

  typedef logic [63:0]         motion_t;
  typedef logic [127:0]        warp_t;
  typedef logic [511:0]        beat_t;
  typedef logic [33:0]         temporal_t;
  typedef logic [256*34-1:0]   field_t;
  typedef logic signed [127:0] wide_t;

  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] frame_size;
    logic [31:0] ref_dist0;
    logic [31:0] ref_dist1;
  } config_t;

  // Fields in declaration order: ctrl, frame_size, ref_dist0, ref_dist1
  localparam config_t CONFIG_RESET = {32'h0, 32'h07FF_07FF, 32'h0, 32'h0};

  localparam logic [31:0] MASK_CTRL       = 32'h0000_0001;
  localparam logic [31:0] MASK_FRAME_SIZE = 32'h07FF_07FF;
  localparam logic [31:0] MASK_REF_DIST0  = 32'h1F1F_1F1F;
  localparam logic [31:0] MASK_REF_DIST1  = 32'h001F_1F1F;
  localparam logic [31:0] ID_VALUE        = 32'h4E50_0001;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h008;
  localparam logic [11:0] ADDR_REF_DIST0  = 12'h00C;
  localparam logic [11:0] ADDR_REF_DIST1  = 12'h010;
  localparam logic [11:0] ADDR_APPLY      = 12'h020;
  localparam logic [11:0] ADDR_STATUS     = 12'h024;

  // Time after a crossing event before the synchronized STATUS bits are trusted
  localparam realtime STATUS_SETTLE_NS = 80.0;

  typedef struct packed {
    logic [63:0] header;
    int          col;
    int          row;
    int          w4;
    int          h4;
    int          ref_type;
    bit          warp;
    bit          frame_start;
    bit          row_start;
    config_t     cfg;
    bit          open;
  } block_t;

  // ARITHMETIC

  function automatic longint sign_extend(logic [63:0] value, int bits);
    longint result;
    result = longint'(value & ((64'd1 << bits) - 64'd1));
    if (value[bits-1]) result = result - (longint'(1) <<< bits);
    return result;
  endfunction

  function automatic longint rshift(longint value, int k);
    return (value + (longint'(1) <<< (k - 1))) >>> k;
  endfunction

  function automatic wide_t rshift_wide(wide_t value, int k);
    wide_t half;
    half = 1;
    half = half <<< (k - 1);
    return (value + half) >>> k;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int map_ref(int ref_code);
    return (ref_code >= 28) ? 0 : ref_code;
  endfunction

  function automatic block_t decode_header(logic [63:0] header);
    block_t block;
    int wcode;
    int hcode;
    block.header = header;
    block.col = int'(header[10:0]);
    block.row = int'(header[21:11]);
    wcode = int'(header[24:22]);
    hcode = int'(header[27:25]);
    if (wcode > 4) wcode = 4;
    if (hcode > 4) hcode = 4;
    block.w4 = 2 << wcode;
    block.h4 = 2 << hcode;
    block.ref_type = map_ref(int'(header[32:28]));
    block.warp = header[33];
    block.frame_start = header[34];
    block.row_start = header[35];
    block.cfg = CONFIG_RESET;
    block.open = 1'b0;
    return block;
  endfunction

  function automatic longint ref_distance(config_t cfg, int ref_type);
    logic [4:0] code;
    case (ref_type)
      0: code = cfg.ref_dist0[4:0];
      1: code = cfg.ref_dist0[12:8];
      2: code = cfg.ref_dist0[20:16];
      3: code = cfg.ref_dist0[28:24];
      4: code = cfg.ref_dist1[4:0];
      5: code = cfg.ref_dist1[12:8];
      default: code = cfg.ref_dist1[20:16];
    endcase
    return sign_extend(64'(code), 5);
  endfunction

  function automatic longint divisor_entry(longint i);
    return ((longint'(1) <<< 22) + (256 + i) / 2) / (256 + i);
  endfunction

  function automatic warp_t extend_model(warp_t model, int col, int row);
    warp_t  result;
    longint dx, dy, a, b, c, d, tx, ty;
    dx = 4 * (longint'(col) - longint'(model[106:96]));
    dy = 4 * (longint'(row) - longint'(model[117:107]));
    a = sign_extend(64'(model[15:0]), 16);
    b = sign_extend(64'(model[31:16]), 16);
    c = sign_extend(64'(model[47:32]), 16);
    d = sign_extend(64'(model[63:48]), 16);
    tx = sign_extend(64'(model[79:64]), 16);
    ty = sign_extend(64'(model[95:80]), 16);
    tx = clamp(tx + rshift((a - 8192) * dx + b * dy, 10), -32768, 32767);
    ty = clamp(ty + rshift(c * dx + (d - 8192) * dy, 10), -32768, 32767);
    result = model;
    result[79:64] = tx[15:0];
    result[95:80] = ty[15:0];
    result[106:96] = col[10:0];
    result[117:107] = row[10:0];
    return result;
  endfunction

  // Least-squares fit over up to eight samples, returns a zero model when there is none
  function automatic warp_t fit_model(int count, longint xs[8], longint ys[8], longint us[8],
                                      longint vs[8], int col, int row, int ref_type, output int outcome);
    warp_t  model;
    longint sx, sy, su, sv, sxx, sxy, syy, sxu, syu, sxv, syv;
    longint cxx, cxy, cyy, cxu, cyu, cxv, cyv;
    longint det, p, q, r, s, e, f, i, l, tx, ty;
    wide_t  gains[4];
    longint mean_scale[9];
    model = '0;
    outcome = 1;
    if (count < 3) return model;

    // SUMS
    sx = 0; sy = 0; su = 0; sv = 0;
    sxx = 0; sxy = 0; syy = 0; sxu = 0; syu = 0; sxv = 0; syv = 0;
    for (int k = 0; k < count; k++) begin
      sx += xs[k];
      sy += ys[k];
      su += us[k];
      sv += vs[k];
      sxx += xs[k] * xs[k];
      sxy += xs[k] * ys[k];
      syy += ys[k] * ys[k];
      sxu += xs[k] * us[k];
      syu += ys[k] * us[k];
      sxv += xs[k] * vs[k];
      syv += ys[k] * vs[k];
    end

    // SOLVE
    cxx = count * sxx - sx * sx;
    cxy = count * sxy - sx * sy;
    cyy = count * syy - sy * sy;
    cxu = count * sxu - sx * su;
    cyu = count * syu - sy * su;
    cxv = count * sxv - sx * sv;
    cyv = count * syv - sy * sv;
    det = cxx * cyy - cxy * cxy;
    p = cyy * cxu - cxy * cyu;
    q = cxx * cyu - cxy * cxu;
    r = cyy * cxv - cxy * cyv;
    s = cxx * cyv - cxy * cxv;
    outcome = 2;
    if (det <= 0) return model;

    // DIVISOR TABLE
    e = 0;
    while ((det >> (e + 1)) != 0) e++;
    f = det - (longint'(1) <<< e);
    if (e > 8) i = rshift(f, int'(e - 8));
    else i = f <<< (8 - e);
    l = divisor_entry(i);

    gains[0] = rshift_wide(wide_t'(p) * wide_t'(l), int'(e + 4));
    gains[1] = rshift_wide(wide_t'(q) * wide_t'(l), int'(e + 4));
    gains[2] = rshift_wide(wide_t'(r) * wide_t'(l), int'(e + 4));
    gains[3] = rshift_wide(wide_t'(s) * wide_t'(l), int'(e + 4));
    outcome = 3;
    for (int k = 0; k < 4; k++) begin
      if (gains[k] < -4096 || gains[k] > 4095) return model;
    end
    outcome = 0;

    // MODEL
    // The translation is the fitted motion at the anchor: the mean motion less each gain times the mean position
    mean_scale = '{0, 0, 0, 1365, 1024, 819, 683, 585, 512};
    tx = clamp(rshift((1024 * su - longint'(gains[0]) * sx - longint'(gains[1]) * sy) * mean_scale[count], 22),
               -32768, 32767);
    ty = clamp(rshift((1024 * sv - longint'(gains[2]) * sx - longint'(gains[3]) * sy) * mean_scale[count], 22),
               -32768, 32767);
    model[15:0] = 16'(gains[0] + 8192);
    model[31:16] = gains[1][15:0];
    model[47:32] = gains[2][15:0];
    model[63:48] = 16'(gains[3] + 8192);
    model[79:64] = tx[15:0];
    model[95:80] = ty[15:0];
    model[106:96] = col[10:0];
    model[117:107] = row[10:0];
    model[120:118] = ref_type[2:0];
    model[121] = 1'b1;
    return model;
  endfunction

  class napoli_model;

    // LINE BUFFERS AND CONTEXT
    motion_t above [2048];
    warp_t   above_warp [1024];
    motion_t left_context [32];
    warp_t   left_warp [16];
    motion_t corner [32];

    // BANKS
    motion_t mv_bank [28][16];
    int      mv_pointer [28];
    int      mv_count [28];
    warp_t   warp_bank [7][8];
    int      warp_pointer [7];
    int      warp_count [7];
    motion_t write_register;
    bit      write_valid;
    bit      revision_b = REVISION_B;
    int      motions_dropped;

    // TEMPORAL FIELDS
    field_t  field_current;
    field_t  field_incoming;
    field_t  fields_complete [$];

    // BLOCK SEQUENCE
    bit      open;
    block_t  headers [$];
    block_t  current;
    bit      current_valid;
    int      frame_starts_unbuilt;

    // CONFIGURATION, APB SIDE
    config_t registers;
    config_t staged;
    bit      request_busy;
    bit      copy_deferred;
    bit      pending_unknown;
    bit      pclk_in_reset;

    // CONFIGURATION, CLK SIDE
    config_t pending;
    bit      waiting;
    config_t active;
    bit      clk_in_reset;
    realtime status_event;

    string   error_text;
    int      fit_outcomes [4];
    int      bank_fills;

    function new();
      for (int c = 0; c < 2048; c++) above[c] = '0;
      for (int c = 0; c < 1024; c++) above_warp[c] = '0;
      for (int r = 0; r < 32; r++) begin
        left_context[r] = '0;
        corner[r] = '0;
      end
      for (int r = 0; r < 16; r++) left_warp[r] = '0;
      for (int t = 0; t < 28; t++) begin
        for (int k = 0; k < 16; k++) mv_bank[t][k] = '0;
      end
      for (int t = 0; t < 7; t++) begin
        for (int k = 0; k < 8; k++) warp_bank[t][k] = '0;
      end
      write_register = '0;
      for (int k = 0; k < 256; k++) begin
        field_current[34*k +: 34] = '0;
        field_incoming[34*k +: 34] = '0;
      end
      for (int k = 0; k < 4; k++) fit_outcomes[k] = 0;
      bank_fills = 0;
      motions_dropped = 0;
      registers = CONFIG_RESET;
      staged = CONFIG_RESET;
      request_busy = 1'b0;
      copy_deferred = 1'b0;
      pending_unknown = 1'b0;
      pclk_in_reset = 1'b0;
      clk_in_reset = 1'b0;
      status_event = 0;
      clear_clk_side();
    endfunction

    // RESETS

    function void clear_banks();
      for (int t = 0; t < 28; t++) begin
        mv_pointer[t] = 0;
        mv_count[t] = 0;
      end
      for (int t = 0; t < 7; t++) begin
        warp_pointer[t] = 0;
        warp_count[t] = 0;
      end
      write_valid = 1'b0;
    endfunction

    function void clear_clk_side();
      clear_banks();
      fields_complete.delete();
      open = 1'b0;
      headers.delete();
      current_valid = 1'b0;
      frame_starts_unbuilt = 0;
      pending = CONFIG_RESET;
      active = CONFIG_RESET;
      waiting = 1'b0;
    endfunction

    virtual function void clk_reset_begin(realtime now);
      clear_clk_side();
      // A request still open is acknowledged again after the reset, unless its acknowledge was already seen
      if (request_busy && !copy_deferred) pending_unknown = 1'b1;
      clk_in_reset = 1'b1;
      status_event = now;
    endfunction

    function void clk_reset_end(realtime now);
      clk_in_reset = 1'b0;
      if (copy_deferred) begin
        pending = staged;
        waiting = 1'b1;
        copy_deferred = 1'b0;
      end
      status_event = now;
    endfunction

    function void pclk_reset_begin(realtime now);
      registers = CONFIG_RESET;
      if (request_busy) begin
        if (copy_deferred) begin
          copy_deferred = 1'b0;
        end else begin
          pending_unknown = 1'b1;
        end
      end
      pclk_in_reset = 1'b1;
      status_event = now;
    endfunction

    function void pclk_reset_end(realtime now);
      pclk_in_reset = 1'b0;
      status_event = now;
    endfunction

    // PORT TRANSFERS

    function void header_taken(logic [63:0] header, realtime now);
      block_t block;
      block = decode_header(header);
      if (block.frame_start) begin
        open = 1'b1;
        if (waiting) begin
          active = pending;
          waiting = 1'b0;
        end
        frame_starts_unbuilt++;
        status_event = now;
      end
      block.cfg = active;
      block.open = open;
      headers.push_back(block);
    endfunction

    function void tmv_taken(logic [127:0] data);
      int base;
      base = int'(data[109:102]);
      for (int k = 0; k < 3; k++) begin
        if (base + k <= 255) field_incoming[34*(base+k) +: 34] = data[34*k +: 34];
      end
      if (data[110]) fields_complete.push_back(field_incoming);
    endfunction

    // Builds the list of the next block, after the update of the previous one
    virtual function bit next_list(realtime now, output beat_t beat0, output beat_t beat1);
      block_t  block;
      motion_t record;
      temporal_t entry;
      int      wmax, hmax, na, nl, column, row_index, cell_index;
      bit      above_ok, left_ok, corner_ok, temporal_added, corner_candidate;
      int      above_count, left_count;
      logic [55:0] keys [18];
      int      weights [18];
      int      entries;
      int      samples;
      longint  xs[8], ys[8], us[8], vs[8];
      warp_t   warps [8];
      int      warp_entries;
      warp_t   model;
      bit      duplicate;
      logic [7:0] context_bits;
      int      outcome;

      beat0 = '0;
      beat1 = '0;
      if (headers.size() == 0) begin
        error_text = "a list left with no header taken for it";
        return 1'b0;
      end
      block = headers.pop_front();
      if (block.frame_start) begin
        frame_starts_unbuilt--;
        status_event = now;
      end

      // BANK CLEAR AND FIELD SWAP
      if (block.frame_start || block.row_start) clear_banks();
      if (block.cfg.ctrl[0] && (block.col % 32 == 0) && (block.row % 32 == 0)) begin
        if (fields_complete.size() == 0) begin
          error_text = "a superblock list left before its temporal field was complete";
          return 1'b0;
        end
        field_current = fields_complete.pop_front();
      end

      // AVAILABILITY
      wmax = int'(block.cfg.frame_size[10:0]);
      hmax = int'(block.cfg.frame_size[26:16]);
      above_ok = block.open && block.row > 0;
      left_ok = block.open && block.col > 0;
      corner_ok = above_ok && left_ok;
      na = (block.w4 < 8) ? block.w4 : 8;
      nl = (block.h4 < 8) ? block.h4 : 8;

      entries = 0;
      samples = 0;
      above_count = 0;
      left_count = 0;
      corner_candidate = 1'b0;
      temporal_added = 1'b0;

      // SPATIAL SAMPLES
      for (int i = 0; i < na; i++) begin
        column = block.col + block.w4 - na + i;
        if (above_ok && column <= wmax) begin
          record = above[column];
          if (record[61] && int'(record[60:56]) == block.ref_type) begin
            above_count++;
            merge(keys, weights, entries, record[55:0], 2 * block.w4 / na);
            add_sample(xs, ys, us, vs, samples, 4 * (column - block.col) + 2, -2, record);
          end
        end
      end
      for (int j = 0; j < nl; j++) begin
        row_index = block.row + block.h4 - nl + j;
        if (left_ok && row_index <= hmax) begin
          record = left_context[row_index % 32];
          if (record[61] && int'(record[60:56]) == block.ref_type) begin
            left_count++;
            merge(keys, weights, entries, record[55:0], 2 * block.h4 / nl);
            add_sample(xs, ys, us, vs, samples, -2, 4 * (row_index - block.row) + 2, record);
          end
        end
      end
      if (corner_ok) begin
        record = corner[block.row % 32];
        if (record[61] && int'(record[60:56]) == block.ref_type) begin
          corner_candidate = 1'b1;
          merge(keys, weights, entries, record[55:0], 2);
          add_sample(xs, ys, us, vs, samples, -2, -2, record);
        end
      end

      // TEMPORAL CANDIDATE
      cell_index = 16 * min15((block.row % 32 + block.h4 / 2) / 2) + min15((block.col % 32 + block.w4 / 2) / 2);
      entry = field_current[34*cell_index +: 34];
      if (block.cfg.ctrl[0] && block.ref_type < 7 && block.open && entry[33] && entry[32:28] != 0) begin
        longint distance, inverse, mv_row, mv_col;
        logic [55:0] key;
        distance = ref_distance(block.cfg, block.ref_type);
        inverse = 16384 / longint'(entry[32:28]);
        mv_row = clamp(rshift(sign_extend(64'(entry[13:0]), 14) * distance * inverse, 14), -8192, 8191);
        mv_col = clamp(rshift(sign_extend(64'(entry[27:14]), 14) * distance * inverse, 14), -8192, 8191);
        key = '0;
        key[13:0] = mv_row[13:0];
        key[27:14] = mv_col[13:0];
        temporal_added = 1'b1;
        merge(keys, weights, entries, key, 2);
      end

      // RANK AND BANK FILL
      for (int k = 1; k < entries; k++) begin
        for (int m = k; m > 0 && weights[m] > weights[m-1]; m--) begin
          logic [55:0] held_key;
          int held_weight;
          held_key = keys[m];
          keys[m] = keys[m-1];
          keys[m-1] = held_key;
          held_weight = weights[m];
          weights[m] = weights[m-1];
          weights[m-1] = held_weight;
        end
      end
      if (entries > 8) entries = 8;
      for (int k = 0; k < ((mv_count[block.ref_type] < 8) ? mv_count[block.ref_type] : 8); k++) begin
        if (entries >= 8) break;
        record = mv_bank[block.ref_type][(mv_pointer[block.ref_type] - 1 - k + 32) % 16];
        duplicate = 1'b0;
        for (int m = 0; m < entries; m++) begin
          if (keys[m] == record[55:0]) duplicate = 1'b1;
        end
        if (!duplicate) begin
          keys[entries] = record[55:0];
          entries++;
          bank_fills++;
        end
      end

      // BEAT 0
      for (int k = 0; k < entries; k++) beat0[56*k +: 56] = keys[k];
      beat0[459:456] = 4'(entries);
      context_bits[2:0] = (above_count > 7) ? 3'd7 : 3'(above_count);
      context_bits[5:3] = (left_count > 7) ? 3'd7 : 3'(left_count);
      context_bits[6] = corner_candidate;
      context_bits[7] = temporal_added;
      beat0[467:460] = context_bits;
      beat0[472:468] = 5'(block.ref_type);
      beat0[500:473] = block.header[63:36];

      // WARP CANDIDATES
      warp_entries = 0;
      if (block.warp && block.ref_type < 7) begin
        model = left_warp[((block.row + block.h4 - 1) / 2) % 16];
        if (left_ok && block.row + block.h4 - 1 <= hmax && model[121] && int'(model[120:118]) == block.ref_type) begin
          warps[warp_entries] = extend_model(model, block.col, block.row);
          warp_entries++;
        end
        model = above_warp[((block.col + block.w4 - 1) / 2) % 1024];
        if (above_ok && block.col + block.w4 - 1 <= wmax && model[121] && int'(model[120:118]) == block.ref_type) begin
          warps[warp_entries] = extend_model(model, block.col, block.row);
          warp_entries++;
        end
        model = fit_model(samples, xs, ys, us, vs, block.col, block.row, block.ref_type, outcome);
        fit_outcomes[outcome]++;
        if (model[121]) begin
          warps[warp_entries] = model;
          warp_entries++;
        end
        for (int k = 0; k < ((warp_count[block.ref_type] < 2) ? warp_count[block.ref_type] : 2); k++) begin
          model = warp_bank[block.ref_type][(warp_pointer[block.ref_type] - 1 - k + 16) % 8];
          warps[warp_entries] = extend_model(model, block.col, block.row);
          warp_entries++;
        end
      end
      begin
        int kept;
        kept = 0;
        for (int k = 0; k < warp_entries; k++) begin
          duplicate = 1'b0;
          for (int m = 0; m < kept; m++) begin
            if (beat1[128*m +: 96] == warps[k][95:0]) duplicate = 1'b1;
          end
          if (!duplicate && kept < 4) begin
            beat1[128*kept +: 128] = warps[k];
            kept++;
          end
        end
      end

      current = block;
      current_valid = 1'b1;
      return 1'b1;
    endfunction

    function int min15(int value);
      return (value > 15) ? 15 : value;
    endfunction

    function void merge(ref logic [55:0] keys [18], ref int weights [18], ref int entries,
                        input logic [55:0] key, input int weight);
      for (int k = 0; k < entries; k++) begin
        if (keys[k] == key) begin
          weights[k] += weight;
          return;
        end
      end
      keys[entries] = key;
      weights[entries] = weight;
      entries++;
    endfunction

    function void add_sample(ref longint xs[8], ref longint ys[8], ref longint us[8], ref longint vs[8],
                             ref int samples, input int x, input int y, input motion_t record);
      if (samples >= 8) return;
      xs[samples] = x;
      ys[samples] = y;
      us[samples] = sign_extend(64'(record[27:14]), 14);
      vs[samples] = sign_extend(64'(record[13:0]), 14);
      samples++;
    endfunction

    // Applies the answer of the open block
    function bit answer_taken(logic [191:0] data);
      motion_t motion;
      warp_t   model;
      int      ref_type;
      block_t  block;
      if (!current_valid) begin
        error_text = "an answer taken with no block open";
        return 1'b0;
      end
      block = current;
      current_valid = 1'b0;
      motion = data[63:0];
      if (int'(motion[60:56]) >= 28) motion[60:56] = 5'd0;
      ref_type = int'(motion[60:56]);
      model = (motion[61] && motion[62]) ? data[191:64] : '0;

      // LINE BUFFERS AND CONTEXT
      corner[block.row % 32] = above[(block.col + block.w4 - 1) % 2048];
      for (int r = block.row + 1; r < block.row + block.h4; r++) corner[r % 32] = motion;
      for (int c = block.col; c < block.col + block.w4; c++) above[c % 2048] = motion;
      for (int r = block.row; r < block.row + block.h4; r++) left_context[r % 32] = motion;
      for (int c = block.col / 2; c < (block.col + block.w4) / 2; c++) above_warp[c % 1024] = model;
      for (int r = block.row / 2; r < (block.row + block.h4) / 2; r++) left_warp[r % 16] = model;

      // MV BANK
      mv_insert(motion);

      // WARP BANK
      if (motion[61] && motion[62] && ref_type < 7 && model[121]) begin
        warp_bank[ref_type][warp_pointer[ref_type]] = model;
        warp_pointer[ref_type] = (warp_pointer[ref_type] + 1) % 8;
        if (warp_count[ref_type] < 8) warp_count[ref_type]++;
      end
      return 1'b1;
    endfunction

    // Takes a motion record whose reference type is already mapped
    virtual function void mv_insert(motion_t motion);
      int ref_type;
      if (!motion[61]) return;
      if (revision_b && write_valid && motion[55:0] == write_register[55:0]
          && motion[60:56] == write_register[60:56]) begin
        motions_dropped++;
        return;
      end
      ref_type = int'(motion[60:56]);
      mv_bank[ref_type][mv_pointer[ref_type]] = motion;
      mv_pointer[ref_type] = (mv_pointer[ref_type] + 1) % 16;
      if (mv_count[ref_type] < 16) mv_count[ref_type]++;
      write_register = motion;
      write_valid = 1'b1;
    endfunction

    // REGISTERS

    function logic [31:0] register_value(logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_ID:         return ID_VALUE;
        ADDR_CTRL:       return registers.ctrl;
        ADDR_FRAME_SIZE: return registers.frame_size;
        ADDR_REF_DIST0:  return registers.ref_dist0;
        ADDR_REF_DIST1:  return registers.ref_dist1;
        default:         return 32'h0;
      endcase
    endfunction

    function bit status_settled(realtime now);
      return (now - status_event) > STATUS_SETTLE_NS && frame_starts_unbuilt == 0 && !pclk_in_reset;
    endfunction

    // Checks one completed APB access and applies its effect; returns 0 with error_text on a mismatch
    function bit apb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata,
                            bit slverr, realtime now);
      logic [11:0] word;
      logic [31:0] expect_data;
      logic [31:0] expect_mask;
      bit          expect_err;
      bit          err_known;
      word = {address[11:2], 2'b00};
      expect_data = 32'h0;
      expect_mask = 32'hFFFF_FFFF;
      err_known = 1'b1;
      case (word)
        ADDR_ID, ADDR_STATUS: expect_err = write;
        ADDR_CTRL, ADDR_FRAME_SIZE, ADDR_REF_DIST0, ADDR_REF_DIST1: expect_err = 1'b0;
        ADDR_APPLY: begin
          expect_err = 1'b0;
          if (write) begin
            if (request_busy || waiting) begin
              expect_err = 1'b1;
            end else if (pending_unknown || !status_settled(now)) begin
              err_known = 1'b0;
            end
          end
        end
        default: expect_err = 1'b1;
      endcase

      if (err_known && slverr !== expect_err) begin
        error_text = $sformatf("apb %s 0x%03h pslverr expected %0d seen %0b", write ? "write" : "read",
                               address, expect_err, slverr);
        return 1'b0;
      end

      // WRITES
      if (write) begin
        if (!slverr) begin
          case (word)
            ADDR_CTRL:       registers.ctrl = wdata & MASK_CTRL;
            ADDR_FRAME_SIZE: registers.frame_size = wdata & MASK_FRAME_SIZE;
            ADDR_REF_DIST0:  registers.ref_dist0 = wdata & MASK_REF_DIST0;
            ADDR_REF_DIST1:  registers.ref_dist1 = wdata & MASK_REF_DIST1;
            ADDR_APPLY: begin
              if (wdata[0]) begin
                staged = registers;
                request_busy = 1'b1;
                pending_unknown = 1'b0;
                if (clk_in_reset) begin
                  copy_deferred = 1'b1;
                end else begin
                  pending = staged;
                  waiting = 1'b1;
                end
                status_event = now;
              end
            end
            default: ;
          endcase
        end
        return 1'b1;
      end

      // READS
      if (word == ADDR_STATUS) begin
        expect_mask = 32'hFFFF_FFF8;
        if (!request_busy) begin
          expect_mask[1:0] = 2'b11;
        end else if (copy_deferred && now - status_event > STATUS_SETTLE_NS) begin
          expect_data[1:0] = 2'b01;
          expect_mask[1:0] = 2'b11;
        end
        if (!request_busy && !pending_unknown && status_settled(now)) begin
          expect_data[2] = waiting;
          expect_mask[2] = 1'b1;
        end
        if (request_busy && !copy_deferred && rdata[1:0] == 2'b00 && status_settled(now)) begin
          // The handshake has finished, so the pclk side now sees the copy
          request_busy = 1'b0;
          if (pending_unknown) begin
            pending_unknown = 1'b0;
            if (rdata[2]) begin
              pending = staged;
              waiting = 1'b1;
            end else begin
              waiting = 1'b0;
            end
          end else begin
            expect_data[2] = waiting;
            expect_mask[2] = 1'b1;
          end
        end
      end else begin
        expect_data = register_value(address);
        if (word == ADDR_APPLY || expect_err) expect_data = 32'h0;
      end
      if (((rdata ^ expect_data) & expect_mask) !== 32'h0) begin
        error_text = $sformatf("apb read 0x%03h data expected 0x%08h (mask 0x%08h) seen 0x%08h",
                               address, expect_data, expect_mask, rdata);
        return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
