// APB register map of the configuration set, the apply command and the crossing status.
module apb_registers (
  input  logic            pclk,
  input  logic            preset,
  input  logic            port_reset,  // the reset synchronizer's output, equal to preset

  // APB
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  // Byte address bits and unnamed write bits are ignored by the map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  // REGISTER VALUES
  output logic            ctrl_temporal_enable,
  output logic [10:0]     frame_wmax,
  output logic [10:0]     frame_hmax,
  output logic [6:0][4:0] ref_dist,

  // APPLY AND STATUS
  output logic            apply_request,
  input  logic            request_open,
  input  logic            acknowledge_seen,
  input  logic            set_waiting
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_FRAME_SIZE = 10'h002;
  localparam logic [9:0] ADDRESS_REF_DIST0 = 10'h003;
  localparam logic [9:0] ADDRESS_REF_DIST1 = 10'h004;
  localparam logic [9:0] ADDRESS_APPLY = 10'h008;
  localparam logic [9:0] ADDRESS_STATUS = 10'h009;

  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;

  logic [9:0] word_address;

  logic hit_id;
  logic hit_ctrl;
  logic hit_frame_size;
  logic hit_ref_dist0;
  logic hit_ref_dist1;
  logic hit_apply;
  logic hit_status;
  logic hit_any;

  logic        apply_refused;
  logic        access_error;
  logic [31:0] read_value;
  logic        capture;
  logic        ready_held;
  logic        write_done;

  // DECODE
  assign word_address = apb_paddr[11:2];
  assign hit_id = word_address == ADDRESS_ID;
  assign hit_ctrl = word_address == ADDRESS_CTRL;
  assign hit_frame_size = word_address == ADDRESS_FRAME_SIZE;
  assign hit_ref_dist0 = word_address == ADDRESS_REF_DIST0;
  assign hit_ref_dist1 = word_address == ADDRESS_REF_DIST1;
  assign hit_apply = word_address == ADDRESS_APPLY;
  assign hit_status = word_address == ADDRESS_STATUS;
  assign hit_any = hit_id | hit_ctrl | hit_frame_size | hit_ref_dist0 | hit_ref_dist1 | hit_apply | hit_status;

  assign apply_refused = request_open | acknowledge_seen | set_waiting;
  assign access_error = ~hit_any | (apb_pwrite & (hit_id | hit_status | (hit_apply & apply_refused)));

  always_comb begin
    read_value = '0;
    unique case (1'b1)
      hit_id:         read_value = ID_VALUE;
      hit_ctrl:       read_value[0] = ctrl_temporal_enable;
      hit_frame_size: read_value = {5'd0, frame_hmax, 5'd0, frame_wmax};
      hit_ref_dist0:  read_value = {3'd0, ref_dist[3], 3'd0, ref_dist[2], 3'd0, ref_dist[1], 3'd0, ref_dist[0]};
      hit_ref_dist1:  read_value = {11'd0, ref_dist[6], 3'd0, ref_dist[5], 3'd0, ref_dist[4]};
      hit_status:     read_value[2:0] = {set_waiting, acknowledge_seen, request_open};
      default:        read_value = '0;
    endcase
  end

  // RESPONSE
  // Read data and error are registered before the access phase, and again in
  // a held access phase, so both come from flops when the master samples them.
  // The apply decision is made at the same edge as the error it reports.
  // The ready port is low in every cycle in which the reset is asserted.
  assign apb_pready = ready_held & ~port_reset;
  assign capture = apb_psel & ~(apb_penable & apb_pready);
  assign write_done = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  always_ff @(posedge pclk) begin
    if (preset) begin
      ready_held <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready_held <= 1'b1;
      if (capture) begin
        apb_pslverr <= access_error;
        apb_prdata <= read_value;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (preset) begin
      ctrl_temporal_enable <= 1'b0;
      frame_wmax <= 11'h7FF;
      frame_hmax <= 11'h7FF;
      ref_dist <= '0;
    end else if (write_done) begin
      if (hit_ctrl) begin
        ctrl_temporal_enable <= apb_pwdata[0];
      end
      if (hit_frame_size) begin
        frame_wmax <= apb_pwdata[10:0];
        frame_hmax <= apb_pwdata[26:16];
      end
      if (hit_ref_dist0) begin
        ref_dist[0] <= apb_pwdata[4:0];
        ref_dist[1] <= apb_pwdata[12:8];
        ref_dist[2] <= apb_pwdata[20:16];
        ref_dist[3] <= apb_pwdata[28:24];
      end
      if (hit_ref_dist1) begin
        ref_dist[4] <= apb_pwdata[4:0];
        ref_dist[5] <= apb_pwdata[12:8];
        ref_dist[6] <= apb_pwdata[20:16];
      end
    end
  end

  // APPLY
  assign apply_request = write_done & hit_apply & apb_pwdata[0];

endmodule
