// Scan shift through every chain

`timescale 1ns / 1ps

module sb_scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_CYCLES = 4096;

  // Both clocks run at the 10 ns shift period
  logic shift_clock = 1'b0;
  initial forever #5.0 shift_clock = ~shift_clock;

  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  `DUT dut (
    .clk      (shift_clock),
`ifdef RING_CLOCK
    .ring_clk (shift_clock),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];

  initial begin
    string table_path;
    int table_file;
    int chain;
    int chain_length;
    int chain_inverted;
    int longest;
    int failures;
    logic [CHAINS-1:0] observed;
    logic expected;
    logic [CHAINS-1:0] sample;

    // Read the traced chain lengths
    longest = 0;
    failures = 0;
    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "scan shift: no +chains=FILE");
    table_file = $fopen(table_path, "r");
    if (table_file == 0) $fatal(1, "scan shift: cannot read %s", table_path);
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(table_file, "%d %d %d", chain, chain_length, chain_inverted) != 3) begin
        $fatal(1, "scan shift: %s has %0d rows, not %0d", table_path, row, CHAINS);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(table_file);
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, longest + EXTRA_CYCLES);
    if (longest + EXTRA_CYCLES > MAX_CYCLES) $fatal(1, "scan shift: chains longer than the bench holds");

    // Shift random bits in, and compare each with what leaves its chain a chain's length later
    // Inputs change at the falling edge, and the outputs are read just before.
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge shift_clock);
      observed = scan_out;
      for (int index = 0; index < CHAINS; index++) begin
        if (length[index] > 0 && cycle >= length[index]) begin
          sample = sent[cycle - length[index]];
          expected = sample[index] ^ (inverted[index] != 0);
          compared[index]++;
          if (observed[index] !== expected) begin
            mismatches[index]++;
          end
        end
      end
      for (int index = 0; index < CHAINS; index++) begin
        sample[index] = $urandom_range(1);
      end
      sent[cycle] = sample;
      scan_in <= sample;
      if (cycle % 200 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // Report each chain
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] <= 0) begin
        failures++;
        $display("scan shift: chain %0d: FAIL, broken in the netlist", index);
      end else if (mismatches[index] > 0 || compared[index] == 0) begin
        failures++;
        $display("scan shift: chain %0d: FAIL, %0d flops, %0d of %0d bits wrong", index,
                 length[index], mismatches[index], compared[index]);
      end else begin
        $display("scan shift: chain %0d: PASS, %0d flops, %0d bits compared", index,
                 length[index], compared[index]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0) $fatal(1, "scan shift: FAIL");
    $display("scan shift: PASS");
    $finish;
  end

endmodule
