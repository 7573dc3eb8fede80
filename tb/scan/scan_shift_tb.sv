// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int CLOCKS = 1;
  parameter real HALF_PERIOD_NS = 5.0;

  logic [CLOCKS-1:0] clocks = '0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int cycles;
  int bits;
  int finished = 0;

  int chain_clock [CHAINS];
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit chain_used [CHAINS];

  scan_shift_dut dut (
    .clocks    (clocks),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Read the chain table
  initial begin
    string path;
    int file;
    int chain, clock, length, invert;
    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("bits=%d", bits)) begin
      $display("scan_shift_tb: missing +chains, +cycles or +bits");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift_tb: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, clock, length, invert) == 4) begin
      chain_clock[chain] = clock;
      chain_length[chain] = length;
      chain_invert[chain] = invert[0];
      chain_used[chain] = 1'b1;
    end
    $fclose(file);
  end

  // Run every clock at 100 MHz. Each clock starts 1.3 ns after the one
  // before, so no chain depends on two clocks sharing an edge.
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial begin
      #(1.3 * clock);
      forever #(HALF_PERIOD_NS) clocks[clock] = ~clocks[clock];
    end
  end

  // Shift a pseudo-random pattern through each chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int  clock_index = 0;
    wire chain_clock_wire = clocks[clock_index];

    initial begin
      bit      pattern [$];
      logic [31:0] lfsr;
      logic    sample;
      logic    previous;
      int      first_known = -1;
      int      compared = 0;
      int      mismatches = 0;
      int      unknown = 0;
      int      toggles = 0;

      #0.01;
      if (!chain_used[chain]) begin
        finished++;
      end else begin
        clock_index = chain_clock[chain];
        lfsr = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9 + 1);
        for (int cycle = 0; cycle <= cycles; cycle++) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern.push_back(lfsr[0]);
        end
        scan_in[chain] = pattern[0];
        previous = 1'bx;

        for (int cycle = 1; cycle <= cycles; cycle++) begin
          @(negedge chain_clock_wire);
          sample = scan_out[chain];
          if (first_known < 0 && !$isunknown(sample)) begin
            first_known = cycle;
          end
          if (cycle >= chain_length[chain] && compared < bits) begin
            compared++;
            if ($isunknown(sample)) begin
              unknown++;
            end else if (sample !== (pattern[cycle - chain_length[chain]] ^ chain_invert[chain])) begin
              mismatches++;
            end
            if (!$isunknown(previous) && !$isunknown(sample) && sample !== previous) begin
              toggles++;
            end
            previous = sample;
          end
          scan_in[chain] = pattern[cycle];
        end

        $display("scan_shift_tb: chain %0d first_known %0d compared %0d mismatches %0d unknown %0d toggles %0d",
                 chain, first_known, compared, mismatches, unknown, toggles);
        finished++;
      end
    end
  end

  // Report progress and stop
  initial begin
    #0.02;
    for (int cycle = 1; finished < CHAINS; cycle++) begin
      #(2.0 * HALF_PERIOD_NS);
      if (cycle % 250 == 0) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle);
      end
      if (cycle > cycles + 10) begin
        $display("scan_shift_tb: watchdog, %0d of %0d chains finished", finished, CHAINS);
        $finish;
      end
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
