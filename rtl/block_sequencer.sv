// Block sequencer: takes headers in order, opens one block at a time and steps it through the list pipeline.
module block_sequencer (
  input  logic        clk,
  input  logic        reset,

  // HEADER QUEUE
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_taken,
  output logic        frame_start_taken,

  // CONDITIONS
  input  logic        answer_taken,      // answer of the open block registered last cycle
  input  logic        above_write_busy,
  input  logic        temporal_enable,
  input  logic        field_ready,

  // LAUNCH, FROM THE HEAD ENTRY
  output logic        launch,
  output logic        field_switch,
  output logic        temporal_read,
  output logic        bank_clear,
  output logic [10:0] launch_col,
  output logic [10:0] launch_row,
  output logic [2:0]  launch_wcode,
  output logic [2:0]  launch_hcode,
  output logic [4:0]  launch_ref,
  output logic        launch_warp,
  output logic        launch_above_available,
  output logic        launch_left_available,

  // OPEN BLOCK
  output logic [10:0] block_col,
  output logic [10:0] block_row,
  output logic [2:0]  block_wcode,
  output logic [2:0]  block_hcode,
  output logic [4:0]  block_ref,
  output logic [27:0] block_tag,
  output logic        block_above_available,
  output logic        block_left_available,
  output logic        block_temporal,

  // PIPELINE STAGES
  output logic [11:2] stage            // stage[k] is high in cycle Ck of the open block
);

  logic block_open;     // launched and its answer not yet taken
  logic frame_applied;  // the head's frame start has already moved the pending set
  logic open;

  logic       frame_start;
  logic       row_start;
  logic       superblock_start;
  logic       opened;
  logic       ready_to_start;
  logic       frame_pending;
  logic       field_wait;

  // HEADER DECODE
  assign launch_col = head_data[10:0];
  assign launch_row = head_data[21:11];
  assign launch_wcode = (head_data[24:22] > 3'd4) ? 3'd4 : head_data[24:22];
  assign launch_hcode = (head_data[27:25] > 3'd4) ? 3'd4 : head_data[27:25];
  assign launch_ref = (head_data[32:28] >= 5'd28) ? 5'd0 : head_data[32:28];
  assign launch_warp = head_data[33];
  assign frame_start = head_data[34];
  assign row_start = head_data[35];

  assign superblock_start = (launch_col[4:0] == 5'd0) & (launch_row[4:0] == 5'd0);
  assign opened = open | frame_start;
  assign launch_above_available = opened & (launch_row != 11'd0);
  assign launch_left_available = opened & (launch_col != 11'd0);

  // LAUNCH
  // A frame-start header first moves the pending set to active and launches
  // one cycle later, so that its own list and temporal wait see the new set.
  assign ready_to_start = head_valid & (~block_open | answer_taken) & ~above_write_busy;
  assign frame_pending = frame_start & ~frame_applied;
  assign field_wait = superblock_start & temporal_enable & ~field_ready;

  assign frame_start_taken = ready_to_start & frame_pending;
  assign launch = ready_to_start & ~frame_pending & ~field_wait;
  assign head_taken = launch;
  assign field_switch = launch & superblock_start & temporal_enable;
  assign temporal_read = launch & temporal_enable;
  assign bank_clear = launch & (frame_start | row_start);

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      frame_applied <= 1'b0;
      open <= 1'b0;
      stage <= '0;
    end else begin
      block_open <= launch | (block_open & ~answer_taken);
      frame_applied <= frame_start_taken | (frame_applied & ~launch);
      open <= open | (launch & frame_start);
      stage <= {stage[10:2], launch};
    end
  end

  // OPEN BLOCK REGISTER
  always_ff @(posedge clk) begin
    if (launch) begin
      block_col <= launch_col;
      block_row <= launch_row;
      block_wcode <= launch_wcode;
      block_hcode <= launch_hcode;
      block_ref <= launch_ref;
      block_tag <= head_data[63:36];
      block_above_available <= launch_above_available;
      block_left_available <= launch_left_available;
      block_temporal <= temporal_enable & (launch_ref < 5'd7) & opened;
    end
  end

endmodule
