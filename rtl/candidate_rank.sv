// Candidate rank: stable sort of the merged entries by weight, bank fill and the beat 0 of the list.
module candidate_rank (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [11:7]       stage,

  // MERGED ENTRIES
  input  logic [17:0][55:0] entry_key,
  input  logic [17:0]       entry_first,
  input  logic [17:0][7:0]  entry_weight,
  input  logic [7:0]        context_bits,

  // BANK ENTRIES, NEWEST FIRST
  input  logic [7:0][55:0]  bank_key,
  input  logic [3:0]        bank_count,

  // OPEN BLOCK
  input  logic [4:0]        block_ref,
  input  logic [27:0]       block_tag,

  // BEAT 0
  output logic              beat0_valid,
  output logic [511:0]      beat0_data,
  input  logic              beat0_taken
);

  localparam int ENTRY_PAIRS = 153;
  localparam int BANK_PAIRS = 28;

  function automatic int pair(int later, int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic stage7_clk;
  logic stage8_clk;
  logic stage9_clk;
  logic stage10_clk;
  logic stage11_clk;

  clock_gate u_stage7_gate (.clk(clk), .enable(stage[7]), .test_enable(scan_en), .gated_clk(stage7_clk));
  clock_gate u_stage8_gate (.clk(clk), .enable(stage[8]), .test_enable(scan_en), .gated_clk(stage8_clk));
  clock_gate u_stage9_gate (.clk(clk), .enable(stage[9]), .test_enable(scan_en), .gated_clk(stage9_clk));
  clock_gate u_stage10_gate (.clk(clk), .enable(stage[10]), .test_enable(scan_en), .gated_clk(stage10_clk));
  clock_gate u_stage11_gate (.clk(clk), .enable(stage[11]), .test_enable(scan_en), .gated_clk(stage11_clk));

  logic [ENTRY_PAIRS-1:0] heavier;     // heavier[pair(p, q)], q < p: entry q ranks before entry p
  logic [BANK_PAIRS-1:0]  bank_same;   // bank_same[pair(k, j)], j < k: bank keys k and j are equal
  logic [4:0]             entries;
  logic [17:0][4:0]       rank;
  logic [7:0][55:0]       slot_key;
  logic [3:0]             kept;
  logic [7:0]             append;
  logic [7:0][7:0]        bank_select; // bank_select[slot][k]
  logic [3:0]             mv_count;

  // C7 WEIGHT COMPARE
  // Equal weights keep merge order, so the earlier entry wins a tie.
  logic [4:0] entries_next;

  always_comb begin
    entries_next = 5'd0;
    for (int p = 0; p < 18; p++) begin
      entries_next = entries_next + 5'(entry_first[p]);
    end
  end

  always_ff @(posedge stage7_clk) begin
    for (int p = 1; p < 18; p++) begin
      for (int q = 0; q < p; q++) begin
        heavier[pair(p, q)] <= entry_weight[q] >= entry_weight[p];
      end
    end
    for (int k = 1; k < 8; k++) begin
      for (int j = 0; j < k; j++) begin
        bank_same[pair(k, j)] <= bank_key[k] == bank_key[j];
      end
    end
    entries <= entries_next;
  end

  // C8 RANK BY COUNTING
  logic [17:0][4:0] rank_next;

  always_comb begin
    for (int p = 0; p < 18; p++) begin
      rank_next[p] = 5'd0;
      for (int q = 0; q < 18; q++) begin
        if (q < p) begin
          rank_next[p] = rank_next[p] + ((entry_first[q] && heavier[pair(p, q)]) ? 5'd1 : 5'd0);
        end else if (q > p) begin
          rank_next[p] = rank_next[p] + ((entry_first[q] && !heavier[pair(q, p)]) ? 5'd1 : 5'd0);
        end
      end
    end
  end

  always_ff @(posedge stage8_clk) begin
    rank <= rank_next;
  end

  // C9 SLOT SELECT
  logic [7:0][55:0] slot_key_next;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_key_next[slot] = 56'd0;
      for (int p = 0; p < 18; p++) begin
        if (entry_first[p] & (rank[p] == 5'(slot))) begin
          slot_key_next[slot] = slot_key_next[slot] | entry_key[p];
        end
      end
    end
  end

  always_ff @(posedge stage9_clk) begin
    slot_key <= slot_key_next;
    kept <= (entries > 5'd8) ? 4'd8 : entries[3:0];
  end

  // C10 BANK DUPLICATES
  // Bank fill runs only when every entry is kept, so comparing with the kept
  // slots and with older bank entries finds every key already in the list.
  logic [7:0] append_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic duplicate;

      duplicate = 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        duplicate = duplicate | ((4'(slot) < kept) & (bank_key[k] == slot_key[slot]));
      end
      for (int j = 0; j < k; j++) begin
        duplicate = duplicate | bank_same[pair(k, j)];
      end
      append_next[k] = (4'(k) < bank_count) & ~duplicate;
    end
  end

  always_ff @(posedge stage10_clk) begin
    append <= append_next;
  end

  // C11 BANK FILL POSITIONS
  logic [7:0][7:0] bank_select_next;
  logic [4:0]      filled;

  always_comb begin
    filled = {1'b0, kept};
    for (int k = 0; k < 8; k++) begin
      for (int slot = 0; slot < 8; slot++) begin
        bank_select_next[slot][k] = append[k] & (filled == 5'(slot));
      end
      filled = filled + 5'(append[k]);
    end
  end

  always_ff @(posedge stage11_clk) begin
    bank_select <= bank_select_next;
    mv_count <= (filled > 5'd8) ? 4'd8 : filled[3:0];
  end

  // BEAT 0
  always_ff @(posedge clk) begin
    if (reset) begin
      beat0_valid <= 1'b0;
    end else if (stage[11]) begin
      beat0_valid <= 1'b1;
    end else if (beat0_taken) begin
      beat0_valid <= 1'b0;
    end
  end

  always_comb begin
    beat0_data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      logic [55:0] key;

      key = slot_key[slot];
      for (int k = 0; k < 8; k++) begin
        key = key | (bank_select[slot][k] ? bank_key[k] : 56'd0);
      end
      beat0_data[56 * slot +: 56] = key;
    end
    beat0_data[459:456] = mv_count;
    beat0_data[467:460] = context_bits;
    beat0_data[472:468] = block_ref;
    beat0_data[500:473] = block_tag;
  end

endmodule
