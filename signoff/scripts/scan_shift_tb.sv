`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist, set up by scan_chains.py
module scan_shift_tb;

  // lengths, polarities and patterns
  `include "scan_shift_chains.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // the netlist, every other input at 0
  `include "scan_shift_dut.svh"

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS + 1;

  // scan_out as seen before each rising edge, after `cycle` edges
  logic observed [CHAINS][CYCLES];

  always #0.5 clk = ~clk;

  // Bit m of the output pattern is the chain's view of input bit m - delay.
  function automatic bit pattern_seen(int chain, int delay, bit inverted, int first, int last);
    for (int cycle = first; cycle <= last; cycle++) begin
      if (observed[chain][cycle] !== (PATTERN[chain][cycle - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int failures = 0;

  initial begin
    $display("scan_shift: %0d chains, %0d cycles", CHAINS, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < PATTERN_BITS) ? PATTERN[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int last = LENGTH[chain] + PATTERN_BITS - 1;
      automatic int unknown = 0;
      for (int cycle = LENGTH[chain]; cycle <= last; cycle++) unknown += $isunknown(observed[chain][cycle]);

      if (pattern_seen(chain, LENGTH[chain], INVERTED[chain], LENGTH[chain], last)) begin
        $display("scan_shift: chain %0d: %0d bits out after %0d cycles, %s, as expected", chain, PATTERN_BITS,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "plain");
        continue;
      end

      // Where the last EXTRA bits of the pattern did come out, for the report
      failures++;
      begin
        automatic int seen_delay = -1;
        automatic bit seen_inverted = 1'b0;
        for (int delay = 0; delay + PATTERN_BITS <= CYCLES && seen_delay < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && seen_delay < 0; polarity++) begin
            automatic int first = delay + PATTERN_BITS - EXTRA;
            automatic int stop = delay + PATTERN_BITS - 1;
            if (pattern_seen(chain, delay, polarity[0], first, stop)) begin
              seen_delay = delay;
              seen_inverted = polarity[0];
            end
          end
        end
        if (seen_delay < 0) begin
          $error("SCAN SHIFT FAIL chain %0d: the pattern never comes out (%0d unknown bits where expected)",
                 chain, unknown);
        end else begin
          $error("SCAN SHIFT FAIL chain %0d: expected after %0d cycles %s, seen after %0d cycles %s", chain,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "plain", seen_delay,
                 seen_inverted ? "inverted" : "plain");
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
