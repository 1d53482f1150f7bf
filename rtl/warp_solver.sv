// Least-squares warp model of a block from its neighbour motion samples.
module warp_solver (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               geometry_start,
  input  logic [16:0]        sample_taken,
  input  logic [2:0]         block_wcode,
  input  logic [2:0]         block_hcode,
  input  logic               sums_done,
  input  logic signed [17:0] sum_u,
  input  logic signed [17:0] sum_v,
  input  logic signed [21:0] moment_xu,
  input  logic signed [21:0] moment_yu,
  input  logic signed [21:0] moment_xv,
  input  logic signed [21:0] moment_yv,
  output logic               fit_done,
  output logic               fit_valid,
  output logic [95:0]        fit_key
);

  // Sample positions are taken from the corner at (-2, -2) in units of 4 pixels. The centred
  // sums do not move with the origin, and the scale drops out of the gains exactly: the
  // determinant is 1/256 of the one in pixels with the same table index, the numerators are
  // 1/64, and the final shift is the exponent plus 6 instead of plus 4. The translation needs the
  // position sums in pixels, 4 times the unit sum less 2 n.

  typedef logic [14:0] reciprocal_table_t [257];

  function automatic reciprocal_table_t build_reciprocal_table();
    reciprocal_table_t table_value;
    for (int i = 0; i < 257; i++) begin
      table_value[i] = 15'((4194304 + (256 + i) / 2) / (256 + i));
    end
    return table_value;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = build_reciprocal_table();

  logic [5:0]  geometry_step;
  logic [6:0]  phase;
  logic        geometry_clk;
  logic        product_clk;
  logic        numerator_clk;
  logic        scale_clk;

  logic [7:0]  left_taken;
  logic [3:0]  above_count;
  logic [3:0]  left_before [8];
  logic [7:0]  left_used_next;
  logic        corner_used_next;
  logic [3:0]  count_next;

  logic [3:0]  count;               // n, the number of fit samples
  logic [7:0]  above_used;
  logic [7:0]  left_used;
  logic [7:0][5:0]  above_position;
  logic [7:0][5:0]  left_position;
  logic [7:0][10:0] above_square;
  logic [7:0][10:0] left_square;
  logic [7:0]  above_first_next;
  logic [12:0] above_second_next;
  logic [7:0]  left_first_next;
  logic [12:0] left_second_next;
  logic [10:0] mean_factor_next;

  logic [7:0]  above_first;         // sum of positions
  logic [12:0] above_second;        // sum of squared positions
  logic [7:0]  left_first;
  logic [12:0] left_second;
  logic [10:0] mean_factor;
  logic signed [21:0] position_x;   // Sx N(n), the pixel position sum times 4096 / n
  logic signed [21:0] position_y;

  logic [13:0] centred_xx;
  logic [13:0] centred_yy;
  logic [13:0] cross_first;         // product of the two position sums
  logic [18:0] above_left_cross;    // above positions times left squares
  logic [18:0] left_above_cross;

  logic [27:0] determinant_product;
  logic [27:0] determinant_cross;
  logic [16:0] gain_cyy;
  logic [16:0] gain_cxx;
  logic [16:0] gain_cross;
  logic [21:0] gain_above_sum;
  logic [21:0] gain_left_sum;

  logic [26:0] determinant_next;
  logic [4:0]  exponent_next;
  logic [26:0] determinant;
  logic [4:0]  exponent;
  logic        solvable;

  logic [8:0]  fraction;
  logic [8:0]  table_index;
  logic [14:0] reciprocal;

  logic [16:0] coefficient_x;
  logic [16:0] coefficient_y;
  logic [21:0] coefficient_sum;
  logic        scale_numerator;
  logic signed [15:0] scaled_u;
  logic signed [15:0] scaled_v;
  logic        in_range_u;
  logic        in_range_v;

  logic signed [27:0] total_u;
  logic signed [27:0] total_v;
  logic signed [27:0] mean_u;       // Su N(n) plus 2^11
  logic signed [27:0] mean_v;
  logic [12:0] gain_a;
  logic [12:0] gain_b;
  logic [12:0] gain_c;
  logic [12:0] gain_d;
  logic        mean_clk;
  logic        first_gain_clk;
  logic        second_gain_clk;
  logic        range_a;
  logic        range_b;
  logic        range_c;
  logic        range_d;
  logic        translation_clk;
  logic signed [12:0] offset_gain_u;
  logic signed [12:0] offset_gain_v;
  logic signed [21:0] offset_position;
  logic signed [38:0] translation_base_u;
  logic signed [38:0] translation_base_v;
  logic signed [38:0] translation_u;
  logic signed [38:0] translation_v;
  logic signed [15:0] tx;
  logic signed [15:0] ty;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      geometry_step <= '0;
      phase <= '0;
    end else begin
      geometry_step <= {geometry_step[4:0], geometry_start};
      phase <= {phase[5:0], sums_done};
    end
  end

  assign fit_done = phase[6];

  // Geometry registers reload through the whole window. Their inputs settle stage by stage
  // and hold until the next block, so the last load of each stage is the right one.
  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (|geometry_step),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  // FIT SAMPLES
  // Above samples come first and never pass eight, so only the left and corner samples are cut.
  assign left_taken = sample_taken[15:8];
  assign above_count = 4'($countones(sample_taken[7:0]));

  always_comb begin
    left_before[0] = above_count;
    for (int j = 1; j < 8; j++) begin
      left_before[j] = left_before[j - 1] + 4'(left_taken[j - 1]);
    end
    for (int j = 0; j < 8; j++) begin
      left_used_next[j] = left_taken[j] && left_before[j] < 4'd8;
    end
    corner_used_next = sample_taken[16] && (5'(above_count) + 5'($countones(left_taken))) < 5'd8;
    count_next = above_count + 4'($countones(left_used_next)) + 4'(corner_used_next);
  end

  always_ff @(posedge geometry_clk) begin
    count <= count_next;
    above_used <= sample_taken[7:0];
    left_used <= left_used_next;
  end

  // POSITION SUMS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (block_wcode)
        3'd3:    above_position[i] = 6'(9 + i);
        3'd4:    above_position[i] = 6'(25 + i);
        default: above_position[i] = 6'(1 + i);
      endcase
      case (block_wcode)
        3'd3:    above_square[i] = 11'((9 + i) * (9 + i));
        3'd4:    above_square[i] = 11'((25 + i) * (25 + i));
        default: above_square[i] = 11'((1 + i) * (1 + i));
      endcase
      case (block_hcode)
        3'd3:    left_position[i] = 6'(9 + i);
        3'd4:    left_position[i] = 6'(25 + i);
        default: left_position[i] = 6'(1 + i);
      endcase
      case (block_hcode)
        3'd3:    left_square[i] = 11'((9 + i) * (9 + i));
        3'd4:    left_square[i] = 11'((25 + i) * (25 + i));
        default: left_square[i] = 11'((1 + i) * (1 + i));
      endcase
    end
  end

  always_comb begin
    above_first_next = '0;
    above_second_next = '0;
    left_first_next = '0;
    left_second_next = '0;
    for (int i = 0; i < 8; i++) begin
      above_first_next = above_first_next + (above_used[i] ? 8'(above_position[i]) : 8'd0);
      above_second_next = above_second_next + (above_used[i] ? 13'(above_square[i]) : 13'd0);
      left_first_next = left_first_next + (left_used[i] ? 8'(left_position[i]) : 8'd0);
      left_second_next = left_second_next + (left_used[i] ? 13'(left_square[i]) : 13'd0);
    end
  end

  // 4096 / n rounded, for the mean motion
  always_comb begin
    case (count)
      4'd3:    mean_factor_next = 11'd1365;
      4'd4:    mean_factor_next = 11'd1024;
      4'd5:    mean_factor_next = 11'd819;
      4'd6:    mean_factor_next = 11'd683;
      4'd7:    mean_factor_next = 11'd585;
      default: mean_factor_next = 11'd512;
    endcase
  end

  always_ff @(posedge geometry_clk) begin
    above_first <= above_first_next;
    above_second <= above_second_next;
    left_first <= left_first_next;
    left_second <= left_second_next;
    mean_factor <= mean_factor_next;
  end

  // SCALED POSITION SUMS
  always_ff @(posedge geometry_clk) begin
    position_x <= 22'((12'sd4 * $signed({4'b0, above_first}) - 12'sd2 * $signed({8'b0, count}))
                      * $signed({1'b0, mean_factor}));
    position_y <= 22'((12'sd4 * $signed({4'b0, left_first}) - 12'sd2 * $signed({8'b0, count}))
                      * $signed({1'b0, mean_factor}));
  end

  // CENTRED TERMS
  // The cross term n Sxy - Sx Sy is minus the product of the position sums, because every sample has one zero coordinate.
  always_ff @(posedge geometry_clk) begin
    centred_xx <= 14'(16'(count) * 16'(above_second) - 16'(above_first) * 16'(above_first));
    centred_yy <= 14'(16'(count) * 16'(left_second) - 16'(left_first) * 16'(left_first));
    cross_first <= 14'(above_first) * 14'(left_first);
    above_left_cross <= 19'(above_first) * 19'(left_second);
    left_above_cross <= 19'(left_first) * 19'(above_second);
  end

  // DETERMINANT PRODUCTS AND NUMERATOR COEFFICIENTS
  always_ff @(posedge geometry_clk) begin
    determinant_product <= 28'(centred_xx) * 28'(centred_yy);
    determinant_cross <= 28'(cross_first) * 28'(cross_first);
    gain_cyy <= 17'(count) * 17'(centred_yy);
    gain_cxx <= 17'(count) * 17'(centred_xx);
    gain_cross <= 17'(count) * 17'(cross_first);
    gain_above_sum <= 22'(count) * 22'(above_left_cross);
    gain_left_sum <= 22'(count) * 22'(left_above_cross);
  end

  // DETERMINANT AND EXPONENT
  assign determinant_next = 27'(determinant_product - determinant_cross);

  always_comb begin
    exponent_next = '0;
    for (int b = 0; b < 27; b++) begin
      if (determinant_next[b]) begin
        exponent_next = 5'(b);
      end
    end
  end

  always_ff @(posedge geometry_clk) begin
    determinant <= determinant_next;
    exponent <= exponent_next;
    solvable <= count >= 4'd3 && determinant_next != '0;
  end

  // RECIPROCAL
  assign fraction = 9'((determinant << (5'd26 - exponent)) >> 17);
  assign table_index = 9'(fraction[8:1]) + 9'(fraction[0]);

  always_ff @(posedge geometry_clk) begin
    reciprocal <= RECIPROCAL[table_index];
  end

  // GAINS
  // Phase 0 scales the sums into the mean and forms the first numerators, phase 1 the second
  // numerators; phases 2 and 3 scale the first and second numerators by the reciprocal.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase[0] || phase[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (phase[1] || phase[2]),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (phase[0] || phase[2] || phase[3]),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_comb begin
    if (phase[1]) begin
      coefficient_x = gain_cross;
      coefficient_y = gain_cxx;
      coefficient_sum = gain_left_sum;
    end else begin
      coefficient_x = gain_cyy;
      coefficient_y = gain_cross;
      coefficient_sum = gain_above_sum;
    end
  end

  assign scale_numerator = phase[2] || phase[3];

  warp_gain u_gain_u (
    .product_clk     (product_clk),
    .numerator_clk   (numerator_clk),
    .scale_clk       (scale_clk),
    .coefficient_x   (coefficient_x),
    .coefficient_y   (coefficient_y),
    .coefficient_sum (coefficient_sum),
    .moment_x        (moment_xu),
    .moment_y        (moment_yu),
    .sum             (sum_u),
    .scale_numerator (scale_numerator),
    .mean_factor     (mean_factor),
    .reciprocal      (reciprocal),
    .exponent        (exponent),
    .scaled          (scaled_u),
    .total_low       (total_u),
    .in_range        (in_range_u)
  );

  warp_gain u_gain_v (
    .product_clk     (product_clk),
    .numerator_clk   (numerator_clk),
    .scale_clk       (scale_clk),
    .coefficient_x   (coefficient_x),
    .coefficient_y   (coefficient_y),
    .coefficient_sum (coefficient_sum),
    .moment_x        (moment_xv),
    .moment_y        (moment_yv),
    .sum             (sum_v),
    .scale_numerator (scale_numerator),
    .mean_factor     (mean_factor),
    .reciprocal      (reciprocal),
    .exponent        (exponent),
    .scaled          (scaled_v),
    .total_low       (total_v),
    .in_range        (in_range_v)
  );

  // MODEL FIELDS
  clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  clock_gate u_first_gain_gate (
    .clk         (clk),
    .enable      (phase[3]),
    .test_enable (scan_en),
    .gated_clk   (first_gain_clk)
  );

  clock_gate u_second_gain_gate (
    .clk         (clk),
    .enable      (phase[4]),
    .test_enable (scan_en),
    .gated_clk   (second_gain_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_u <= total_u;
    mean_v <= total_v;
  end

  always_ff @(posedge first_gain_clk) begin
    gain_a <= scaled_u[12:0];
    gain_c <= scaled_v[12:0];
    range_a <= in_range_u;
    range_c <= in_range_v;
  end

  always_ff @(posedge second_gain_clk) begin
    gain_b <= scaled_u[12:0];
    gain_d <= scaled_v[12:0];
    range_b <= in_range_u;
    range_d <= in_range_v;
  end

  // TRANSLATION
  // The fitted motion at the anchor, the mean motion less each gain times the mean position:
  // 1024 Su N(n) + 2^21 - da Sx N(n) - db Sy N(n), shifted down by 22. Phase 4 takes off the
  // first gain's term and phase 5 the second's, each in the cycle after its gain is registered.
  clock_gate u_translation_gate (
    .clk         (clk),
    .enable      (phase[4] || phase[5]),
    .test_enable (scan_en),
    .gated_clk   (translation_clk)
  );

  assign offset_gain_u = phase[5] ? gain_b : gain_a;
  assign offset_gain_v = phase[5] ? gain_d : gain_c;
  assign offset_position = phase[5] ? position_y : position_x;
  assign translation_base_u = phase[5] ? translation_u : 39'(mean_u) <<< 10;
  assign translation_base_v = phase[5] ? translation_v : 39'(mean_v) <<< 10;

  always_ff @(posedge translation_clk) begin
    translation_u <= translation_base_u - 39'(offset_gain_u * offset_position);
    translation_v <= translation_base_v - 39'(offset_gain_v * offset_position);
  end

  function automatic logic signed [15:0] clamp16(logic signed [16:0] value);
    if (value > 17'sd32767) return 16'sh7fff;
    if (value < -17'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  assign tx = clamp16(translation_u[38:22]);
  assign ty = clamp16(translation_v[38:22]);

  // 8192 plus a gain within -4096..4095 only flips bit 13 of the sign-extended gain.
  assign fit_valid = solvable && range_a && range_b && range_c && range_d;
  assign fit_key = {ty, tx,
                    2'b00, !gain_d[12], gain_d,
                    {3{gain_c[12]}}, gain_c,
                    {3{gain_b[12]}}, gain_b,
                    2'b00, !gain_a[12], gain_a};

endmodule
