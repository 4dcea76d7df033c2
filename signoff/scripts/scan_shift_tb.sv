`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist at once, set up by scan_chains.py
module scan_shift_tb;

  // chains, streams and each flop's inversion
  `include "scan_shift_chains.svh"

  // 100 MHz shift clock on every clock port, scan_en high throughout
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // the netlist, every other input at 0
  `include "scan_shift_dut.svh"

  // QN of every chained flop, chain by chain from scan_in
  wire [FLOPS-1:0] state_qn;
  `include "scan_shift_probes.svh"

  always #5 clk = ~clk;

  // scan_out after each rising edge, and the snapshots each flop failed
  logic observed [CHAINS][CYCLES + 1];
  int out_of_step [FLOPS];

  // The flop at position k holds stream bit edges - 1 - k, and scan_out shows bit edges - LENGTH.
  task automatic snapshot(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        automatic int flop = OFFSET[chain] + position;
        if (state_qn[flop] !== ~(STREAM[chain][edges - 1 - position] ^ STATE_INVERSION[flop])) out_of_step[flop]++;
      end
    end
  endtask

  function automatic string segment_of(int bit_index);
    for (int segment = SEGMENTS - 1; segment >= 0; segment--) begin
      if (bit_index >= SEGMENT_START[segment]) return SEGMENT_NAME[segment];
    end
    return "none";
  endfunction

  // Where a lone bit came out in the window after it went in, as a delay in edges
  function automatic string lone_bit(int chain, int bit_index);
    automatic int first = bit_index + 1;
    automatic int last = (bit_index + LONGEST < CYCLES) ? bit_index + LONGEST : CYCLES;
    automatic int ones = 0;
    automatic int unknown = 0;
    automatic logic background;
    automatic int seen = -1;
    automatic int count = 0;
    for (int edges = first; edges <= last; edges++) begin
      if ($isunknown(observed[chain][edges])) unknown++;
      else if (observed[chain][edges]) ones++;
    end
    if (unknown != 0) return $sformatf("%0d unknown bits", unknown);
    background = (2 * ones > last - first + 1);
    for (int edges = first; edges <= last; edges++) begin
      if (observed[chain][edges] !== background) begin
        count++;
        seen = edges - bit_index;
      end
    end
    if (count != 1) return $sformatf("not seen alone (%0d bits off the background)", count);
    return $sformatf("out after %0d edges %s", seen,
                     (background ^ STREAM[chain][bit_index + 1]) ? "inverted" : "plain");
  endfunction

  int failed_chains = 0;

  initial begin
    $display("scan_shift: %0d chains, %0d flops, %0d edges at %0d ns, streams %s %0d, %s %0d, %s %0d, %s %0d",
             CHAINS, FLOPS, CYCLES, 10, SEGMENT_NAME[0], SEGMENT_START[0], SEGMENT_NAME[1], SEGMENT_START[1],
             SEGMENT_NAME[2], SEGMENT_START[2], SEGMENT_NAME[3], SEGMENT_START[3]);
    foreach (out_of_step[flop]) out_of_step[flop] = 0;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = STREAM[chain][0];

    // shift
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edges] = scan_out[chain];
        scan_in[chain] = (edges < CYCLES) ? STREAM[chain][edges] : 1'b0;
      end
      if (edges >= SNAPSHOT_FIRST && edges < SNAPSHOT_FIRST + SNAPSHOTS) snapshot(edges);
    end

    // every bit at scan_out, every flop in every snapshot
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first_wrong = -1;
      automatic int flops_wrong = 0;
      automatic int first_flop = -1;
      for (int edges = LENGTH[chain]; edges <= CYCLES; edges++) begin
        if (observed[chain][edges] !== (STREAM[chain][edges - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong++;
          unknown += $isunknown(observed[chain][edges]);
          if (first_wrong < 0) first_wrong = edges;
        end
      end
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (out_of_step[OFFSET[chain] + position] != 0) begin
          flops_wrong++;
          if (first_flop < 0) first_flop = position;
        end
      end

      if (wrong == 0 && flops_wrong == 0) begin
        $display("scan_shift: chain %0d PASS: %0d flops, %0d bits out as expected, output %s, walking one %s, walking zero %s",
                 chain, LENGTH[chain], CYCLES - LENGTH[chain] + 1, INVERTED[chain] ? "inverted" : "plain",
                 lone_bit(chain, WALKING_ONE), lone_bit(chain, WALKING_ZERO));
        continue;
      end
      failed_chains++;
      if (wrong != 0) begin
        $display("scan_shift: chain %0d FAIL: %0d of %0d bits wrong (%0d unknown), first after edge %0d (%s bit), expected walking one and zero out after %0d edges %s, walking one %s, walking zero %s",
                 chain, wrong, CYCLES - LENGTH[chain] + 1, unknown, first_wrong,
                 segment_of(first_wrong - LENGTH[chain]), LENGTH[chain], INVERTED[chain] ? "inverted" : "plain",
                 lone_bit(chain, WALKING_ONE), lone_bit(chain, WALKING_ZERO));
      end
      if (flops_wrong != 0) begin
        $display("scan_shift: chain %0d FAIL: %0d of %0d flops out of step in the snapshots, first at position %0d",
                 chain, flops_wrong, LENGTH[chain], first_flop);
      end
    end

    if (failed_chains != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan_shift: PASS, %0d chains, every bit at scan_out and every flop in %0d snapshots as expected",
             CHAINS, SNAPSHOTS);
    $finish;
  end

endmodule
