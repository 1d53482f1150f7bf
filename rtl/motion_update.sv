// Answer intake and the update of the line buffers by the chosen motion.
module motion_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,  // the reset synchronizer's output, one cycle ahead of reset

  // ANSWER PORT
  input  logic         sel_valid,
  output logic         sel_ready,
  input  logic [191:0] sel_data,
  input  logic         parser_took_last,

  // OPEN BLOCK
  input  logic [10:0]  block_col,
  input  logic [2:0]   block_wcode,

  // UPDATE, IN THE CYCLE AFTER THE ANSWER
  output logic         update_valid,
  output logic [63:0]  update_motion,
  output logic [127:0] update_model,

  // LAST UPDATE, FOR FORWARDING
  output logic         forward_valid,
  output logic [63:0]  forward_record,
  output logic [10:0]  forward_col,
  output logic [2:0]   forward_wcode,

  // ABOVE-ROW WRITES
  output logic         above_write,
  output logic [7:0]   above_write_mask,
  output logic [7:0]   above_write_address,
  output logic         above_write_busy
);

  logic         ready_held;
  logic [191:0] answer;
  logic [2:0]   groups_left;   // 8-column groups of the above row still to write

  logic [4:0] mapped_ref;
  logic [2:0] groups;
  logic [7:0] narrow_mask;

  // ANSWER PORT
  // The ready port is low in every cycle in which the reset is asserted, and in the cycle before it.
  assign sel_ready = ready_held & ~port_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_held <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (parser_took_last) begin
        ready_held <= 1'b1;
      end else if (sel_valid) begin
        ready_held <= 1'b0;
      end
      update_valid <= sel_valid & sel_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid & sel_ready) begin
      answer <= sel_data;
    end
  end

  // STORED MOTION AND MODEL
  assign mapped_ref = (answer[60:56] >= 5'd28) ? 5'd0 : answer[60:56];
  assign update_motion = {answer[63:61], mapped_ref, answer[55:0]};
  assign update_model = (answer[61] & answer[62]) ? answer[191:64] : 128'd0;

  // ABOVE-ROW WRITE SCHEDULE
  always_comb begin
    case (block_wcode)
      3'd3:    groups = 3'd2;
      3'd4:    groups = 3'd4;
      default: groups = 3'd1;
    endcase
    case (block_wcode)
      3'd0:    narrow_mask = 8'h03 << block_col[2:0];
      3'd1:    narrow_mask = 8'h0F << block_col[2:0];
      default: narrow_mask = 8'hFF;
    endcase
  end

  // The writes start in the cycle after the update, when the next block has
  // already read the above row in its launch cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_valid <= 1'b0;
      groups_left <= 3'd0;
    end else begin
      if (update_valid) begin
        forward_valid <= 1'b1;
        groups_left <= groups;
      end else if (groups_left != 3'd0) begin
        groups_left <= groups_left - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      forward_record <= update_motion;
      forward_col <= block_col;
      forward_wcode <= block_wcode;
      above_write_mask <= narrow_mask;
      above_write_address <= block_col[10:3];
    end else if (groups_left != 3'd0) begin
      above_write_address <= above_write_address + 8'd1;
    end
  end

  assign above_write = groups_left != 3'd0;
  assign above_write_busy = groups_left != 3'd0;

endmodule
