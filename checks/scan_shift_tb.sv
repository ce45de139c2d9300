// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  logic clock = 1'b0;

  `include "scan_shift_dut.svh"

  // Each chain compares at least MARGIN bits after it has filled
  localparam int MARGIN = 256;
  localparam int CYCLES = LONGEST + MARGIN;
  localparam int PERIOD_NS = 10;

  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];
  int failures = 0;

  // Draw a chain's pattern from its own xorshift sequence
  function automatic logic [CYCLES-1:0] random_bits(int unsigned seed);
    logic [CYCLES-1:0] bits;
    int unsigned state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    for (int index = 0; index < CYCLES; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[index] = state[7];
    end
    return bits;
  endfunction

  // Count the bits that differ when the chain delays by length edges
  function automatic int mismatches(int chain, int length, bit invert, int first, int last);
    int count = 0;
    for (int index = first; index <= last; index++) begin
      if (observed[chain][index + length - 1] !== (pattern[chain][index] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find where a broken chain's pattern does arrive, over its last 64 bits
  function automatic string arrival(int chain);
    for (int length = 1; length <= CYCLES - 64; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (mismatches(chain, length, invert[0], CYCLES - length - 63, CYCLES - length) == 0) begin
          return $sformatf("it arrives after %0d edges%s", length, invert != INVERTED[chain] ? ", with the wrong polarity" : "");
        end
      end
    end
    return "it never arrives";
  endfunction

  initial begin
    hold_inputs();
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = random_bits(chain + 1);
    end

    // Shift: apply a bit, clock, then read every scan output
    $display("scan shift: %0d chains, %0d cycles of %0d ns with scan_en high", CHAINS, CYCLES, PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle % 2000 == 1999) begin
        $display("scan shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each output with its input delayed by the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = mismatches(chain, LENGTH[chain], INVERTED[chain], 0, CYCLES - LENGTH[chain]);
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d bits arrived at scan_out[%0d] after exactly %0d edges%s", chain,
                 CYCLES - LENGTH[chain] + 1, chain, LENGTH[chain], INVERTED[chain] ? ", inverted" : "");
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d] after %0d edges; %s", chain, wrong,
                 CYCLES - LENGTH[chain] + 1, chain, LENGTH[chain], arrival(chain));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
