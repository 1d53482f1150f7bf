`timescale 1ns / 1ps
// Scan shift check of the stitched netlist, every chain against the order traced from that netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 96;   // bits checked at each scan_out after the chain is full
  localparam real SHIFT_PERIOD = 10.0;
  localparam int MAX_REPORTS = 4;     // per chain

  // CHAIN TABLE
  // Lines "chain INDEX CLOCK FLOPS INVERSIONS" of the file named by +chains=
  string chain_clock[CHAINS];
  int    chain_length[CHAINS];
  int    chain_inversions[CHAINS];

  initial begin
    string path;
    string line;
    string clock_name;
    int    file;
    int    index;
    int    length;
    int    inversions;
    int    found;

    found = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d %d", index, clock_name, length, inversions) == 4 && index >= 0 && index < CHAINS) begin
        chain_clock[index] = clock_name;
        chain_length[index] = length;
        chain_inversions[index] = inversions;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s describes %0d of %0d chains", path, found, CHAINS);
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_length[i] < 1 || !(chain_clock[i] inside {"clk", "pclk"})) begin
        $fatal(1, "chain %0d: %0d flops on '%s' cannot be shifted", i, chain_length[i], chain_clock[i]);
      end
    end
  end

  // CLOCKS
  // Both run at the shift period with an arbitrary phase between them, as the tester keeps none
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(SHIFT_PERIOD / 2);
    forever #(SHIFT_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(SHIFT_PERIOD / 2 + $urandom_range(1, 99) * SHIFT_PERIOD / 100.0);
    forever #(SHIFT_PERIOD / 2) pclk = ~pclk;
  end

  // PORTS
  // Functional inputs stay unknown, so that only the scan path can carry the pattern
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [511:0] lst_data;
  logic [31:0]  apb_prdata;
  logic         hdr_ready;
  logic         sel_ready;
  logic         lst_last;
  logic         lst_parser_valid;
  logic         lst_inter_valid;
  logic         tmv_ready;
  logic         apb_pready;
  logic         apb_pslverr;

  napoli dut (
    .clk              (clk),
    .rst_n            (1'bx),
    .pclk             (pclk),
    .presetn          (1'bx),
    .hdr_valid        (1'bx),
    .hdr_ready        (hdr_ready),
    .hdr_data         ('x),
    .sel_valid        (1'bx),
    .sel_ready        (sel_ready),
    .sel_data         ('x),
    .lst_data         (lst_data),
    .lst_last         (lst_last),
    .lst_parser_valid (lst_parser_valid),
    .lst_parser_ready (1'bx),
    .lst_inter_valid  (lst_inter_valid),
    .lst_inter_ready  (1'bx),
    .tmv_valid        (1'bx),
    .tmv_ready        (tmv_ready),
    .tmv_data         ('x),
    .apb_psel         (1'bx),
    .apb_penable      (1'bx),
    .apb_pwrite       (1'bx),
    .apb_paddr        ('x),
    .apb_pwdata       ('x),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT
  // Each chain gets a new random bit at every falling edge of its clock, and scan_out is compared just before
  // the next one is driven. After n rising edges the last flop holds the bit driven before edge n - length + 1.
  bit pattern[CHAINS][$];
  int edges[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  bit done[CHAINS];

  task automatic step(int chain);
    int  length = chain_length[chain];
    bit  invert = chain_inversions[chain] % 2;
    logic expected;
    if (edges[chain] >= length && compared[chain] < PATTERN_BITS) begin
      expected = pattern[chain][edges[chain] - length] ^ invert;
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= MAX_REPORTS) begin
          $error("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], edges[chain], expected);
        end
      end
    end
    done[chain] = compared[chain] == PATTERN_BITS;
    pattern[chain].push_back(1'($urandom));
    scan_in[chain] = pattern[chain][$];
  endtask

  initial begin
    scan_in = 'x;
    #0;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i].push_back(1'($urandom));
      scan_in[i] = pattern[i][0];
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < CHAINS; i++) if (chain_clock[i] == "clk") edges[i]++;
  end

  always @(posedge pclk) begin
    for (int i = 0; i < CHAINS; i++) if (chain_clock[i] == "pclk") edges[i]++;
  end

  always @(negedge clk) begin
    for (int i = 0; i < CHAINS; i++) if (chain_clock[i] == "clk") step(i);
  end

  always @(negedge pclk) begin
    for (int i = 0; i < CHAINS; i++) if (chain_clock[i] == "pclk") step(i);
  end

  // RESULT
  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    #1;
    foreach (chain_length[i]) longest = chain_length[i] > longest ? chain_length[i] : longest;
    fork
      wait (done.and() == 1'b1);
      #((longest + PATTERN_BITS + 4) * SHIFT_PERIOD);
    join_any
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops on %s, %s, %0d of %0d bits checked, %0d wrong", i, chain_length[i], chain_clock[i],
               chain_inversions[i] % 2 ? "inverting" : "not inverting", compared[i], PATTERN_BITS, mismatches[i]);
      if (mismatches[i] != 0 || compared[i] != PATTERN_BITS) failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS, %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
