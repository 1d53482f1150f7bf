// Warp candidates of one block: neighbour models extended, one least-squares fit, bank models, rank.
module warp_unit #(
  parameter int WARP_LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ACTIVE CONFIGURATION
  input  logic [10:0]         frame_wmax,
  input  logic [10:0]         frame_hmax,

  // BLOCK START
  input  logic                block_start,
  input  logic [10:0]         block_col,
  input  logic [10:0]         block_row,
  input  logic [2:0]          block_wcode,
  input  logic [2:0]          block_hcode,
  input  logic [4:0]          block_ref,
  input  logic                block_warp,
  input  logic                above_available,
  input  logic                left_available,

  // SPATIAL SAMPLES
  input  logic                samples_valid,
  input  logic [16:0][63:0]   sample_record,
  input  logic [16:0]         sample_candidate,

  // UPDATE OF THE PREVIOUS BLOCK
  input  logic                update_valid,
  input  logic [10:0]         update_col,
  input  logic [10:0]         update_row,
  input  logic [2:0]          update_wcode,
  input  logic [2:0]          update_hcode,
  // Only the flags and reference of the motion record matter here, the vectors are stored elsewhere.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         update_motion,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]        update_model,

  // BANK CLEAR
  input  logic                bank_clear,

  // RESULT
  output logic                result_valid,
  output logic [511:0]        result_models,
  input  logic                result_taken
);

  logic [10:0] col;
  logic [10:0] row;
  logic [2:0]  wcode;
  logic [2:0]  hcode;
  logic [2:0]  ref_index;
  logic        warp_allowed;       // header warp bit and a single reference
  logic        above_open;
  logic        left_open;
  logic [3:0]  front_step;         // cycle of the block, C2 to C11, zero when done

  logic [11:0] right_column;
  logic [11:0] bottom_row;
  logic [9:0]  above_column;
  logic        left_usable;
  logic        above_usable;
  logic        above_forward;

  logic [127:0] update_model_held;
  logic         update_clk;
  logic [9:0]   update_first;
  logic [10:0]  update_end;
  logic         update_seen;
  logic         insert;
  logic [6:0]   motion_flags;      // warped, inter and reference of the update

  logic [127:0] left_model;
  logic [127:0] above_read_model;
  logic [127:0] above_model;
  logic [1:0]   bank_stored;
  logic [127:0] bank_newest;
  logic [127:0] bank_older;

  logic         extend_clk;
  logic [117:0] extend_source;
  logic signed [15:0] extend_translation;
  logic [7:0][15:0] extended;      // x and y translation of left, above and the two bank models

  logic         sample_clk;
  logic [16:0][13:0] sample_u;
  logic [16:0][13:0] sample_v;
  logic [16:0]  sample_taken;
  logic [16:0][5:0] sample_position;

  logic [16:0]  remaining;
  logic [3:0]   slots;
  logic [1:0]   select_round;
  logic         select_active;
  logic         accumulate_active;
  logic         lane_clk;
  logic [1:0]   prefix [6][17];
  logic [16:0][1:0] below;         // candidates ahead of each entry, saturated at three
  logic [WARP_LANES-1:0][16:0] lane_select;
  logic [16:0]  selected;
  logic [3:0]   slots_next;
  logic [16:0]  remaining_next;
  logic         select_done;

  logic [WARP_LANES-1:0][13:0] lane_u;
  logic [WARP_LANES-1:0][13:0] lane_v;
  logic [WARP_LANES-1:0][19:0] lane_xu;
  logic [WARP_LANES-1:0][19:0] lane_yu;
  logic [WARP_LANES-1:0][19:0] lane_xv;
  logic [WARP_LANES-1:0][19:0] lane_yv;

  logic         sum_clk;
  logic signed [17:0] sum_u;
  logic signed [17:0] sum_v;
  logic signed [21:0] moment_xu;
  logic signed [21:0] moment_yu;
  logic signed [21:0] moment_xv;
  logic signed [21:0] moment_yv;
  logic signed [17:0] sum_u_next;
  logic signed [17:0] sum_v_next;
  logic signed [21:0] moment_xu_next;
  logic signed [21:0] moment_yu_next;
  logic signed [21:0] moment_xv_next;
  logic signed [21:0] moment_yv_next;

  logic         fit_done;
  logic         fit_valid;
  logic         result_ready;
  logic [511:0] result_held;
  logic [95:0]  fit_key;

  logic [4:0]   present;
  logic [4:0][127:0] candidate;
  logic [511:0] ranked;

  // BLOCK
  always_ff @(posedge clk) begin
    if (block_start) begin
      col <= block_col;
      row <= block_row;
      wcode <= block_wcode;
      hcode <= block_hcode;
      ref_index <= block_ref[2:0];
      warp_allowed <= block_warp && block_ref < 5'd7;
      above_open <= above_available;
      left_open <= left_available;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_step <= '0;
    end else if (block_start) begin
      front_step <= 4'd2;
    end else if (front_step == 4'd11) begin
      front_step <= '0;
    end else if (front_step != '0) begin
      front_step <= front_step + 4'd1;
    end
  end

  // NEIGHBOUR POSITIONS
  assign right_column = {1'b0, col} + (12'd2 << wcode) - 12'd1;
  assign bottom_row = {1'b0, row} + (12'd2 << hcode) - 12'd1;
  assign above_column = right_column[10:1];

  always_ff @(posedge clk) begin
    if (front_step == 4'd2) begin
      left_usable <= left_open && bottom_row <= {1'b0, frame_hmax};
      above_usable <= above_open && right_column <= {1'b0, frame_wmax};
      above_forward <= update_seen && above_column >= update_first && {1'b0, above_column} < update_end;
    end
  end

  // UPDATE
  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_model_held <= update_model;
    update_first <= update_col[10:1];
    update_end <= 11'(({1'b0, update_col} + (12'd2 << update_wcode)) >> 1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_seen <= 1'b0;
    end else if (update_valid) begin
      update_seen <= 1'b1;
    end
  end

  assign motion_flags = update_motion[62:56];

  assign insert = update_valid && motion_flags[6] && motion_flags[5] && motion_flags[4:0] < 5'd7 && update_model[121];

  // NEIGHBOUR MODELS
  left_warp_context u_left (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (update_valid),
    .write_row   (update_row),
    .write_hcode (update_hcode),
    .write_model (update_model),
    .read        (front_step == 4'd2),
    .read_index  (bottom_row[4:1]),
    .read_model  (left_model)
  );

  above_warp_buffer u_above (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_start         (update_valid),
    .write_start_address (update_col[10:3]),
    .write_first         (update_first),
    .write_end           (update_end),
    .write_model         (update_model_held),
    .read                (front_step == 4'd2 && warp_allowed),
    .read_column         (above_column),
    .read_model          (above_read_model)
  );

  // The update of the previous block may still be on its way into the macros, so a column it covers is taken from the update.
  assign above_model = above_forward ? update_model_held : above_read_model;

  warp_bank u_bank (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .insert           (insert),
    .insert_reference (motion_flags[2:0]),
    .insert_model     (update_model_held),
    .clear            (bank_clear),
    .read_newest      (front_step == 4'd3 && warp_allowed),
    .read_older       (front_step == 4'd4 && warp_allowed),
    .read_reference   (ref_index),
    .stored           (bank_stored),
    .newest_model     (bank_newest),
    .older_model      (bank_older)
  );

  // EXTENSION
  // One translation a cycle: left in C3 and C4, above in C5 and C6, the bank models in C7 to C10.
  clock_gate u_extend_gate (
    .clk         (clk),
    .enable      (front_step >= 4'd3 && front_step <= 4'd10),
    .test_enable (scan_en),
    .gated_clk   (extend_clk)
  );

  always_comb begin
    case (front_step)
      4'd3, 4'd4: extend_source = left_model[117:0];
      4'd5, 4'd6: extend_source = above_model[117:0];
      4'd7, 4'd8: extend_source = bank_newest[117:0];
      default:    extend_source = bank_older[117:0];
    endcase
  end

  warp_extend u_extend (
    .clk         (extend_clk),
    .model       (extend_source),
    .block_col   (col),
    .block_row   (row),
    .vertical    (!front_step[0]),
    .translation (extend_translation)
  );

  for (genvar k = 0; k < 8; k++) begin : g_extended
    logic extended_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (front_step == 4'(k + 4)),
      .test_enable (scan_en),
      .gated_clk   (extended_clk)
    );

    always_ff @(posedge extended_clk) begin
      extended[k] <= extend_translation;
    end
  end

  // SAMPLES
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (samples_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int k = 0; k < 17; k++) begin
      sample_u[k] <= sample_record[k][27:14];
      sample_v[k] <= sample_record[k][13:0];
    end
    sample_taken <= sample_candidate;
  end

  // Positions count from the corner in units, so the corner sample is 0.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (wcode)
        3'd3:    sample_position[i] = 6'(9 + i);
        3'd4:    sample_position[i] = 6'(25 + i);
        default: sample_position[i] = 6'(1 + i);
      endcase
      case (hcode)
        3'd3:    sample_position[8 + i] = 6'(9 + i);
        3'd4:    sample_position[8 + i] = 6'(25 + i);
        default: sample_position[8 + i] = 6'(1 + i);
      endcase
    end
    sample_position[16] = '0;
  end

  // LANE SELECT
  // Each round hands the next candidates in order to the lanes, up to eight in all. The count of
  // candidates below each entry saturates at three, which is all the lanes can tell apart.
  always_comb begin
    for (int k = 0; k < 17; k++) begin
      prefix[0][k] = {1'b0, remaining[k]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < 17; k++) begin
        prefix[level + 1][k] = prefix[level][k];
        if (k >= (1 << level)) begin
          prefix[level + 1][k] = (3'(prefix[level][k]) + 3'(prefix[level][k - (1 << level)]) > 3'd3)
                                 ? 2'd3 : prefix[level][k] + prefix[level][k - (1 << level)];
        end
      end
    end
    below[0] = '0;
    for (int k = 1; k < 17; k++) begin
      below[k] = prefix[5][k - 1];
    end
    for (int l = 0; l < WARP_LANES; l++) begin
      for (int k = 0; k < 17; k++) begin
        lane_select[l][k] = remaining[k] && below[k] == 2'(l) && 5'(slots) + 5'(l) < 5'd8;
      end
    end
  end

  always_comb begin
    selected = '0;
    slots_next = slots;
    for (int l = 0; l < WARP_LANES; l++) begin
      selected = selected | lane_select[l];
      slots_next = slots_next + 4'(|lane_select[l]);
    end
    remaining_next = remaining & ~selected;
    select_done = select_round >= 2'd2 && (remaining_next == '0 || slots_next >= 4'd8);
  end

  always_ff @(posedge clk) begin
    if (samples_valid) begin
      remaining <= sample_candidate;
      slots <= '0;
      select_round <= '0;
    end else if (select_active) begin
      remaining <= remaining_next;
      slots <= slots_next;
      select_round <= select_round + 2'd1;
    end
  end

  // At least three rounds run, so the sums never finish before the reciprocal is ready.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_active <= 1'b0;
      accumulate_active <= 1'b0;
    end else begin
      select_active <= samples_valid || (select_active && !select_done);
      accumulate_active <= select_active;
    end
  end

  // LANES
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (select_active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar l = 0; l < WARP_LANES; l++) begin : g_lane
    warp_lane u_lane (
      .clk             (lane_clk),
      .select          (lane_select[l]),
      .sample_u        (sample_u),
      .sample_v        (sample_v),
      .sample_position (sample_position),
      .u               (lane_u[l]),
      .v               (lane_v[l]),
      .moment_xu       (lane_xu[l]),
      .moment_yu       (lane_yu[l]),
      .moment_xv       (lane_xv[l]),
      .moment_yv       (lane_yv[l])
    );
  end

  // SUMS
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (samples_valid || accumulate_active),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_comb begin
    sum_u_next = sum_u;
    sum_v_next = sum_v;
    moment_xu_next = moment_xu;
    moment_yu_next = moment_yu;
    moment_xv_next = moment_xv;
    moment_yv_next = moment_yv;
    for (int l = 0; l < WARP_LANES; l++) begin
      sum_u_next = sum_u_next + 18'($signed(lane_u[l]));
      sum_v_next = sum_v_next + 18'($signed(lane_v[l]));
      moment_xu_next = moment_xu_next + 22'($signed(lane_xu[l]));
      moment_yu_next = moment_yu_next + 22'($signed(lane_yu[l]));
      moment_xv_next = moment_xv_next + 22'($signed(lane_xv[l]));
      moment_yv_next = moment_yv_next + 22'($signed(lane_yv[l]));
    end
  end

  always_ff @(posedge sum_clk) begin
    if (samples_valid) begin
      sum_u <= '0;
      sum_v <= '0;
      moment_xu <= '0;
      moment_yu <= '0;
      moment_xv <= '0;
      moment_yv <= '0;
    end else begin
      sum_u <= sum_u_next;
      sum_v <= sum_v_next;
      moment_xu <= moment_xu_next;
      moment_yu <= moment_yu_next;
      moment_xv <= moment_xv_next;
      moment_yv <= moment_yv_next;
    end
  end

  // SOLVER
  warp_solver u_solver (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .geometry_start (samples_valid),
    .sample_taken   (sample_taken),
    .block_wcode    (wcode),
    .block_hcode    (hcode),
    .sums_done      (accumulate_active && !select_active),
    .sum_u          (sum_u),
    .sum_v          (sum_v),
    .moment_xu      (moment_xu),
    .moment_yu      (moment_yu),
    .moment_xv      (moment_xv),
    .moment_yv      (moment_yv),
    .fit_done       (fit_done),
    .fit_valid      (fit_valid),
    .fit_key        (fit_key)
  );

  // RANK
  assign present[0] = warp_allowed && left_usable && left_model[121] && left_model[120:118] == ref_index;
  assign present[1] = warp_allowed && above_usable && above_model[121] && above_model[120:118] == ref_index;
  assign present[2] = warp_allowed && fit_valid;
  assign present[3] = warp_allowed && bank_stored[0];
  assign present[4] = warp_allowed && bank_stored[1];

  assign candidate[0] = {left_model[127:118], row, col, extended[1], extended[0], left_model[63:0]};
  assign candidate[1] = {above_model[127:118], row, col, extended[3], extended[2], above_model[63:0]};
  assign candidate[2] = {6'b0, 1'b1, ref_index, row, col, fit_key};
  assign candidate[3] = {bank_newest[127:118], row, col, extended[5], extended[4], bank_newest[63:0]};
  assign candidate[4] = {bank_older[127:118], row, col, extended[7], extended[6], bank_older[63:0]};

  warp_rank u_rank (
    .present   (present),
    .candidate (candidate),
    .models    (ranked)
  );

  // RESULT
  // One gate a model on the same enable, since the list output reads model m
  // into its quarter m. A single gate spread its branch over 130 x 250 um.
  // The result is offered in the cycle in which the fit is done, straight from
  // the rank, and from the held registers after it.
  for (genvar m = 0; m < 4; m++) begin : g_result
    logic model_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fit_done),
      .test_enable (scan_en),
      .gated_clk   (model_clk)
    );

    always_ff @(posedge model_clk) begin
      result_held[128 * m +: 128] <= ranked[128 * m +: 128];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || result_taken) begin
      result_ready <= 1'b0;
    end else if (fit_done) begin
      result_ready <= 1'b1;
    end
  end

  assign result_valid = result_ready | fit_done;
  assign result_models = fit_done ? ranked : result_held;

endmodule
