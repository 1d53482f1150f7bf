// Candidate stack: spatial and temporal candidates merged by vector key with their weights summed.
module candidate_stack (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [6:3]        stage,

  // CANDIDATES
  // Only the vector keys of the sample records are stacked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0][63:0] sample_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [16:0]       sample_candidate,
  input  logic [2:0]        block_wcode,
  input  logic [2:0]        block_hcode,
  input  logic              temporal_valid,
  input  logic [27:0]       temporal_key,

  // MERGED ENTRIES, FROM C7, IN MERGE ORDER
  output logic [17:0][55:0] entry_key,
  output logic [17:0]       entry_first,      // first occurrence of its key
  output logic [17:0][7:0]  entry_weight,
  output logic [7:0]        context_bits
);

  localparam int PAIRS = 136;

  function automatic int pair(int later, int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  clock_gate u_stage3_gate (.clk(clk), .enable(stage[3]), .test_enable(scan_en), .gated_clk(stage3_clk));
  clock_gate u_stage4_gate (.clk(clk), .enable(stage[4]), .test_enable(scan_en), .gated_clk(stage4_clk));
  clock_gate u_stage5_gate (.clk(clk), .enable(stage[5]), .test_enable(scan_en), .gated_clk(stage5_clk));
  clock_gate u_stage6_gate (.clk(clk), .enable(stage[6]), .test_enable(scan_en), .gated_clk(stage6_clk));

  logic [16:0][55:0] key;
  logic [16:0]       valid;
  logic [PAIRS-1:0]  same;             // same[pair(p, q)], q < p: keys p and q are equal
  logic [16:0]       first;
  logic [16:0][7:0]  spatial_weight;
  logic [16:0][7:0]  weight;
  logic              temporal_first;

  // C3 STACK
  always_ff @(posedge stage3_clk) begin
    for (int p = 0; p < 17; p++) begin
      key[p] <= sample_record[p][55:0];
    end
    valid <= sample_candidate;
  end

  // C4 PAIRWISE COMPARE
  always_ff @(posedge stage4_clk) begin
    for (int p = 1; p < 17; p++) begin
      for (int q = 0; q < p; q++) begin
        same[pair(p, q)] <= key[p] == key[q];
      end
    end
  end

  // C5 FIRST OCCURRENCE AND SPATIAL WEIGHT
  // Above and left weights are powers of two, so each total is a count of
  // equal keys shifted by the weight code.
  logic [1:0]       above_shift;
  logic [1:0]       left_shift;
  logic [16:0]      first_next;
  logic [16:0][7:0] spatial_weight_next;

  always_comb begin
    above_shift = (block_wcode > 3'd2) ? 2'(block_wcode - 3'd1) : 2'd1;
    left_shift = (block_hcode > 3'd2) ? 2'(block_hcode - 3'd1) : 2'd1;
    for (int p = 0; p < 17; p++) begin
      logic       earlier;
      logic [3:0] above_total;
      logic [3:0] left_total;
      logic       corner_total;

      earlier = 1'b0;
      for (int q = 0; q < p; q++) begin
        earlier = earlier | (same[pair(p, q)] & valid[q]);
      end
      first_next[p] = valid[p] & ~earlier;

      above_total = 4'd0;
      left_total = 4'd0;
      for (int q = p; q < 16; q++) begin
        logic counted;
        counted = (q == p) ? 1'b1 : (same[pair(q, p)] & valid[q]);
        if (q < 8) begin
          above_total = above_total + 4'(counted);
        end else begin
          left_total = left_total + 4'(counted);
        end
      end
      corner_total = (p == 16) ? 1'b1 : (same[pair(16, p)] & valid[16]);

      spatial_weight_next[p] = (8'(above_total) << above_shift) + (8'(left_total) << left_shift) + {6'd0, corner_total, 1'b0};
    end
  end

  always_ff @(posedge stage5_clk) begin
    first <= first_next;
    spatial_weight <= spatial_weight_next;
  end

  // C6 TEMPORAL MERGE
  // The temporal candidate comes last, so it either adds its weight of 2 to
  // an entry with its key or becomes entry 17.
  logic [16:0] temporal_same;

  for (genvar p = 0; p < 17; p++) begin : g_temporal
    assign temporal_same[p] = valid[p] & (key[p][55:28] == 28'd0) & (key[p][27:0] == temporal_key);
  end

  always_ff @(posedge stage6_clk) begin
    for (int p = 0; p < 17; p++) begin
      weight[p] <= spatial_weight[p] + ((temporal_valid & temporal_same[p]) ? 8'd2 : 8'd0);
    end
    temporal_first <= temporal_valid & (temporal_same == 17'd0);
  end

  // ENTRIES
  for (genvar p = 0; p < 17; p++) begin : g_entry
    assign entry_key[p] = key[p];
    assign entry_weight[p] = weight[p];
  end
  assign entry_key[17] = {28'd0, temporal_key};
  assign entry_weight[17] = 8'd2;
  assign entry_first = {temporal_first, first};

  // CONTEXT
  logic [3:0] above_candidates;
  logic [3:0] left_candidates;

  always_comb begin
    above_candidates = 4'd0;
    left_candidates = 4'd0;
    for (int i = 0; i < 8; i++) begin
      above_candidates = above_candidates + 4'(valid[i]);
      left_candidates = left_candidates + 4'(valid[8 + i]);
    end
  end

  assign context_bits[2:0] = above_candidates[3] ? 3'd7 : above_candidates[2:0];
  assign context_bits[5:3] = left_candidates[3] ? 3'd7 : left_candidates[2:0];
  assign context_bits[6] = valid[16];
  assign context_bits[7] = temporal_valid;

endmodule
