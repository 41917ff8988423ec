// Scan shift through every chain of a stitched netlist, with scan_en high
`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  `include "scan_shift_dut.svh"

  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + 64;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[c]) longest = (LENGTH[c] > longest) ? LENGTH[c] : longest;
    return longest;
  endfunction

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   failures = 0;

  initial begin
    int seed;
    int length_misses;
    int measured;
    bit inverted;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (sent[c, t]) sent[c][t] = $urandom_range(1);

    // Shift the pattern in, sampling the outputs before every rising edge
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge shift_clock);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][t];
        seen[c][t] = scan_out[c] ^ OUT_INVERTS[c];
      end
      if (t == LONGEST) check_order();
    end

    // Chain length from the delay between scan_in and scan_out
    for (int c = 0; c < CHAINS; c++) begin
      length_misses = count_misses(c, LENGTH[c]);
      if (length_misses == 0) begin
        $display("PASS  chain %0d: %0d flops from scan_in[%0d] to scan_out[%0d], as listed", c, LENGTH[c], c, c);
      end else begin
        measured = -1;
        inverted = 0;
        for (int d = 1; d < CYCLES - 16 && measured < 0; d++) begin
          if (count_misses(c, d) == 0) measured = d;
          else if (count_misses(c, d) == CYCLES - d) {measured, inverted} = {d, 1'b1};
        end
        if (measured < 0)
          $display("FAIL  chain %0d: scan_out[%0d] does not follow scan_in[%0d] at any delay (%0d of %0d bits off at the listed %0d)",
                   c, c, c, length_misses, CYCLES - LENGTH[c], LENGTH[c]);
        else
          $display("FAIL  chain %0d: %0d flops between scan_in and scan_out%s, listed %0d", c, measured,
                   inverted ? ", with the opposite polarity" : "", LENGTH[c]);
        failures++;
      end
    end

    if (failures == 0) $display("PASS  scan shift: %0d chains, %0d flops, %0d cycles", CHAINS, FLOPS, CYCLES);
    else begin
      $display("FAIL  scan shift: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

  // After LONGEST edges, flop k of chain c holds the bit sent at LONGEST - 1 - k
  task automatic check_order();
    for (int c = 0; c < CHAINS; c++) begin
      int misses = 0;
      int first = -1;
      for (int k = 0; k < LENGTH[c]; k++) begin
        if (probe[FIRST[c] + k] !== sent[c][LONGEST - 1 - k]) begin
          misses++;
          if (first < 0) first = k;
        end
      end
      if (misses == 0) begin
        $display("PASS  chain %0d: every flop holds its bit in the listed order", c);
      end else begin
        $display("FAIL  chain %0d: %0d of %0d flops off the listed order, the first at position %0d", c, misses, LENGTH[c], first);
        failures++;
      end
    end
  endtask

  function automatic int count_misses(int c, int delay);
    int misses = 0;
    for (int t = delay; t < CYCLES; t++)
      if (seen[c][t] !== sent[c][t - delay]) misses++;
    return misses;
  endfunction

endmodule
