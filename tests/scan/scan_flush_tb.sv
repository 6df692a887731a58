`timescale 1ns/1ps
module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int  EXTRA_BITS = 256;   // pattern length beyond the longest chain

  // PINS
  logic              clk = 0;
  logic              reg_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // CHAIN TABLE
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  bit    chain_inverted [CHAINS];
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  bit    pattern [CHAINS][];
  int    seed;
  int    enables = 0;      // macro enables under watch
  int    enables_on = 0;   // edges at which one of them was high

  // DESIGN
  // Shift mode with every functional input idle. The resets stay released, since
  // no scanned flop has an asynchronous reset.
  host_layer dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .reg_clk          (reg_clk),
    .reg_rst_n        (1'b1),
    .phy_cmd_valid    (1'b0),
    .phy_cmd          (64'd0),
    .phy_wrdata_valid (1'b0),
    .phy_wrdata       (320'd0),
    .phy_wrcrc        (40'd0),
    .media_req_ready  (1'b0),
    .media_rsp_valid  (1'b0),
    .media_rsp_write  (1'b0),
    .media_rsp_tag    (7'd0),
    .media_rsp_last   (1'b0),
    .media_rsp_poison (1'b0),
    .media_rsp_data   (320'd0),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (12'd0),
    .reg_wdata        (32'd0),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // PATTERN
  // Runs of 1 to 21 bits, then a single one at a place of its own in each chain,
  // then a pseudo-random tail. Runs of distinct length make any shift offset show.
  function automatic void make_pattern(int chain, int length);
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1f1f) ^ 16'(seed);
    int index = 0;
    bit value = chain[0];
    pattern[chain] = new[length];
    for (int run = 1; run <= 21 && index < length; run++) begin
      for (int i = 0; i < run && index < length; i++) pattern[chain][index++] = value;
      value = ~value;
    end
    for (int i = 0; i < 64 && index < length; i++) pattern[chain][index++] = (i == 3 + 7 * chain);
    if (lfsr == 0) lfsr = 16'h0001;
    while (index < length) begin
      pattern[chain][index++] = lfsr[0];
      lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
    end
  endfunction

  // READ TABLE
  task automatic read_table();
    string path;
    int    file;
    int    index;
    int    length;
    int    inverted;
    string clock;
    int    rows = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FLUSH FAILED: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FLUSH FAILED: cannot open %s", path);
    while ($fscanf(file, "%d %s %d %d", index, clock, length, inverted) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length[index] != 0 || length <= 0)
        $fatal(1, "SCAN FLUSH FAILED: bad row for chain %0d in %s", index, path);
      if (clock != "clk" && clock != "reg_clk")
        $fatal(1, "SCAN FLUSH FAILED: chain %0d runs on unknown clock %s", index, clock);
      chain_clock[index] = clock;
      chain_length[index] = length;
      chain_inverted[index] = inverted[0];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) $fatal(1, "SCAN FLUSH FAILED: %s lists %0d chains, expected %0d", path, rows, CHAINS);
  endtask

  // FLUSH ONE CLOCK
  // Only the clock of the chains under test is pulsed, so a flop of the other
  // domain inside a chain stalls it and shows as a mismatch.
  task automatic flush(string clock);
    int longest = 0;
    int bits;
    int cycles;
    for (int c = 0; c < CHAINS; c++)
      if (chain_clock[c] == clock && chain_length[c] > longest) longest = chain_length[c];
    bits = longest + EXTRA_BITS;
    cycles = bits + longest + 8;
    for (int c = 0; c < CHAINS; c++)
      if (chain_clock[c] == clock) make_pattern(c, bits);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (chain_clock[c] == clock && cycle < bits) ? pattern[c][cycle] : 1'b0;
      #(PERIOD_NS / 2);
      if (clock == "clk") clk = 1; else reg_clk = 1;
      #(PERIOD_NS / 4);

      // The bit shifted in at cycle n must leave after exactly length edges.
      for (int c = 0; c < CHAINS; c++) begin
        int   index = cycle - chain_length[c] + 1;
        logic expected;
        if (chain_clock[c] != clock || index < 0) continue;
        expected = (index < bits ? pattern[c][index] : 1'b0) ^ chain_inverted[c];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          if (mismatches[c] < 5)
            $display("chain %0d: bit %0d out at cycle %0d is %b, expected %b", c, index, cycle, scan_out[c], expected);
          mismatches[c]++;
        end
      end

      #(PERIOD_NS / 4);
      clk = 0;
      reg_clk = 0;
    end
  endtask

  // RUN
  initial begin
    int failed;
    failed = 0;
    seed = $urandom();
    read_table();
    flush("clk");
    flush("reg_clk");

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops on %s, %s, %0d bits compared, %0d mismatches", c, chain_length[c],
               chain_clock[c], chain_inverted[c] ? "inverting" : "non-inverting", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] == 0) begin
        $error("SCAN FLUSH FAILED: chain %0d, %0d of %0d bits wrong", c, mismatches[c], compared[c]);
        failed++;
      end
    end
    $display("%0d macro enables watched, high at %0d shift edges", enables, enables_on);
    if (enables == 0) begin
      $error("SCAN FLUSH FAILED: no macro enable is watched");
      failed++;
    end
    if (enables_on != 0) begin
      $error("SCAN FLUSH FAILED: a macro enable was high at %0d clock edges in shift", enables_on);
      failed++;
    end
    if (failed == 0) $display("SCAN FLUSH PASSED: %0d chains, %0d ns simulated, tail seed %h", CHAINS, $time, seed[15:0]);
    $finish;
  end

endmodule

// MACRO ENABLES
// Every SRAM and table must stay idle while scan_en is high.
module scan_enable_monitor (
  input clk,
  input enable
);
  initial scan_flush_tb.enables++;

  always @(posedge clk)
    if (enable !== 1'b0) begin
      if (scan_flush_tb.enables_on < 5) $display("%m: enable is %b at a shift edge", enable);
      scan_flush_tb.enables_on++;
    end
endmodule

bind fakeram7_128x64 scan_enable_monitor u_chip_enable (.clk(clk), .enable(ce_in));
bind fakeregfile_128x64 scan_enable_monitor u_read_enable (.clk(rclk), .enable(ren_in));
bind fakeregfile_128x64 scan_enable_monitor u_write_enable (.clk(wclk), .enable(wen_in));
