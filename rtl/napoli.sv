// Motion vector and warp candidate list builder of one decoder core.
module napoli #(
  parameter int WARP_LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // BLOCK HEADER
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [63:0]  hdr_data,

  // CHOSEN MOTION AND WARP MODEL
  input  logic         sel_valid,
  output logic         sel_ready,
  input  logic [191:0] sel_data,

  // CANDIDATE LIST
  output logic [511:0] lst_data,
  output logic         lst_last,
  output logic         lst_parser_valid,
  input  logic         lst_parser_ready,
  output logic         lst_inter_valid,
  input  logic         lst_inter_ready,

  // PROJECTED MOTION FIELD
  input  logic         tmv_valid,
  output logic         tmv_ready,
  input  logic [127:0] tmv_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  // The chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  // Each ready port (hdr_ready, sel_ready, tmv_ready, apb_pready) is gated by its domain's synchronizer output
  logic reset;
  logic port_reset;
  logic preset;
  logic pport_reset;

  reset_sync #(
    .PORT_STAGE (1'b1)
  ) u_clk_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  reset_sync u_pclk_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (preset),
    .port_reset (pport_reset)
  );

  assign scan_out = 8'd0;

  // CONFIGURATION
  logic            ctrl_temporal_enable;
  logic [10:0]     frame_wmax;
  logic [10:0]     frame_hmax;
  logic [6:0][4:0] ref_dist;
  logic            apply_request;
  logic            request_open;
  logic            acknowledge_seen;
  logic            set_waiting;
  logic            frame_start_taken;
  logic            active_temporal_enable;
  logic [10:0]     active_frame_wmax;
  logic [10:0]     active_frame_hmax;
  logic [6:0][4:0] active_ref_dist;

  apb_registers u_apb_registers (
    .pclk                 (pclk),
    .preset               (preset),
    .port_reset           (pport_reset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .ctrl_temporal_enable (ctrl_temporal_enable),
    .frame_wmax           (frame_wmax),
    .frame_hmax           (frame_hmax),
    .ref_dist             (ref_dist),
    .apply_request        (apply_request),
    .request_open         (request_open),
    .acknowledge_seen     (acknowledge_seen),
    .set_waiting          (set_waiting)
  );

  config_sync u_config_sync (
    .pclk                   (pclk),
    .preset                 (preset),
    .pclk_reset_n           (presetn),
    .ctrl_temporal_enable   (ctrl_temporal_enable),
    .frame_wmax             (frame_wmax),
    .frame_hmax             (frame_hmax),
    .ref_dist               (ref_dist),
    .apply_request          (apply_request),
    .request_open           (request_open),
    .acknowledge_seen       (acknowledge_seen),
    .set_waiting            (set_waiting),
    .clk                    (clk),
    .reset                  (reset),
    .frame_start_taken      (frame_start_taken),
    .active_temporal_enable (active_temporal_enable),
    .active_frame_wmax      (active_frame_wmax),
    .active_frame_hmax      (active_frame_hmax),
    .active_ref_dist        (active_ref_dist)
  );

  // HEADERS
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_taken;

  header_queue u_header_queue (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_data   (hdr_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_taken (head_taken)
  );

  // SEQUENCER
  logic        update_valid;
  logic        above_write_busy;
  logic        field_ready;
  logic        launch;
  logic        field_switch;
  logic        temporal_read;
  logic        bank_clear;
  logic [10:0] launch_col;
  logic [10:0] launch_row;
  logic [2:0]  launch_wcode;
  logic [2:0]  launch_hcode;
  logic [4:0]  launch_ref;
  logic        launch_warp;
  logic        launch_above_available;
  logic        launch_left_available;
  logic [10:0] block_col;
  logic [10:0] block_row;
  logic [2:0]  block_wcode;
  logic [2:0]  block_hcode;
  logic [4:0]  block_ref;
  logic [27:0] block_tag;
  logic        block_above_available;
  logic        block_left_available;
  logic        block_temporal;
  logic [11:2] stage;

  block_sequencer u_sequencer (
    .clk                    (clk),
    .reset                  (reset),
    .head_valid             (head_valid),
    .head_data              (head_data),
    .head_taken             (head_taken),
    .frame_start_taken      (frame_start_taken),
    .answer_taken           (update_valid),
    .above_write_busy       (above_write_busy),
    .temporal_enable        (active_temporal_enable),
    .field_ready            (field_ready),
    .launch                 (launch),
    .field_switch           (field_switch),
    .temporal_read          (temporal_read),
    .bank_clear             (bank_clear),
    .launch_col             (launch_col),
    .launch_row             (launch_row),
    .launch_wcode           (launch_wcode),
    .launch_hcode           (launch_hcode),
    .launch_ref             (launch_ref),
    .launch_warp            (launch_warp),
    .launch_above_available (launch_above_available),
    .launch_left_available  (launch_left_available),
    .block_col              (block_col),
    .block_row              (block_row),
    .block_wcode            (block_wcode),
    .block_hcode            (block_hcode),
    .block_ref              (block_ref),
    .block_tag              (block_tag),
    .block_above_available  (block_above_available),
    .block_left_available   (block_left_available),
    .block_temporal         (block_temporal),
    .stage                  (stage)
  );

  // ANSWER AND UPDATES
  logic         parser_took_last;
  logic [63:0]  update_motion;
  logic [127:0] update_model;
  logic         forward_valid;
  logic [63:0]  forward_record;
  logic [10:0]  forward_col;
  logic [2:0]   forward_wcode;
  logic         above_write;
  logic [7:0]   above_write_mask;
  logic [7:0]   above_write_address;

  motion_update u_motion_update (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .sel_valid           (sel_valid),
    .sel_ready           (sel_ready),
    .sel_data            (sel_data),
    .parser_took_last    (parser_took_last),
    .block_col           (block_col),
    .block_wcode         (block_wcode),
    .update_valid        (update_valid),
    .update_motion       (update_motion),
    .update_model        (update_model),
    .forward_valid       (forward_valid),
    .forward_record      (forward_record),
    .forward_col         (forward_col),
    .forward_wcode       (forward_wcode),
    .above_write         (above_write),
    .above_write_mask    (above_write_mask),
    .above_write_address (above_write_address),
    .above_write_busy    (above_write_busy)
  );

  // LINE BUFFERS
  logic [7:0][63:0]  above_record;
  logic [7:0][63:0]  left_sample;
  logic [63:0]       corner_sample;
  logic [63:0]       corner_value;
  logic [16:0][63:0] sample_record;
  logic [16:0]       sample_candidate;

  above_motion_buffer u_above_motion_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (launch),
    .read_group    (launch_col[10:3]),
    .read_wcode    (launch_wcode),
    .capture       (stage[2]),
    .write         (above_write),
    .write_mask    (above_write_mask),
    .write_address (above_write_address),
    .write_data    (forward_record),
    .above_record  (above_record)
  );

  left_context u_left_context (
    .clk           (clk),
    .scan_en       (scan_en),
    .update        (update_valid),
    .update_row    (block_row[4:0]),
    .update_hcode  (block_hcode),
    .update_record (update_motion),
    .corner_value  (corner_value),
    .prepare       (stage[2]),
    .block_row     (block_row[4:1]),
    .block_hcode   (block_hcode),
    .left_sample   (left_sample),
    .corner_sample (corner_sample)
  );

  spatial_scan u_spatial_scan (
    .clk              (clk),
    .prepare          (stage[2]),
    .block_col        (block_col),
    .block_row        (block_row),
    .block_wcode      (block_wcode),
    .block_hcode      (block_hcode),
    .block_ref        (block_ref),
    .above_available  (block_above_available),
    .left_available   (block_left_available),
    .frame_wmax       (active_frame_wmax),
    .frame_hmax       (active_frame_hmax),
    .forward_valid    (forward_valid),
    .forward_record   (forward_record),
    .forward_col      (forward_col),
    .forward_wcode    (forward_wcode),
    .above_record     (above_record),
    .left_sample      (left_sample),
    .corner_sample    (corner_sample),
    .sample_record    (sample_record),
    .sample_candidate (sample_candidate),
    .corner_value     (corner_value)
  );

  // TEMPORAL CANDIDATE
  logic        temporal_valid;
  logic [27:0] temporal_key;

  temporal_buffer u_temporal_buffer (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .tmv_valid      (tmv_valid),
    .tmv_ready      (tmv_ready),
    .tmv_data       (tmv_data),
    .field_ready    (field_ready),
    .read           (temporal_read),
    .field_switch   (field_switch),
    .launch_col     (launch_col[4:0]),
    .launch_row     (launch_row[4:0]),
    .launch_wcode   (launch_wcode),
    .launch_hcode   (launch_hcode),
    .stage          (stage[5:2]),
    .block_temporal (block_temporal),
    .block_ref      (block_ref),
    .ref_dist       (active_ref_dist),
    .temporal_valid (temporal_valid),
    .temporal_key   (temporal_key)
  );

  // MV BANK
  logic [7:0][55:0] bank_key;
  logic [3:0]       bank_count;

  mv_bank u_mv_bank (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .update        (update_valid),
    .update_record (update_motion),
    .bank_clear    (bank_clear),
    .stage         (stage[5:2]),
    .block_ref     (block_ref),
    .bank_key      (bank_key),
    .bank_count    (bank_count)
  );

  // STACK AND RANK
  logic [17:0][55:0] entry_key;
  logic [17:0]       entry_first;
  logic [17:0][7:0]  entry_weight;
  logic [7:0]        context_bits;
  logic              beat0_valid;
  logic [511:0]      beat0_data;
  logic              beat0_taken;

  candidate_stack u_candidate_stack (
    .clk              (clk),
    .scan_en          (scan_en),
    .stage            (stage[6:3]),
    .sample_record    (sample_record),
    .sample_candidate (sample_candidate),
    .block_wcode      (block_wcode),
    .block_hcode      (block_hcode),
    .temporal_valid   (temporal_valid),
    .temporal_key     (temporal_key),
    .entry_key        (entry_key),
    .entry_first      (entry_first),
    .entry_weight     (entry_weight),
    .context_bits     (context_bits)
  );

  candidate_rank u_candidate_rank (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .stage        (stage[11:7]),
    .entry_key    (entry_key),
    .entry_first  (entry_first),
    .entry_weight (entry_weight),
    .context_bits (context_bits),
    .bank_key     (bank_key),
    .bank_count   (bank_count),
    .block_ref    (block_ref),
    .block_tag    (block_tag),
    .beat0_valid  (beat0_valid),
    .beat0_data   (beat0_data),
    .beat0_taken  (beat0_taken)
  );

  // WARP CANDIDATES
  logic         result_valid;
  logic [511:0] result_models;
  logic         result_taken;

  warp_unit #(
    .WARP_LANES (WARP_LANES)
  ) u_warp_unit (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frame_wmax       (active_frame_wmax),
    .frame_hmax       (active_frame_hmax),
    .block_start      (launch),
    .block_col        (launch_col),
    .block_row        (launch_row),
    .block_wcode      (launch_wcode),
    .block_hcode      (launch_hcode),
    .block_ref        (launch_ref),
    .block_warp       (launch_warp),
    .above_available  (launch_above_available),
    .left_available   (launch_left_available),
    .samples_valid    (stage[3]),
    .sample_record    (sample_record),
    .sample_candidate (sample_candidate),
    .update_valid     (update_valid),
    .update_col       (block_col),
    .update_row       (block_row),
    .update_wcode     (block_wcode),
    .update_hcode     (block_hcode),
    .update_motion    (update_motion),
    .update_model     (update_model),
    .bank_clear       (bank_clear),
    .result_valid     (result_valid),
    .result_models    (result_models),
    .result_taken     (result_taken)
  );

  // LIST OUTPUT
  list_output u_list_output (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .beat0_valid      (beat0_valid),
    .beat0_data       (beat0_data),
    .beat0_taken      (beat0_taken),
    .beat1_valid      (result_valid),
    .beat1_data       (result_models),
    .beat1_taken      (result_taken),
    .parser_took_last (parser_took_last),
    // The sequencer waits for the answer, which comes only after the parser
    // took beat 1, so the end of the whole list is not needed here
    /* verilator lint_off PINCONNECTEMPTY */
    .list_done        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lst_data         (lst_data),
    .lst_last         (lst_last),
    .lst_parser_valid (lst_parser_valid),
    .lst_parser_ready (lst_parser_ready),
    .lst_inter_valid  (lst_inter_valid),
    .lst_inter_ready  (lst_inter_ready)
  );

endmodule
