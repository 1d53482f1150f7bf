// Projected motion field intake, double field buffer and the scaled temporal candidate.
module temporal_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_reset,  // the reset synchronizer's output, one cycle ahead of reset
  input  logic            scan_en,

  // PROJECTED MOTION FIELD
  input  logic            tmv_valid,
  output logic            tmv_ready,
  // Bits 127:111 of a beat are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]    tmv_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // FIELD STATE
  output logic            field_ready,      // the next field is complete

  // READ, IN THE LAUNCH CYCLE
  input  logic            read,
  input  logic            field_switch,
  input  logic [4:0]      launch_col,       // col mod 32
  input  logic [4:0]      launch_row,       // row mod 32
  input  logic [2:0]      launch_wcode,
  input  logic [2:0]      launch_hcode,

  // SCALING
  input  logic [5:2]      stage,
  input  logic            block_temporal,
  input  logic [4:0]      block_ref,
  input  logic [6:0][4:0] ref_dist,
  output logic            temporal_valid,
  output logic [27:0]     temporal_key
);

  logic [110:0] beat;
  logic         beat_clk;
  logic [2:0]   write_slot;      // one-hot: entry 0, 1 or 2 of the beat is written
  logic         current;         // buffer that holds the current field
  logic         read_buffer_held;
  logic         ready_held;

  logic [1:0]  entry_number;
  logic [8:0]  write_index;
  logic        write;
  logic [33:0] write_entry;
  logic        read_buffer;
  logic [4:0]  cell_row_half;
  logic [4:0]  cell_col_half;
  logic [3:0]  cell_row;
  logic [3:0]  cell_col;
  logic [2:0]  next_slot;
  logic        field_ready_next;

  logic [1:0][33:0] read_data;

  // BEAT INTAKE
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (tmv_valid & tmv_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= tmv_data[110:0];
  end

  // ENTRY WRITES
  // Each beat is written one entry per cycle, so tmv_ready is high in one
  // cycle of three and stays low from a last beat until its field is used.
  // The ready port is low in every cycle in which the reset is asserted, and in the cycle before it.
  assign tmv_ready = ready_held & ~port_reset;
  assign next_slot = {write_slot[1:0], tmv_valid & tmv_ready};
  assign field_ready_next = field_switch ? 1'b0 : (field_ready | (write_slot[2] & beat[110]));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 3'd0;
      field_ready <= 1'b0;
      ready_held <= 1'b0;
      current <= 1'b0;
    end else begin
      write_slot <= next_slot;
      field_ready <= field_ready_next;
      ready_held <= ~next_slot[0] & ~next_slot[1] & ~(next_slot[2] & beat[110]) & ~field_ready_next;
      if (field_switch) begin
        current <= ~current;
      end
    end
  end

  always_comb begin
    case (1'b1)
      write_slot[1]: entry_number = 2'd1;
      write_slot[2]: entry_number = 2'd2;
      default:       entry_number = 2'd0;
    endcase
  end

  assign write_index = {1'b0, beat[109:102]} + {7'd0, entry_number};
  assign write = (write_slot != 3'd0) & ~write_index[8];
  assign write_entry = beat[34 * entry_number +: 34];

  // FIELD BUFFERS
  always_comb begin
    cell_row_half = 5'(({1'b0, launch_row} + (6'd1 << launch_hcode)) >> 1);
    cell_col_half = 5'(({1'b0, launch_col} + (6'd1 << launch_wcode)) >> 1);
    cell_row = cell_row_half[4] ? 4'd15 : cell_row_half[3:0];
    cell_col = cell_col_half[4] ? 4'd15 : cell_col_half[3:0];
  end

  assign read_buffer = current ^ field_switch;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = write & (current != 1'(buffer));
    assign buffer_read = read & (read_buffer == 1'(buffer));

    sram_256x34 u_sram (
      .clk        (clk),
      .enable     (buffer_write | buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? write_index[7:0] : {cell_row, cell_col}),
      .write_data (write_entry),
      .read_data  (read_data[buffer])
    );
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_buffer_held <= read_buffer;
    end
  end

  // SCALING PIPELINE
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;

  logic [33:0]        entry;
  logic signed [18:0] factor;           // D * inv(dist)
  logic               factor_valid;
  logic signed [32:0] product_row;
  logic signed [32:0] product_col;
  logic               product_valid;

  logic [14:0]        inverse;
  logic signed [4:0]  distance;
  logic signed [32:0] rounded_row;
  logic signed [32:0] rounded_col;
  logic signed [18:0] shifted_row;
  logic signed [18:0] shifted_col;

  clock_gate u_stage2_gate (.clk(clk), .enable(stage[2]), .test_enable(scan_en), .gated_clk(stage2_clk));
  clock_gate u_stage3_gate (.clk(clk), .enable(stage[3]), .test_enable(scan_en), .gated_clk(stage3_clk));
  clock_gate u_stage4_gate (.clk(clk), .enable(stage[4]), .test_enable(scan_en), .gated_clk(stage4_clk));
  clock_gate u_stage5_gate (.clk(clk), .enable(stage[5]), .test_enable(scan_en), .gated_clk(stage5_clk));

  // C2 entry
  always_ff @(posedge stage2_clk) begin
    entry <= read_data[read_buffer_held];
  end

  // C3 distance factor
  always_comb begin
    case (entry[32:28])
      5'd1:    inverse = 15'd16384;
      5'd2:    inverse = 15'd8192;
      5'd3:    inverse = 15'd5461;
      5'd4:    inverse = 15'd4096;
      5'd5:    inverse = 15'd3276;
      5'd6:    inverse = 15'd2730;
      5'd7:    inverse = 15'd2340;
      5'd8:    inverse = 15'd2048;
      5'd9:    inverse = 15'd1820;
      5'd10:   inverse = 15'd1638;
      5'd11:   inverse = 15'd1489;
      5'd12:   inverse = 15'd1365;
      5'd13:   inverse = 15'd1260;
      5'd14:   inverse = 15'd1170;
      5'd15:   inverse = 15'd1092;
      5'd16:   inverse = 15'd1024;
      5'd17:   inverse = 15'd963;
      5'd18:   inverse = 15'd910;
      5'd19:   inverse = 15'd862;
      5'd20:   inverse = 15'd819;
      5'd21:   inverse = 15'd780;
      5'd22:   inverse = 15'd744;
      5'd23:   inverse = 15'd712;
      5'd24:   inverse = 15'd682;
      5'd25:   inverse = 15'd655;
      5'd26:   inverse = 15'd630;
      5'd27:   inverse = 15'd606;
      5'd28:   inverse = 15'd585;
      5'd29:   inverse = 15'd564;
      5'd30:   inverse = 15'd546;
      5'd31:   inverse = 15'd528;
      default: inverse = 15'd0;
    endcase
    case (block_ref)
      5'd1:    distance = ref_dist[1];
      5'd2:    distance = ref_dist[2];
      5'd3:    distance = ref_dist[3];
      5'd4:    distance = ref_dist[4];
      5'd5:    distance = ref_dist[5];
      5'd6:    distance = ref_dist[6];
      default: distance = ref_dist[0];
    endcase
  end

  always_ff @(posedge stage3_clk) begin
    factor <= $signed({{14{distance[4]}}, distance}) * $signed({4'd0, inverse});
    factor_valid <= block_temporal & entry[33] & (entry[32:28] != 5'd0);
  end

  // C4 products
  always_ff @(posedge stage4_clk) begin
    product_row <= $signed({{19{entry[13]}}, entry[13:0]}) * $signed({{14{factor[18]}}, factor});
    product_col <= $signed({{19{entry[27]}}, entry[27:14]}) * $signed({{14{factor[18]}}, factor});
    product_valid <= factor_valid;
  end

  // C5 rounding and clamp
  assign rounded_row = product_row + 33'sd8192;
  assign rounded_col = product_col + 33'sd8192;
  assign shifted_row = 19'(rounded_row >>> 14);
  assign shifted_col = 19'(rounded_col >>> 14);

  always_ff @(posedge stage5_clk) begin
    temporal_valid <= product_valid;
    temporal_key[13:0] <= clamp14(shifted_row);
    temporal_key[27:14] <= clamp14(shifted_col);
  end

  function automatic logic [13:0] clamp14(logic signed [18:0] value);
    if (value > 19'sd8191) begin
      return 14'h1FFF;
    end else if (value < -19'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

endmodule
