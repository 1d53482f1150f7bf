// Staging, pending and active configuration sets and their request handshake from pclk to clk.
module config_sync (
  // PCLK DOMAIN
  input  logic            pclk,
  input  logic            preset,
  input  logic            pclk_reset_n,    // raw presetn, for the clk side
  input  logic            ctrl_temporal_enable,
  input  logic [10:0]     frame_wmax,
  input  logic [10:0]     frame_hmax,
  input  logic [6:0][4:0] ref_dist,
  input  logic            apply_request,
  output logic            request_open,
  output logic            acknowledge_seen,
  output logic            set_waiting,

  // CLK DOMAIN
  input  logic            clk,
  input  logic            reset,
  input  logic            frame_start_taken,
  output logic            active_temporal_enable,
  output logic [10:0]     active_frame_wmax,
  output logic [10:0]     active_frame_hmax,
  output logic [6:0][4:0] active_ref_dist
);

  logic            staging_temporal_enable;
  logic [10:0]     staging_frame_wmax;
  logic [10:0]     staging_frame_hmax;
  logic [6:0][4:0] staging_ref_dist;

  logic            pending_temporal_enable;
  logic [10:0]     pending_frame_wmax;
  logic [10:0]     pending_frame_hmax;
  logic [6:0][4:0] pending_ref_dist;

  logic request;         // pclk
  logic request_seen;    // request in clk
  logic acknowledge;     // clk
  logic waiting;         // clk, pending set not yet active
  logic pclk_running;    // clk, presetn seen high
  logic copy;

  // STAGING SET
  // Staging has no reset, so a reset of pclk during a request cannot change
  // the values that the clk side may still be copying.
  always_ff @(posedge pclk) begin
    if (apply_request) begin
      staging_temporal_enable <= ctrl_temporal_enable;
      staging_frame_wmax <= frame_wmax;
      staging_frame_hmax <= frame_hmax;
      staging_ref_dist <= ref_dist;
    end
  end

  // REQUEST
  always_ff @(posedge pclk) begin
    if (preset) begin
      request <= 1'b0;
    end else if (apply_request) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  assign request_open = request;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // ACKNOWLEDGE
  // Staging is read only under the synchronized request, while the pclk side
  // refuses every apply, so the copy sees stable data.
  // A request is taken only while the pclk side is out of reset. At power-up the pclk side clears its request a few
  // pclk cycles after presetn falls, and the clk side may leave reset before that.
  sync_2ff u_pclk_reset_sync (
    .clk      (clk),
    .data_in  (pclk_reset_n),
    .data_out (pclk_running)
  );

  assign copy = request_seen & ~acknowledge & pclk_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // PENDING SET
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_temporal_enable <= 1'b0;
      pending_frame_wmax <= 11'h7FF;
      pending_frame_hmax <= 11'h7FF;
      pending_ref_dist <= '0;
    end else if (copy) begin
      pending_temporal_enable <= staging_temporal_enable;
      pending_frame_wmax <= staging_frame_wmax;
      pending_frame_hmax <= staging_frame_hmax;
      pending_ref_dist <= staging_ref_dist;
    end
  end

  // WAITING MARK
  // A copy in the cycle of a frame start wins, so the new set waits for the next frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else if (copy) begin
      waiting <= 1'b1;
    end else if (frame_start_taken) begin
      waiting <= 1'b0;
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (reset) begin
      active_temporal_enable <= 1'b0;
      active_frame_wmax <= 11'h7FF;
      active_frame_hmax <= 11'h7FF;
      active_ref_dist <= '0;
    end else if (frame_start_taken & waiting) begin
      active_temporal_enable <= pending_temporal_enable;
      active_frame_wmax <= pending_frame_wmax;
      active_frame_hmax <= pending_frame_hmax;
      active_ref_dist <= pending_ref_dist;
    end
  end

  // STATUS TO PCLK
  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_waiting_sync (
    .clk      (pclk),
    .data_in  (waiting),
    .data_out (set_waiting)
  );

endmodule
