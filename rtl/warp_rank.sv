// Duplicate pruning and packing of the five warp candidates into four slots.
module warp_rank (
  input  logic [4:0]        present,
  input  logic [4:0][127:0] candidate,
  output logic [511:0]      models
);

  logic [4:0] kept;
  logic [4:0][2:0] place;   // slot of a kept candidate

  // PRUNE
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      kept[j] = present[j];
      for (int i = 0; i < j; i++) begin
        if (present[i] && candidate[i][95:0] == candidate[j][95:0]) begin
          kept[j] = 1'b0;
        end
      end
    end
  end

  // PACK
  always_comb begin
    logic [2:0] running;
    running = '0;
    for (int j = 0; j < 5; j++) begin
      place[j] = running;
      running = running + 3'(kept[j]);
    end
  end

  always_comb begin
    models = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int j = slot; j < 5; j++) begin
        if (kept[j] && place[j] == 3'(slot)) begin
          models[slot * 128 +: 128] = models[slot * 128 +: 128] | candidate[j];
        end
      end
    end
  end

endmodule
