// Self-checking top-level testbench of napoli, every list beat compared with the reference model.
`timescale 1ns / 1ps
module napoli_tb;
  import napoli_model_pkg::*;
  import napoli_stimulus_pkg::*;

  // CLOCKS AND RESETS
  real  clk_period = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // PORTS
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [63:0]  hdr_data = '0;
  logic         sel_valid = 1'b0;
  logic         sel_ready;
  logic [191:0] sel_data = '0;
  logic [511:0] lst_data;
  logic         lst_last;
  logic         lst_parser_valid;
  logic         lst_parser_ready = 1'b0;
  logic         lst_inter_valid;
  logic         lst_inter_ready = 1'b0;
  logic         tmv_valid = 1'b0;
  logic         tmv_ready;
  logic [127:0] tmv_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  napoli dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_data         (hdr_data),
    .sel_valid        (sel_valid),
    .sel_ready        (sel_ready),
    .sel_data         (sel_data),
    .lst_data         (lst_data),
    .lst_last         (lst_last),
    .lst_parser_valid (lst_parser_valid),
    .lst_parser_ready (lst_parser_ready),
    .lst_inter_valid  (lst_inter_valid),
    .lst_inter_ready  (lst_inter_ready),
    .tmv_valid        (tmv_valid),
    .tmv_ready        (tmv_ready),
    .tmv_data         (tmv_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  napoli_model model;
  napoli_stimulus stim;
  bit          trace = 1'b0;

  // The run ends when the clocks stop, so that nothing is printed after the verdict
  bit running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    while (running) #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid, so the two domains drift against each other
  initial begin
    #2.345;
    while (running) #5.0 pclk = ~pclk;
  end

  // FAILURE
  function automatic void fail(string what);
    $display("MISMATCH run %s seed %0d time %0t: %s", test_name, seed, $realtime, what);
    $display("BENCH FAIL");
    $error("run %s failed", test_name);
    $finish;
  endfunction

  // CLK SIDE STATE
  longint cycle = 0;
  longint last_progress = 0;
  bit     in_clk_reset = 1'b1;
  bit     clk_reset_request = 1'b0;
  bit     clk_reset_hold = 1'b0;
  int     clk_reset_cycles = 16;
  int     clk_reset_count = 0;
  bit     offer_after_reset = 1'b0;
  bit     reset_entry_probe = 1'b0;   // the next clk reset starts as the parser takes beat 1
  bit     reset_entry_offer = 1'b0;   // transfers offered to that reset's third edge
  int     rst_low_edges = 0;
  int     rst_high_edges = 100;

  int     taken_count [2];
  bit     valid_before [2];
  bit     ready_before [2];
  beat_t  expected_beats [$];
  int     beats_base = 0;
  int     blocks_built = 0;
  int     answers_taken = 0;
  int     answers_offered = 0;
  int     headers_offered = 0;
  int     block_serial = 0;
  int     serial_base = 0;
  longint first_beat_cycle [$];

  bit           answer_pending = 1'b0;
  int           answer_wait = 0;
  logic [191:0] answer_next;
  bit           answer_preoffered = 1'b0;
  int           hdr_gap = 0;
  int           parser_stall = 0;
  int           inter_stall = 0;

  bit     hdr_seen_since_reset = 1'b0;
  bit     tmv_seen_since_reset = 1'b0;

  int     lists_checked = 0;
  int     beats_checked = 0;
  int     headers_sent = 0;
  int     tmv_beats_sent = 0;
  int     warp_slots_seen = 0;
  int     temporal_seen = 0;

  // Ready timing
  longint last_tmv_fire = -100;
  longint beat1_due = -1;
  bit     skid_probe = 1'b0;
  int     skid_wait = 0;
  int     skid_peak = 0;

  // Warp bank probes: lists that show every bank model they should, by inserts since the last clear
  int     bank_inserts [7];
  bit     bank_cleared [7];
  int     bank_probes [5];

  // MV BANK VARIANTS
  // Models that differ from the reference in the MV bank insert alone and take every transfer. A list on which a
  // variant differs shows that difference at the ports, and the variant's bank then follows the reference again.
  napoli_model variants [$];
  string       variant_names [$];
  int          variant_lists [$];

  function automatic void add_variant(napoli_model variant, string name);
    variants.push_back(variant);
    variant_names.push_back(name);
    variant_lists.push_back(0);
  endfunction

  function automatic void add_variants();
    napoli_model other;
    other = new();
    other.revision_b = !REVISION_B;
    add_variant(other, REVISION_B ? "revision A" : "revision B");
  endfunction

  function automatic void compare_variants(beat_t beat0, beat_t beat1);
    beat_t other0, other1;
    foreach (variants[v]) begin
      void'(variants[v].next_list($realtime, other0, other1));
      if (other0 !== beat0 || other1 !== beat1) begin
        variant_lists[v]++;
        variants[v].mv_bank = model.mv_bank;
        variants[v].mv_pointer = model.mv_pointer;
        variants[v].mv_count = model.mv_count;
        variants[v].write_register = model.write_register;
        variants[v].write_valid = model.write_valid;
      end
    end
  endfunction

  // BEAT COMPARISON

  function automatic int warp_field_low(int f);
    int lows [12] = '{0, 16, 32, 48, 64, 80, 96, 107, 118, 121, 122, 128};
    return lows[f];
  endfunction

  function automatic logic [127:0] warp_field_mask(int f);
    logic [128:0] one;
    one = 129'h1;
    return 128'((one << warp_field_low(f + 1)) - (one << warp_field_low(f)));
  endfunction

  function automatic string warp_field_name(int f);
    string names [11] = '{"a", "b", "c", "d", "tx", "ty", "anchor_col", "anchor_row", "ref", "valid", "reserved"};
    return names[f];
  endfunction

  function automatic void compare_beat(int index, beat_t seen, logic seen_last, string consumer);
    beat_t expected;
    int beat, block;
    string where;
    logic [127:0] expect_field, seen_field;
    expected = expected_beats[index - beats_base];
    beat = index % 2;
    block = serial_base + index / 2;
    if (seen === expected && seen_last === 1'(beat)) return;
    where = $sformatf("block %0d beat %0d (%s valid)", block, beat, consumer);
    if (seen_last !== 1'(beat))
      $display("MISMATCH run %s block %0d field lst_last expected %0d seen %b", test_name, block, beat, seen_last);
    if (beat == 0) begin
      for (int k = 0; k < 8; k++) begin
        if (seen[56*k +: 56] !== expected[56*k +: 56])
          $display("MISMATCH run %s block %0d field mv_key[%0d] expected %014h seen %014h", test_name, block, k,
                   expected[56*k +: 56], seen[56*k +: 56]);
      end
      if (seen[455:448] !== expected[455:448])
        $display("MISMATCH run %s block %0d field bits 455:448 expected %02h seen %02h", test_name, block,
                 expected[455:448], seen[455:448]);
      if (seen[459:456] !== expected[459:456])
        $display("MISMATCH run %s block %0d field mv_count expected %0d seen %0d", test_name, block,
                 expected[459:456], seen[459:456]);
      if (seen[467:460] !== expected[467:460])
        $display("MISMATCH run %s block %0d field context expected %02h seen %02h", test_name, block,
                 expected[467:460], seen[467:460]);
      if (seen[472:468] !== expected[472:468])
        $display("MISMATCH run %s block %0d field ref expected %0d seen %0d", test_name, block,
                 expected[472:468], seen[472:468]);
      if (seen[500:473] !== expected[500:473])
        $display("MISMATCH run %s block %0d field tag expected %07h seen %07h", test_name, block,
                 expected[500:473], seen[500:473]);
      if (seen[511:501] !== expected[511:501])
        $display("MISMATCH run %s block %0d field bits 511:501 expected %03h seen %03h", test_name, block,
                 expected[511:501], seen[511:501]);
    end else begin
      for (int k = 0; k < 4; k++) begin
        expect_field = expected[128*k +: 128];
        seen_field = seen[128*k +: 128];
        for (int f = 0; f < 11; f++) begin
          if (((seen_field ^ expect_field) & warp_field_mask(f)) !== 128'h0)
            $display("MISMATCH run %s block %0d field warp[%0d].%s expected %0h seen %0h", test_name, block, k,
                     warp_field_name(f), (expect_field & warp_field_mask(f)) >> warp_field_low(f),
                     (seen_field & warp_field_mask(f)) >> warp_field_low(f));
        end
      end
    end
    fail(where);
  endfunction

  function automatic void note_list(beat_t beat0, beat_t beat1);
    lists_checked++;
    if (beat0[467]) temporal_seen++;
    for (int k = 0; k < 4; k++) begin
      if (beat1[128*k + 121]) warp_slots_seen++;
    end
  endfunction

  function automatic void note_bank_clear();
    for (int r = 0; r < 7; r++) begin
      if (bank_inserts[r] > 0) bank_cleared[r] = 1'b1;
      bank_inserts[r] = 0;
    end
  endfunction

  // Called after the model built the list, so its bank state is the one the list read
  function automatic void note_bank(block_t block, beat_t beat1);
    int kind, count, shown, inserts;
    warp_t stored;
    kind = block.ref_type;
    if (!block.warp || kind >= 7) return;
    count = (model.warp_count[kind] < 2) ? model.warp_count[kind] : 2;
    if (count == 0) return;
    shown = 0;
    for (int k = 0; k < count; k++) begin
      stored = extend_model(model.warp_bank[kind][(model.warp_pointer[kind] - 1 - k + 16) % 8], block.col, block.row);
      for (int m = 0; m < 4; m++) begin
        if (beat1[128*m + 121] && beat1[128*m +: 96] == stored[95:0]) begin
          shown++;
          break;
        end
      end
    end
    if (shown < count) return;
    inserts = bank_inserts[kind];
    if (inserts == 1) bank_probes[0]++;
    if (inserts == 2) bank_probes[1]++;
    if (inserts == 5) bank_probes[2]++;
    if (inserts >= 9) bank_probes[3]++;
    if (bank_cleared[kind] && inserts <= 2) bank_probes[4]++;
  endfunction

  // The next field is complete and no taken superblock start can have made it current yet
  function automatic bit field_waiting();
    if (model.fields_complete.size() == 0) return 1'b0;
    foreach (model.headers[k]) begin
      if (model.headers[k].col % 32 == 0 && model.headers[k].row % 32 == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  bit reset_acted = 1'b0;

  // CLK SIDE: MONITOR, MODEL AND DRIVERS
  always @(posedge clk) begin : clk_side
    bit   valid [2];
    bit   ready [2];
    bit   fire [2];
    bit   hdr_fire, sel_fire, tmv_fire;
    int   parser_before;
    beat_t beat0, beat1;
    block_t upcoming;
    int   pointer_before [7];

    cycle++;
    valid[0] = lst_parser_valid === 1'b1;
    valid[1] = lst_inter_valid === 1'b1;
    ready[0] = lst_parser_ready;
    ready[1] = lst_inter_ready;
    hdr_fire = hdr_valid && hdr_ready === 1'b1;
    sel_fire = sel_valid && sel_ready === 1'b1;
    tmv_fire = tmv_valid && tmv_ready === 1'b1;

    // Outputs are judged only once the first clk reset has acted, because registers start at random in gate simulation
    if (!rst_n && rst_low_edges >= 4)
      reset_acted = 1'b1;
    if (!reset_acted) begin
      valid[0] = 1'b0;
      valid[1] = 1'b0;
      hdr_fire = 1'b0;
      sel_fire = 1'b0;
      tmv_fire = 1'b0;
    end

    // RESET WINDOW
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    // No port takes a transfer while the logic behind it is in reset. The synchronizer's second stage takes rst_n
    // at the second edge after it fell, so from the third edge on the clk side is in reset.
    if (!rst_n && rst_low_edges >= 3 && (hdr_fire || sel_fire || tmv_fire))
      fail($sformatf("transfer taken %0d edges after rst_n fell, with the clk side in reset: hdr %b sel %b tmv %b",
                     rst_low_edges, hdr_fire, sel_fire, tmv_fire));
    if ((!rst_n && rst_low_edges >= 5) || (rst_n && rst_high_edges <= 3)) begin
      if (hdr_ready !== 1'b0 || sel_ready !== 1'b0 || tmv_ready !== 1'b0 || lst_parser_valid !== 1'b0
          || lst_inter_valid !== 1'b0)
        fail($sformatf("in clk reset: hdr_ready %b sel_ready %b tmv_ready %b lst_parser_valid %b lst_inter_valid %b",
                       hdr_ready, sel_ready, tmv_ready, lst_parser_valid, lst_inter_valid));
    end
    if (rst_n && rst_high_edges == 6) begin
      if (hdr_ready !== 1'b1 && !hdr_seen_since_reset) fail("hdr_ready low after the clk reset ended");
      if (tmv_ready !== 1'b1 && !tmv_seen_since_reset) fail("tmv_ready low after the clk reset ended");
    end
    if (rst_n && rst_high_edges > 3 && sel_ready === 1'b1 && taken_count[0] < 2 * (answers_taken + 1))
      fail($sformatf("sel_ready high before the parser took beat 1 of block %0d", serial_base + answers_taken));
    // scan_out is 0 in functional use only before scan insertion (Interface, Scan). This bench also runs on the
    // scan-inserted netlist, where scan_out follows the last flop of each chain, so the RTL reset check judges it.
    if (rst_n && rst_high_edges > 4) begin
      if (hdr_ready === 1'bx || sel_ready === 1'bx || tmv_ready === 1'bx || lst_parser_valid === 1'bx
          || lst_inter_valid === 1'bx)
        fail("unknown value on a ready or list valid");
    end

    // READY RULES
    if (rst_n && rst_high_edges > 3 && sel_ready !== 1'b1 && taken_count[0] >= 2 * (answers_taken + 1))
      fail($sformatf("sel_ready low after the parser took beat 1 of block %0d and before its answer",
                     serial_base + answers_taken));
    if (rst_n && rst_high_edges > 5) begin
      if (cycle - last_tmv_fire <= 2 && tmv_ready !== 1'b0)
        fail($sformatf("tmv_ready high %0d cycles after a beat was taken", cycle - last_tmv_fire));
      if (field_waiting() && tmv_ready !== 1'b0)
        fail("tmv_ready high while the next field is complete and not yet in use");
      if (cycle - last_tmv_fire > 2 && model.fields_complete.size() == 0 && tmv_ready !== 1'b1)
        fail("tmv_ready low with no beat being written and no complete field waiting");
    end
    if (beat1_due > 0 && (valid[0] || valid[1]) && lst_last === 1'b1) begin
      beat1_due = -1;
    end else if (cycle == beat1_due && rst_n && rst_high_edges > 3) begin
      fail($sformatf("beat 1 of block %0d not on the bus %0d cycles after beat 0 appeared",
                     serial_base + blocks_built - 1, cycle - first_beat_cycle[$]));
    end

    // LIST BEATS
    parser_before = taken_count[0];
    for (int c = 0; c < 2; c++) begin
      int other;
      int index;
      other = 1 - c;
      index = taken_count[c];
      if (valid_before[c] && !ready_before[c] && !valid[c] && rst_n && rst_high_edges > 1)
        fail($sformatf("%s valid fell before its beat was taken", c == 0 ? "parser" : "inter"));
      if (valid[c]) begin
        if (taken_count[other] < index)
          fail($sformatf("%s valid high for beat %0d while the other consumer has not taken beat %0d",
                         c == 0 ? "parser" : "inter", index, index - 1));
        if (taken_count[other] == index && !valid[other])
          fail($sformatf("%s valid high but %s valid low for a beat neither has taken",
                         c == 0 ? "parser" : "inter", c == 0 ? "inter" : "parser"));
        if (index - beats_base >= expected_beats.size()) begin
          if (answers_taken != blocks_built)
            fail($sformatf("list of block %0d left before the answer of block %0d was taken",
                           serial_base + blocks_built, serial_base + blocks_built - 1));
          if (model.headers.size() > 0 && (model.headers[0].frame_start || model.headers[0].row_start))
            note_bank_clear();
          upcoming = model.headers.size() > 0 ? model.headers[0] : '0;
          if (!model.next_list($realtime, beat0, beat1)) fail(model.error_text);
          compare_variants(beat0, beat1);
          note_bank(upcoming, beat1);
          expected_beats.push_back(beat0);
          expected_beats.push_back(beat1);
          blocks_built++;
          block_serial++;
          first_beat_cycle.push_back(cycle);
          if (trace) $display("%0d list of block %0d", cycle, block_serial - 1);
          note_list(beat0, beat1);
        end
        compare_beat(index, lst_data, lst_last, c == 0 ? "parser" : "inter");
        beats_checked++;
      end
    end
    for (int c = 0; c < 2; c++) begin
      fire[c] = valid[c] && ready[c];
      if (fire[c]) begin
        taken_count[c]++;
        last_progress = cycle;
      end
      valid_before[c] = valid[c];
      ready_before[c] = ready[c];
    end

    // Beat 1 follows at once, but a warp result still on its way may hold it to the third cycle after beat 0 appeared
    if ((fire[0] || fire[1]) && taken_count[0] == taken_count[1] && taken_count[0] % 2 == 1)
      beat1_due = (first_beat_cycle[$] + 3 > cycle + 1) ? first_beat_cycle[$] + 3 : cycle + 1;
    while (expected_beats.size() > 4 && beats_base + 2 <= taken_count[0] && beats_base + 2 <= taken_count[1]) begin
      void'(expected_beats.pop_front());
      void'(expected_beats.pop_front());
      beats_base += 2;
    end

    // Parser took beat 1, so it picks its answer
    if (fire[0] && (taken_count[0] % 2) == 0) begin
      if (answer_preoffered) begin
        answer_preoffered = 1'b0;
      end else begin
        if (stim.taken_queue.size() == 0) fail("parser took a list with no header taken for it");
        answer_next = stim.make_answer(stim.taken_queue[0], expected_beats[taken_count[0] - 2 - beats_base],
                                  expected_beats[taken_count[0] - 1 - beats_base]);
        answer_pending = 1'b1;
        answer_wait = 0;
        if (stim.answer_delay_max > 0 && stim.drive_chance(70)) answer_wait = stim.drive_range(0, stim.answer_delay_max);
        if (reset_entry_probe && !in_clk_reset) begin
          reset_entry_probe = 1'b0;
          reset_entry_offer = 1'b1;
          clk_reset_request = 1'b1;
        end
      end
    end

    // OTHER TRANSFERS
    if (tmv_fire) tmv_seen_since_reset = 1'b1;
    if (hdr_fire) hdr_seen_since_reset = 1'b1;
    if (trace && tmv_fire && tmv_data[110]) $display("%0d tmv last beat, %0d beats", cycle, tmv_beats_sent + 1);
    if (trace && hdr_fire) $display("%0d header %016h", cycle, hdr_data);
    if (trace && sel_fire) $display("%0d answer %048h", cycle, sel_data);
    if (tmv_fire) begin
      if (model.fields_complete.size() >= 2)
        fail("tmv beat taken while the next field was complete and not yet in use");
      model.tmv_taken(tmv_data);
      foreach (variants[v]) variants[v].tmv_taken(tmv_data);
      tmv_beats_sent++;
      last_tmv_fire = cycle;
      last_progress = cycle;
    end
    if (hdr_fire) begin
      model.header_taken(hdr_data, $realtime);
      foreach (variants[v]) variants[v].header_taken(hdr_data, $realtime);
      headers_sent++;
      last_progress = cycle;
    end
    if (sel_fire) begin
      if (parser_before < 2 * (answers_taken + 1))
        fail($sformatf("answer taken before the parser took beat 1 of block %0d", serial_base + answers_taken));
      for (int r = 0; r < 7; r++) pointer_before[r] = model.warp_pointer[r];
      if (!model.answer_taken(sel_data)) fail(model.error_text);
      foreach (variants[v]) void'(variants[v].answer_taken(sel_data));
      for (int r = 0; r < 7; r++) if (model.warp_pointer[r] != pointer_before[r]) bank_inserts[r]++;
      if (sel_data[61]) stim.last_answer = sel_data;
      answers_taken++;
      if (stim.taken_queue.size() > 0) void'(stim.taken_queue.pop_front());
      last_progress = cycle;
    end
    if (hdr_fire) begin
      block_item_t item;
      item = stim.send_queue.pop_front();
      stim.taken_queue.push_back(item);
    end

    // Header skid: the open block and two headers behind it
    if (stim.taken_queue.size() > skid_peak) skid_peak = stim.taken_queue.size();
    if (stim.taken_queue.size() > 3)
      fail($sformatf("%0d headers taken and not answered, the skid buffer holds two", stim.taken_queue.size()));

    // DEADLOCK WATCH
    if (rst_n && (stim.send_queue.size() > 0 || stim.taken_queue.size() > 0) && cycle - last_progress > 30000)
      fail($sformatf("no transfer for %0d cycles with %0d headers to send and %0d blocks open",
                     cycle - last_progress, stim.send_queue.size(), stim.taken_queue.size()));

    // RESET CONTROL
    if (!in_clk_reset && clk_reset_request) begin
      rst_n <= 1'b0;
      in_clk_reset = 1'b1;
      clk_reset_count = 0;
      model.clk_reset_begin($realtime);
      foreach (variants[v]) variants[v].clk_reset_begin($realtime);
      note_bank_clear();
      beat1_due = -1;
      stim.send_queue.delete();
      stim.tmv_queue.delete();
    end else if (in_clk_reset) begin
      clk_reset_count++;
      if (clk_reset_count >= clk_reset_cycles && !clk_reset_hold) begin
        rst_n <= 1'b1;
        in_clk_reset = 1'b0;
        clk_reset_request = 1'b0;
        model.clk_reset_end($realtime);
        foreach (variants[v]) variants[v].clk_reset_end($realtime);
        last_progress = cycle;
      end
    end

    // DRIVERS
    if (in_clk_reset) begin
      hdr_valid <= 1'b0;
      sel_valid <= 1'b0;
      tmv_valid <= 1'b0;
      // The answer, a frame-start header and a field beat are offered to the third edge after rst_n fell
      if (reset_entry_offer && clk_reset_count == 2) begin
        reset_entry_offer = 1'b0;
        sel_valid <= 1'b1;
        sel_data <= answer_next;
        hdr_valid <= 1'b1;
        hdr_data <= {stim.drive_bits(), stim.drive_bits()} | (64'h1 << 34);
        tmv_valid <= 1'b1;
        tmv_data <= {stim.drive_bits(), stim.drive_bits(), stim.drive_bits(), stim.drive_bits()} & ~(128'h1 << 110);
      end
      lst_parser_ready <= 1'b0;
      lst_inter_ready <= 1'b0;
      stim.taken_queue.delete();
      expected_beats.delete();
      first_beat_cycle.delete();
      taken_count[0] = 0;
      taken_count[1] = 0;
      valid_before[0] = 1'b0;
      valid_before[1] = 1'b0;
      beats_base = 0;
      serial_base = block_serial;
      blocks_built = 0;
      answers_taken = 0;
      answers_offered = 0;
      headers_offered = 0;
      answer_pending = 1'b0;
      answer_preoffered = 1'b0;
      hdr_gap = 0;
      hdr_seen_since_reset = 1'b0;
      tmv_seen_since_reset = 1'b0;
    end else begin
      bit hdr_on, sel_on, tmv_on;
      hdr_on = hdr_valid && !hdr_fire;
      sel_on = sel_valid && !sel_fire;
      tmv_on = tmv_valid && !tmv_fire;

      // Transfers offered in the first cycle after a reset
      if (offer_after_reset && rst_high_edges == 0) begin
        offer_after_reset = 1'b0;
        sel_on = 1'b1;
        sel_valid <= 1'b1;
        sel_data <= stim.random_answer();
        answer_preoffered = 1'b1;
        answers_offered++;
        tmv_on = 1'b1;
        tmv_valid <= 1'b1;
        tmv_data <= {stim.drive_bits(), stim.drive_bits(), stim.drive_bits(), stim.drive_bits()} & ~(128'h1 << 110);
      end

      // ANSWER
      if (answer_pending && !sel_on) begin
        if (skid_probe && stim.taken_queue.size() < 3 && stim.send_queue.size() > 0) begin
          skid_wait++;
          if (skid_wait > 16)
            fail($sformatf("only %0d headers taken while block %0d waits for its answer",
                           stim.taken_queue.size(), serial_base + answers_taken));
        end else if (answer_wait > 0) begin
          answer_wait--;
        end else begin
          sel_valid <= 1'b1;
          sel_data <= answer_next;
          sel_on = 1'b1;
          answer_pending = 1'b0;
          answers_offered++;
          skid_wait = 0;
        end
      end
      if (!sel_on) sel_valid <= 1'b0;

      // HEADER
      if (!hdr_on && stim.send_queue.size() > 0 && headers_offered < answers_offered + 1 + stim.hdr_lead) begin
        if (hdr_gap > 0) begin
          hdr_gap--;
        end else begin
          hdr_valid <= 1'b1;
          hdr_data <= stim.send_queue[0].header;
          headers_offered++;
          hdr_on = 1'b1;
          hdr_gap = (stim.hdr_gap_max > 0 && stim.drive_chance(stim.hdr_gap_percent))
                    ? stim.drive_range(0, stim.hdr_gap_max) : 0;
        end
      end
      if (!hdr_on) hdr_valid <= 1'b0;

      // TEMPORAL FIELD
      if (!tmv_on && stim.tmv_queue.size() > 0 && stim.drive_chance(stim.tmv_valid_percent)) begin
        tmv_valid <= 1'b1;
        tmv_data <= stim.tmv_queue.pop_front();
        tmv_on = 1'b1;
      end
      if (!tmv_on) tmv_valid <= 1'b0;

      // CONSUMERS
      if (parser_stall > 0) parser_stall--;
      else if (stim.drive_chance(stim.parser_stall_percent))
        parser_stall = stim.drive_range(stim.stall_length_max / 4, stim.stall_length_max);
      if (inter_stall > 0) inter_stall--;
      else if (stim.drive_chance(stim.inter_stall_percent))
        inter_stall = stim.drive_range(stim.stall_length_max / 4, stim.stall_length_max);
      lst_parser_ready <= parser_stall == 0 && stim.drive_chance(stim.parser_ready_percent);
      lst_inter_ready <= inter_stall == 0 && stim.drive_chance(stim.inter_ready_percent);
    end
  end

  // APB SIDE
  int prst_low_edges = 0;
  int prst_high_edges = 0;
  int apb_accesses = 0;

  always @(posedge pclk) begin : pclk_side
    if (!presetn) begin
      prst_low_edges++;
      prst_high_edges = 0;
    end else begin
      prst_high_edges++;
      prst_low_edges = 0;
    end
    if ((!presetn && prst_low_edges >= 5) || (presetn && prst_high_edges <= 3)) begin
      if (apb_pready !== 1'b0) fail("apb_pready high while the pclk side is in reset");
    end
  end

  // APB MASTER
  // One process owns the bus, the tasks below hand it one operation at a time
  bit          apb_pending = 1'b0;
  bit          apb_reset_op = 1'b0;
  int          apb_reset_cycles = 4;
  bit          apb_entry_probe = 1'b0;   // the pending access starts after presetn fell and is held through the reset
  bit          apb_op_write;
  logic [11:0] apb_op_address;
  logic [31:0] apb_op_wdata;
  logic [31:0] apb_op_rdata;
  logic        apb_op_slverr;

  localparam int APB_IDLE = 0;
  localparam int APB_RESET = 1;
  localparam int APB_SETUP = 2;
  localparam int APB_ACCESS = 3;
  int apb_phase = APB_RESET;
  int apb_count = 0;

  // Drives the bus from an always block, so it samples the pre-edge values like the clk side
  always @(posedge pclk) begin : apb_master
    bit start;
    start = 1'b0;
    case (apb_phase)
      APB_IDLE: begin
        if (apb_pending && apb_reset_op) begin
          presetn <= 1'b0;
          model.pclk_reset_begin($realtime);
          foreach (variants[v]) variants[v].pclk_reset_begin($realtime);
          apb_count = 0;
          apb_phase = APB_RESET;
        end else if (apb_pending) begin
          start = 1'b1;
        end
      end
      APB_RESET: begin
        apb_count++;
        if (apb_entry_probe && apb_count == 1) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_op_write;
          apb_paddr <= apb_op_address;
          apb_pwdata <= apb_op_write ? apb_op_wdata : stim.bus_bits();
        end
        if (apb_entry_probe && apb_count == 2)
          apb_penable <= 1'b1;
        // The access phase reaches the third edge after presetn fell, where the registers are in reset
        if (apb_entry_probe && apb_count >= 3 && apb_pready === 1'b1)
          fail($sformatf("APB access completed %0d edges after presetn fell, with the pclk side in reset", apb_count));
        if (apb_count >= apb_reset_cycles) begin
          presetn <= 1'b1;
          model.pclk_reset_end($realtime);
          foreach (variants[v]) variants[v].pclk_reset_end($realtime);
          if (apb_entry_probe) begin
            apb_count = 0;
            apb_phase = APB_ACCESS;
          end else begin
            start = apb_pending;
            apb_phase = APB_IDLE;
          end
        end
      end
      APB_SETUP: begin
        apb_penable <= 1'b1;
        apb_count = 0;
        apb_phase = APB_ACCESS;
      end
      default: begin
        if (apb_pready === 1'b1) begin
          apb_op_rdata = apb_prdata;
          apb_op_slverr = apb_pslverr;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_paddr <= 12'(stim.bus_bits());
          apb_accesses++;
          if (trace) $display("%0d apb %s 0x%03h wdata %08h rdata %08h pslverr %b", cycle,
                              apb_op_write ? "write" : "read", apb_op_address, apb_op_wdata, apb_op_rdata,
                              apb_op_slverr);
          if (!model.apb_access(apb_op_write, apb_op_address, apb_op_wdata, apb_op_rdata, apb_op_slverr,
                                $realtime))
            fail(model.error_text);
          foreach (variants[v])
            void'(variants[v].apb_access(apb_op_write, apb_op_address, apb_op_wdata, apb_op_rdata, apb_op_slverr,
                                         $realtime));
          apb_pending = 1'b0;
          apb_phase = APB_IDLE;
        end else begin
          if (presetn && prst_high_edges > 5)
            fail($sformatf("apb_pready %b in the access phase of %s 0x%03h", apb_pready,
                           apb_op_write ? "write" : "read", apb_op_address));
          apb_count++;
          if (apb_count > 40) fail("APB access did not complete after the pclk reset");
        end
      end
    endcase
    if (start) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_op_write;
      apb_paddr <= apb_op_address;
      apb_pwdata <= apb_op_write ? apb_op_wdata : stim.bus_bits();
      apb_phase = APB_SETUP;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    apb_op_write = write;
    apb_op_address = address;
    apb_op_wdata = wdata;
    apb_reset_op = 1'b0;
    apb_pending = 1'b1;
    while (apb_pending) @(posedge pclk);
    rdata = apb_op_rdata;
    slverr = apb_op_slverr;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b1, address, data, rdata, slverr);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic slverr;
    apb_transfer(1'b0, address, 32'h0, data, slverr);
  endtask

  // Reads STATUS until the masked bits match and the model trusts them
  task automatic poll_status(logic [2:0] mask, logic [2:0] value);
    logic [31:0] status;
    for (int k = 0; k < 400; k++) begin
      apb_read(ADDR_STATUS, status);
      if ((status[2:0] & mask) == value && !model.request_busy && !model.pending_unknown
          && model.status_settled($realtime)) return;
      if ((status[2:0] & mask) == value && mask == 3'b100 && value == 3'b100) return;
    end
    fail($sformatf("STATUS never reached %03b under mask %03b", value, mask));
  endtask

  task automatic write_set(config_t cfg);
    apb_write(ADDR_CTRL, cfg.ctrl | (stim.apb_bits() & ~MASK_CTRL));
    apb_write(ADDR_FRAME_SIZE, cfg.frame_size | (stim.apb_bits() & ~MASK_FRAME_SIZE));
    apb_write(ADDR_REF_DIST0, cfg.ref_dist0 | (stim.apb_bits() & ~MASK_REF_DIST0));
    apb_write(ADDR_REF_DIST1, cfg.ref_dist1 | (stim.apb_bits() & ~MASK_REF_DIST1));
  endtask

  task automatic apply_set(config_t cfg);
    write_set(cfg);
    poll_status(3'b111, 3'b000);
    apb_write(ADDR_APPLY, 32'h1 | (stim.apb_bits() & 32'hFFFF_FFFE));
    poll_status(3'b100, 3'b100);
  endtask

  // pclk reset with a read of CTRL offered in the first cycle after it
  task automatic pclk_reset_pulse(int low_cycles);
    apb_op_write = 1'b0;
    apb_op_address = ADDR_CTRL;
    apb_op_wdata = 32'h0;
    apb_reset_cycles = low_cycles;
    apb_reset_op = 1'b1;
    apb_pending = 1'b1;
    while (apb_pending) @(posedge pclk);
  endtask

  // pclk reset with a read of CTRL started after presetn fell and held until the reset ends
  task automatic pclk_reset_held_access(int low_cycles);
    apb_op_write = 1'b0;
    apb_op_address = ADDR_CTRL;
    apb_op_wdata = 32'h0;
    apb_reset_cycles = low_cycles;
    apb_reset_op = 1'b1;
    apb_entry_probe = 1'b1;
    apb_pending = 1'b1;
    while (apb_pending) @(posedge pclk);
    apb_entry_probe = 1'b0;
  endtask

  // CLK RESET CONTROL

  task automatic clk_reset_enter(int low_cycles);
    clk_reset_cycles = low_cycles;
    clk_reset_hold = 1'b1;
    clk_reset_request = 1'b1;
    while (!in_clk_reset) @(posedge clk);
  endtask

  task automatic clk_reset_leave(bit offer);
    offer_after_reset = offer;
    clk_reset_hold = 1'b0;
    while (in_clk_reset) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic clk_reset_pulse(int low_cycles, bit offer);
    clk_reset_enter(low_cycles);
    clk_reset_leave(offer);
  endtask

  // clk reset that starts as the parser takes beat 1, with transfers offered to its third edge
  task automatic clk_reset_at_answer(int low_cycles);
    clk_reset_cycles = low_cycles;
    clk_reset_hold = 1'b0;
    reset_entry_probe = 1'b1;
    while (!in_clk_reset) @(posedge clk);
    while (in_clk_reset) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // Config that the next frame start will use
  function automatic config_t next_frame_config();
    return model.waiting ? model.pending : model.active;
  endfunction

  // TRAFFIC CONTROL

  function automatic bit traffic_idle();
    return stim.send_queue.size() == 0 && stim.taken_queue.size() == 0 && !answer_pending && !sel_valid && !hdr_valid
           && taken_count[0] == 2 * blocks_built && taken_count[1] == 2 * blocks_built
           && !lst_parser_valid && !lst_inter_valid && !in_clk_reset;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = traffic_idle() ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_answers(int count);
    while (answers_taken < count && !traffic_idle()) @(posedge clk);
  endtask

  task automatic report_interval(string figure, int start_index, int skip);
    int first, last;
    real interval;
    first = start_index + skip;
    last = first_beat_cycle.size() - 1;
    if (last <= first) fail($sformatf("too few lists for %s", figure));
    interval = real'(first_beat_cycle[last] - first_beat_cycle[first]) / real'(last - first);
    $display("FIGURE %s %0.2f", figure, interval);
  endtask

  // TESTS

  task automatic run_workload();
    config_t cfg;
    int start_index;
    stim.fixed_ref = 2;
    cfg = stim.random_set(32, 32, 1'b1);
    cfg.ref_dist0[20:16] = 5'd3;
    apply_set(cfg);
    start_index = first_beat_cycle.size();
    stim.push_frame(next_frame_config(), MODE_8);
    wait_idle();
    report_interval("list_interval_cycles", start_index, 8);
    cfg = stim.random_set(64, 32, 1'b1);
    cfg.ref_dist0[20:16] = 5'd29;
    apply_set(cfg);
    start_index = first_beat_cycle.size();
    stim.push_frame(next_frame_config(), MODE_16);
    wait_idle();
    report_interval("list_interval_16x16_cycles", start_index, 8);
  endtask

  task automatic run_zorder();
    config_t cfg;
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 3;
    stim.warp_percent = 60;
    stim.intra_percent = 8;
    stim.pick_percent = 30;
    stim.random_motion_percent = 30;
    stim.noise = 2;
    stim.other_ref_percent = 5;
    apply_set(stim.random_set(64, 64, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED, 1 << 20, MODE_8, 3);
    wait_idle();
    stim.fixed_ref = 5;
    apply_set(stim.random_set(52, 45, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // One motion in every cell at distance 1, echoed by answers of other types, so that the temporal
    // candidate often meets its own key in samples that are not candidates
    cfg = stim.random_set(64, 48, 1'b1);
    cfg.ref_dist0 = 32'h0101_0101;
    cfg.ref_dist1 = 32'h0001_0101;
    stim.ref_mode = REFS_SINGLE;
    stim.intra_percent = 0;
    stim.other_ref_percent = 0;
    stim.uniform_field = 1'b1;
    stim.uniform_entry = {1'b1, 5'd1, 14'(stim.stim_range(-600, 600)), 14'(stim.stim_range(-600, 600))};
    stim.echo_percent = 50;
    apply_set(cfg);
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    stim.uniform_field = 1'b0;
    stim.echo_percent = 0;
  endtask

  task automatic run_gaps();
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 1;
    stim.warp_percent = 70;
    stim.intra_percent = 5;
    stim.pick_percent = 30;
    stim.random_motion_percent = 20;
    apply_set(stim.random_set(64, 16, 1'b1));
    stim.hdr_gap_max = 12;
    stim.answer_delay_max = 8;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    apply_set(stim.random_set(40, 30, 1'b1));
    stim.hdr_lead = 2;
    stim.hdr_gap_max = 0;
    stim.answer_delay_max = 20;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    apply_set(stim.random_set(32, 20, 1'b1));
    stim.hdr_lead = 3;
    stim.hdr_gap_max = 5;
    stim.answer_delay_max = 5;
    stim.push_frame(next_frame_config(), MODE_16);
    wait_idle();

    // Half of the headers one cycle behind the answer before them, so that a block is ready to start
    // while the above row of a wide block is still being written
    apply_set(stim.random_set(64, 64, 1'b0));
    stim.hdr_lead = 0;
    stim.hdr_gap_max = 1;
    stim.hdr_gap_percent = 100;
    stim.answer_delay_max = 0;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
  endtask

  task automatic run_consumer_stall();
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 0;
    stim.warp_percent = 70;
    stim.pick_percent = 30;
    apply_set(stim.random_set(32, 16, 1'b1));
    stim.inter_stall_percent = 3;
    stim.stall_length_max = 400;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    stim.inter_stall_percent = 0;
    stim.parser_stall_percent = 3;
    apply_set(stim.random_set(32, 16, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // Inter prediction holds beat 0 for a long time while the parser waits for beat 1
    stim.parser_stall_percent = 0;
    stim.push_frame(next_frame_config(), MODE_16);
    wait_answers(5);
    stim.inter_ready_percent = 0;
    repeat (1500) @(posedge clk);
    stim.inter_ready_percent = 100;
    wait_answers(12);
    stim.parser_ready_percent = 0;
    repeat (1200) @(posedge clk);
    stim.parser_ready_percent = 100;
    wait_idle();
    stim.parser_ready_percent = 50;
    stim.inter_ready_percent = 50;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
  endtask

  task automatic run_config();
    config_t first_set, second_set, third_set;
    logic [31:0] data;
    logic slverr;
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 4;
    stim.warp_percent = 50;
    stim.pick_percent = 30;

    // Frame on an applied set
    apply_set(stim.random_set(36, 20, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);

    // APPLY refused while the request is open, register write completing at once
    second_set = stim.random_set(24, 40, 1'b1);
    third_set = stim.random_set(60, 10, 1'b0);
    write_set(second_set);
    poll_status(3'b111, 3'b000);
    apb_write(ADDR_APPLY, 32'h1);
    apb_write(ADDR_APPLY, 32'h1);
    write_set(third_set);
    poll_status(3'b100, 3'b100);
    apb_write(ADDR_APPLY, 32'h1);
    for (int k = 0; k < 5; k++) apb_read(ADDR_CTRL + 12'(4 * k), data);
    wait_idle();

    // Frame start on the pending set, then a frame that keeps it
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    stim.push_frame(next_frame_config(), MODE_16);
    wait_idle();

    // APPLY while rst_n is held low
    clk_reset_enter(8);
    repeat (12) @(posedge pclk);
    first_set = stim.random_set(40, 24, 1'b1);
    write_set(first_set);
    poll_status(3'b111, 3'b000);
    apb_write(ADDR_APPLY, 32'h1);
    repeat (12) @(posedge pclk);
    apb_read(ADDR_STATUS, data);
    clk_reset_leave(1'b0);
    poll_status(3'b100, 3'b100);
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // clk reset in the middle of the handshake
    write_set(stim.random_set(30, 30, 1'b1));
    poll_status(3'b111, 3'b000);
    apb_write(ADDR_APPLY, 32'h1);
    repeat (stim.stim_range(0, 6)) @(posedge clk);
    clk_reset_pulse(6, 1'b0);
    poll_status(3'b011, 3'b000);
    if (!model.waiting) apply_set(stim.random_set(30, 30, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // Frame start held for its field while the set of the next frame is applied
    apply_set(stim.random_set(36, 20, 1'b1));
    poll_status(3'b011, 3'b000);
    stim.tmv_valid_percent = 0;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    for (int k = 0; k < 100; k++) begin
      apb_read(ADDR_STATUS, data);
      if (data[2:0] == 3'b000) break;
    end
    if (data[2:0] == 3'b000) begin
      write_set(stim.random_set(28, 36, 1'b1));
      apb_transfer(1'b1, ADDR_APPLY, 32'h1, data, slverr);
      for (int k = 0; k < 100 && !slverr; k++) begin
        apb_read(ADDR_STATUS, data);
        if (data[2]) break;
      end
    end
    repeat (20) @(posedge clk);
    stim.tmv_valid_percent = 100;
    wait_idle();
    if (!model.waiting) apply_set(stim.random_set(28, 36, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // Frames back to back, each set applied while the frame before it runs
    stim.hdr_lead = 2;
    for (int k = 0; k < 4; k++) begin
      stim.push_frame(next_frame_config(), MODE_MIXED);
      apply_set(stim.random_set((k % 2 == 0) ? 18 : 56, (k % 2 == 0) ? 6 : 40, 1'b1));
    end
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    stim.hdr_lead = 0;

    // pclk reset in the middle of the handshake
    write_set(stim.random_set(20, 36, 1'b1));
    poll_status(3'b111, 3'b000);
    apb_write(ADDR_APPLY, 32'h1);
    pclk_reset_pulse(stim.stim_range(3, 6));
    poll_status(3'b011, 3'b000);
    if (!model.waiting) apply_set(stim.random_set(20, 36, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
  endtask

  // Reads of every address, and writes that must be refused or have no effect
  task automatic apb_noise_until_idle();
    logic [31:0] data;
    logic [11:0] addresses [8];
    logic [11:0] address;
    logic slverr;
    addresses = '{ADDR_ID, ADDR_CTRL, ADDR_FRAME_SIZE, ADDR_REF_DIST0, ADDR_REF_DIST1, ADDR_APPLY, ADDR_STATUS,
                  12'h040};
    while (!traffic_idle()) begin
      address = addresses[stim.apb_bits() % 8] | 12'(stim.apb_bits() % 4);
      if (stim.apb_bits() % 4 != 0) begin
        apb_read(address, data);
      end else begin
        case (stim.apb_bits() % 4)
          0: address = ADDR_ID | 12'(stim.apb_bits() % 4);
          1: address = ADDR_STATUS;
          2: address = 12'h028 + 12'(4 * (stim.apb_bits() % 500));
          default: address = ADDR_APPLY;
        endcase
        // The model learns that a request has closed only from a STATUS read, so it reads STATUS instead
        if (address == ADDR_APPLY && model.request_busy)
          apb_read(ADDR_STATUS, data);
        else
          apb_transfer(1'b1, address, (address == ADDR_APPLY) ? stim.apb_bits() & 32'hFFFF_FFFE : stim.apb_bits(),
                       data, slverr);
      end
      repeat (stim.apb_bits() % 4) @(posedge pclk);
    end
  endtask

  task automatic run_stalls();
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 6;
    stim.warp_percent = 60;
    stim.intra_percent = 10;
    stim.pick_percent = 30;
    stim.random_motion_percent = 30;
    stim.other_ref_percent = 10;
    stim.hdr_lead = 1;
    stim.hdr_gap_max = 6;
    stim.answer_delay_max = 6;
    stim.parser_ready_percent = 60;
    stim.inter_ready_percent = 55;
    stim.parser_stall_percent = 1;
    stim.inter_stall_percent = 1;
    stim.stall_length_max = 60;
    stim.tmv_valid_percent = 40;
    stim.tmv_shuffle = 1'b1;
    apply_set(stim.random_set(48, 32, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    apb_noise_until_idle();
    wait_idle();
    stim.hdr_lead = 3;
    apply_set(stim.random_set(40, 40, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    apb_noise_until_idle();
    wait_idle();
    stim.hdr_lead = 0;
    stim.parser_ready_percent = 35;
    stim.inter_ready_percent = 80;
    apply_set(stim.random_set(32, 24, 1'b1));
    stim.push_frame(next_frame_config(), MODE_16);
    apb_noise_until_idle();
    wait_idle();
  endtask

  task automatic run_bank();
    stim.ref_mode = REFS_FEW;
    stim.warp_percent = 60;
    stim.intra_percent = 10;
    stim.pick_percent = 20;
    stim.other_ref_percent = 15;
    stim.random_motion_percent = 40;
    stim.warped_percent = 70;
    stim.warp_fresh_percent = 50;
    stim.warp_pick_percent = 30;
    apply_set(stim.random_set(32, 64, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    apply_set(stim.random_set(64, 20, 1'b0));
    stim.push_frame(next_frame_config(), MODE_16);
    wait_idle();
    stim.ref_mode = REFS_ALL;
    apply_set(stim.random_set(24, 24, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // Every type inserted past sixteen without a clear
    stim.ref_mode = REFS_SWEEP;
    stim.intra_percent = 0;
    stim.other_ref_percent = 0;
    stim.repeat_percent = 0;
    stim.warp_percent = 30;
    apply_set(stim.random_set(80, 32, 1'b0));
    stim.push_frame(next_frame_config(), MODE_8);
    wait_idle();
  endtask

  task automatic run_large();
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 2;
    stim.warp_percent = 60;
    stim.pick_percent = 30;
    stim.random_motion_percent = 20;
    apply_set(stim.random_set(2048, 32, 1'b0));
    stim.push_frame(next_frame_config(), MODE_LARGE);
    wait_idle();
    apply_set(stim.random_set(70, 45, 1'b1));
    stim.push_frame(next_frame_config(), MODE_LARGE);
    wait_idle();
    apply_set(stim.random_set(96, 64, 1'b1));
    stim.push_frame(next_frame_config(), MODE_LARGE, 3);
    wait_idle();

    // 32x32 blocks beside 8x8 blocks, half of whose answers name another type, so that fits take the
    // far samples of 32-unit blocks
    stim.ref_mode = REFS_FIXED;
    stim.warp_percent = 100;
    stim.pick_percent = 0;
    stim.random_motion_percent = 0;
    stim.other_ref_percent = 50;
    apply_set(stim.random_set(256, 192, 1'b0));
    stim.push_frame(next_frame_config(), MODE_CHECKER);
    stim.checker_phase = 1'b1;
    stim.push_frame(next_frame_config(), MODE_CHECKER);
    wait_idle();
    stim.checker_phase = 1'b0;
  endtask

  task automatic run_resets();
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 1;
    stim.warp_percent = 60;
    stim.pick_percent = 30;

    // clk reset in mid-traffic, a transfer on every clk port in the first cycle after it
    apply_set(stim.random_set(64, 32, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_answers(stim.stim_range(20, 40));
    clk_reset_enter(stim.stim_range(5, 12));
    stim.push_frame(next_frame_config(), MODE_MIXED, 1);
    clk_reset_leave(1'b1);
    wait_idle();

    // clk reset as the parser takes beat 1: no port takes the answer, header or beat offered once the reset acts
    apply_set(stim.random_set(48, 32, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_answers(stim.stim_range(5, 15));
    clk_reset_at_answer(stim.stim_range(5, 12));
    stim.push_frame(next_frame_config(), MODE_MIXED, 1);
    wait_idle();

    // pclk reset in mid-traffic, an access in the first cycle after it
    apply_set(stim.random_set(48, 24, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_answers(stim.stim_range(10, 30));
    pclk_reset_pulse(stim.stim_range(3, 8));
    wait_idle();

    // pclk reset with an access started after presetn fell: it completes only once the reset has ended
    pclk_reset_held_access(stim.stim_range(5, 8));
    wait_idle();

    // clk reset under random stalls
    stim.parser_ready_percent = 70;
    stim.inter_ready_percent = 60;
    stim.tmv_valid_percent = 50;
    stim.hdr_lead = 2;
    apply_set(stim.random_set(40, 40, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_answers(stim.stim_range(15, 35));
    clk_reset_enter(stim.stim_range(3, 9));
    stim.push_frame(next_frame_config(), MODE_16, 1);
    clk_reset_leave(1'b1);
    wait_idle();
    apply_set(stim.random_set(32, 32, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] registers [7];
    logic slverr;
    registers = '{ADDR_ID, ADDR_CTRL, ADDR_FRAME_SIZE, ADDR_REF_DIST0, ADDR_REF_DIST1, ADDR_APPLY, ADDR_STATUS};

    // Reset values and read-write registers
    foreach (registers[k]) apb_read(registers[k], data);
    for (int k = 1; k <= 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        apb_write(registers[k] | 12'(stim.apb_bits() % 4), stim.apb_bits());
        apb_read(registers[k] | 12'(stim.apb_bits() % 4), data);
      end
    end

    // Unmapped addresses and read-only registers
    for (int n = 0; n < 24; n++) begin
      address = (n < 6) ? 12'h014 + 12'(4 * n) : 12'(stim.apb_bits());
      if (address[11:2] <= 10'h4 || address[11:2] == 10'h8 || address[11:2] == 10'h9) address = 12'h800 | address;
      apb_transfer(n % 2 == 0, address, stim.apb_bits(), data, slverr);
    end
    apb_write(ADDR_ID, stim.apb_bits());
    apb_write(ADDR_STATUS, stim.apb_bits());
    apb_write(ADDR_APPLY, 32'hFFFF_FFFE);
    foreach (registers[k]) apb_read(registers[k], data);

    // Applied set in use, then the registers after a pclk reset
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 3;
    apply_set(stim.random_set(28, 20, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    apb_noise_until_idle();
    wait_idle();
    pclk_reset_pulse(4);
    repeat (10) @(posedge pclk);
    foreach (registers[k]) apb_read(registers[k], data);
  endtask

  function automatic motion_t inter_record(logic [55:0] key, int ref_code);
    motion_t record;
    record = '0;
    record[55:0] = key;
    record[60:56] = ref_code[4:0];
    record[61] = 1'b1;
    return record;
  endfunction

  function automatic logic [55:0] drawn_key(bit compound);
    logic [63:0] bits;
    bits = {stim.stim_bits(), stim.stim_bits()};
    if (!compound) bits[55:28] = '0;
    return bits[55:0];
  endfunction

  // A frame one 8x8 block wide with temporal candidates off, sixteen blocks to a superblock row. A block's only
  // spatial sample is the block above, so its list shows the eight newest records of its bank, less duplicates.
  task automatic push_column(int sb_rows, int header_ref, motion_t records [$]);
    apply_set(stim.random_set(2, 32 * sb_rows, 1'b0));
    stim.push_frame(next_frame_config(), MODE_8);
    for (int k = 0; k < stim.send_queue.size(); k++) stim.script_ref(k, header_ref);
    foreach (records[k]) stim.script_record(k, records[k]);
  endtask

  task automatic run_eco();
    logic [55:0] key;
    logic [55:0] keys [40];
    motion_t records [$];
    motion_t intra;
    int index;
    stim.ref_mode = REFS_FEW;
    stim.warp_percent = 50;
    stim.pick_percent = 20;
    stim.repeat_percent = 35;
    stim.random_motion_percent = 30;

    // Equal answers in a row, and a bank clear then the motion inserted last
    apply_set(stim.random_set(16, 40, 1'b1));
    stim.push_frame(next_frame_config(), MODE_16);
    stim.script_answer(0, '0, 0, 1'b0);
    stim.script_ref(1, 0);
    stim.script_answer(1, '0, 0, 1'b0);
    stim.script_ref(2, 0);
    key = {28'h0, 14'(stim.stim_bits()), 14'(stim.stim_bits())};
    for (int k = 3; k < 7; k++) begin
      stim.script_ref(k, 4);
      stim.script_answer(k, key, 4, 1'b0);
    end
    index = stim.find_row_start(1);
    if (index > 1) begin
      stim.script_ref(index - 1, 9);
      stim.script_answer(index - 1, key, 9, 1'b0);
      stim.script_ref(index, 9);
      stim.script_answer(index, key, 9, 1'b0);
      stim.script_ref(index + 1, 9);
      stim.script_ref(index + 2, 9);
    end
    wait_idle();

    // Frame start clears, then the motion inserted last again
    apply_set(stim.random_set(32, 16, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    stim.script_ref(0, 9);
    stim.script_answer(0, key, 9, 1'b0);
    stim.script_ref(1, 9);
    index = stim.send_queue.size() - 1;
    stim.script_answer(index, '0, 0, 1'b0);
    wait_idle();

    // clk reset, then a zero-motion block of type 0
    clk_reset_enter(6);
    stim.push_frame(next_frame_config(), MODE_16, 1);
    stim.script_ref(0, 0);
    stim.script_answer(0, '0, 0, 1'b0);
    for (int k = 1; k < 6; k++) stim.script_ref(k, 0);
    clk_reset_leave(1'b0);
    wait_idle();

    // COLUMN FRAMES
    for (int k = 0; k < 40; k++) keys[k] = drawn_key(k < 30);
    intra = {stim.stim_bits(), stim.stim_bits()};
    intra[61] = 1'b0;
    intra[60:56] = 5'd9;

    // Frame start, an equal pair behind an older record, then six more, so the pair decides what the window holds
    records = {inter_record(keys[0], 9), inter_record(keys[1], 9), inter_record(keys[1], 9)};
    for (int k = 2; k < 15; k++) records.push_back(inter_record(keys[k], 9));

    // Row start, the last record again, and an equal pair split by an intra block
    records.push_back(inter_record(keys[14], 9));
    records.push_back(inter_record(keys[15], 9));
    records.push_back(inter_record(keys[16], 9));
    records.push_back(intra);
    records.push_back(inter_record(keys[16], 9));
    for (int k = 17; k < 24; k++) records.push_back(inter_record(keys[k], 9));

    // Same first vector, other second vector
    records.push_back(inter_record({keys[24][55:28], keys[23][27:0]}, 9));
    for (int k = 25; k < 28; k++) records.push_back(inter_record(keys[k], 9));

    // Row start, the last record again, the same key as type 10, read by a type-10 block
    records.push_back(inter_record(keys[27], 9));
    records.push_back(inter_record(keys[27], 10));
    records.push_back(inter_record(keys[28], 9));
    records.push_back(inter_record(keys[29], 9));

    // Reserved types taken as type 0, read by a type-0 block behind six more records
    records.push_back(inter_record(keys[30], 0));
    records.push_back(inter_record(keys[31], 30));
    records.push_back(inter_record(keys[31], 0));
    records.push_back(inter_record(keys[31], 28));
    for (int k = 32; k < 40; k++) records.push_back(inter_record(keys[k], 0));
    push_column(4, 9, records);
    stim.script_ref(35, 10);
    stim.script_ref(46, 0);
    wait_idle();

    // Frame start without row start, the last record again, then a new one. The frame ends on a zero motion of
    // type 0, which a register cleared by reset would also hold.
    stim.row_start_with_frame_percent = 0;
    records = {model.write_register, inter_record(drawn_key(1'b1), int'(model.write_register[60:56]))};
    push_column(1, int'(model.write_register[60:56]), records);
    stim.row_start_with_frame_percent = 70;
    stim.script_record(stim.send_queue.size() - 1, inter_record('0, 0));
    wait_idle();

    // clk reset, then that zero motion of type 0 again and a new record. The first block after the reset is no
    // frame start, so that only the reset clears the flag, and the column is not open, so its lists are bank fills.
    clk_reset_pulse(6, 1'b0);
    stim.push_frame(stim.random_set(2, 32, 1'b0), MODE_8);
    stim.script_starts(0, 1'b0, 1'b0);
    for (int k = 0; k < stim.send_queue.size(); k++) stim.script_ref(k, 0);
    stim.script_record(0, inter_record('0, 0));
    stim.script_record(1, inter_record(drawn_key(1'b0), 0));
    wait_idle();

    apply_set(stim.random_set(40, 32, 1'b1));
    stim.repeat_percent = 50;
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();

    // Each variant of the MV bank insert must differ from the reference on some list
    $display("equal motions dropped %0d", model.motions_dropped);
    foreach (variants[v]) begin
      $display("MV bank variant %s: %0d lists apart", variant_names[v], variant_lists[v]);
      if (variant_lists[v] == 0) fail($sformatf("no list told the MV bank insert from variant %s", variant_names[v]));
    end
  endtask

  task automatic run_warp_bank();
    stim.ref_mode = REFS_FIXED;
    stim.fixed_ref = 3;
    stim.warp_percent = 100;
    stim.warped_percent = 100;
    stim.warp_pick_percent = 0;
    stim.warp_fresh_percent = 100;
    stim.foreign_warp_ref = 1'b1;
    stim.pick_percent = 20;
    stim.random_motion_percent = 30;

    // Top row only, so no above models and at most two fit samples
    apply_set(stim.random_set(64, 2, 1'b0));
    stim.push_frame(next_frame_config(), MODE_8);
    wait_idle();

    // Other references in between, some answers not warped, slow temporal field
    stim.ref_mode = REFS_MOSTLY;
    stim.fixed_ref = 5;
    stim.warped_percent = 75;
    stim.tmv_valid_percent = 15;
    apply_set(stim.random_set(96, 2, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    stim.tmv_valid_percent = 100;

    // Row starts clear the banks, headers two ahead of the answers
    stim.fixed_ref = 3;
    stim.warped_percent = 90;
    stim.hdr_lead = 2;
    skid_probe = 1'b1;
    apply_set(stim.random_set(40, 70, 1'b1));
    stim.push_frame(next_frame_config(), MODE_MIXED);
    wait_idle();
    skid_probe = 1'b0;
    stim.hdr_lead = 0;

    // Large blocks with some neighbours of other types, so fits use far samples
    stim.other_ref_percent = 35;
    stim.warp_fresh_percent = 60;
    stim.warp_pick_percent = 30;
    stim.foreign_warp_ref = 1'b0;
    apply_set(stim.random_set(96, 64, 1'b0));
    stim.push_frame(next_frame_config(), MODE_LARGE);
    wait_idle();
    stim.other_ref_percent = 0;
    stim.foreign_warp_ref = 1'b1;
    stim.warp_fresh_percent = 100;
    stim.warp_pick_percent = 0;

    // clk reset with the banks filled
    stim.ref_mode = REFS_FIXED;
    apply_set(stim.random_set(64, 2, 1'b1));
    stim.push_frame(next_frame_config(), MODE_8);
    wait_answers(stim.stim_range(10, 20));
    clk_reset_enter(6);
    stim.push_frame(next_frame_config(), MODE_16, 1);
    clk_reset_leave(1'b0);
    wait_idle();
    apply_set(stim.random_set(64, 2, 1'b0));
    stim.push_frame(next_frame_config(), MODE_8);
    wait_idle();

    for (int k = 0; k < 5; k++) begin
      if (bank_probes[k] == 0) fail($sformatf("no list showed the warp bank in probe class %0d", k));
    end
  endtask

  // MAIN SEQUENCE
  initial begin : main
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model = new();
    stim = new(seed);
    if (test_name == "eco") add_variants();
    model.clk_reset_begin(0);
    model.pclk_reset_begin(0);
    foreach (variants[v]) begin
      variants[v].clk_reset_begin(0);
      variants[v].pclk_reset_begin(0);
    end
    taken_count[0] = 0;
    taken_count[1] = 0;
    valid_before[0] = 1'b0;
    valid_before[1] = 1'b0;
    ready_before[0] = 1'b0;
    ready_before[1] = 1'b0;
    $display("run %s seed %0d clk period %0.3f ns revision %s", test_name, seed, clk_period,
             REVISION_B ? "B" : "A");

    // Power-up reset of both sides
    while (presetn !== 1'b1) @(posedge pclk);
    while (in_clk_reset) @(posedge clk);
    repeat (4) @(posedge pclk);

    case (test_name)
      "workload":       run_workload();
      "zorder":         run_zorder();
      "gaps":           run_gaps();
      "consumer_stall": run_consumer_stall();
      "config":         run_config();
      "stalls":         run_stalls();
      "bank":           run_bank();
      "large":          run_large();
      "resets":         run_resets();
      "apb":            run_apb();
      "eco":            run_eco();
      "warp_bank":      run_warp_bank();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();

    $display("lists %0d beats checked %0d headers %0d tmv beats %0d apb accesses %0d", lists_checked,
             beats_checked, headers_sent, tmv_beats_sent, apb_accesses);
    $display("fits valid %0d, too few samples %0d, det not positive %0d, gain out of range %0d",
             model.fit_outcomes[0], model.fit_outcomes[1], model.fit_outcomes[2], model.fit_outcomes[3]);
    $display("warp slots %0d, temporal candidates %0d, bank fills %0d", warp_slots_seen, temporal_seen,
             model.bank_fills);
    $display("warp bank shown after 1, 2, 5, 9 or more inserts and after a clear: %0d %0d %0d %0d %0d, skid peak %0d",
             bank_probes[0], bank_probes[1], bank_probes[2], bank_probes[3], bank_probes[4], skid_peak);
    $display("BENCH PASS");
    running = 1'b0;
  end

  // WATCHDOG
  initial begin : watchdog
    while (running && $realtime < 2_000_000.0) #1000;
    if (running) fail("watchdog: the run did not finish in 2 ms of simulated time");
  end

endmodule
