// FMA stage timing of a tile whose pipes are clocked through gates
//
// A result of pipe p is used when a result write takes it into the scratch, when an issuing
// operation forwards it, or when the seed register captures it. Every use must come exactly
// five cycles after pipe p issued, and stage k of the pipe (k = 1 to 4) must have loaded k
// cycles after the issue, its pipe's gate open then. A stage that held or loaded out
// of step would hand a stale value on. A result write names its pipe: it only goes to words of
// that pipe's write mask, and no two pipes write one word in one cycle. From the third cycle
// of a reset no operation issues. Each stage's enable is its pipe's gate enable, and the bind
// assumes two pipes.
module fma_stage_timing #(
  parameter int FMA_PIPES = 2,
  parameter int SCRATCH_WORDS = 32
) (
  input logic                                         clk,
  input logic                                         rst_n,
  input logic                                         tile_rst_n,
  input logic [FMA_PIPES-1:0]                         issue_valid,
  input logic [FMA_PIPES-1:0][3:0]                    stage_open,
  input logic [FMA_PIPES-1:0][2:0][3:0]               operand_special,
  input logic [FMA_PIPES-1:0][1:0][SCRATCH_WORDS-1:0] write_word,
  input logic [FMA_PIPES-1:0][SCRATCH_WORDS-1:0]      write_mask,
  input logic                                         seed_capture,
  input logic                                         seed_pipe
);

  localparam int LAST = FMA_PIPES - 1;

  logic [FMA_PIPES-1:0] result_used;

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      result_used[p] = (write_word[p] != '0)
                       || (seed_capture && (seed_pipe ? LAST : 0) == p);
      for (int q = 0; q < FMA_PIPES; q++) begin
        for (int k = 0; k < 3; k++) begin
          if (issue_valid[q] && ((p == 0 && operand_special[q][k][0])
                                 || (p == LAST && operand_special[q][k][1]))) begin
            result_used[p] = 1'b1;
          end
        end
      end
    end
  end

  // issue and stage history, bit 0 the cycle before
  logic [FMA_PIPES-1:0][4:0]      issued;
  logic [FMA_PIPES-1:0][3:0][3:0] opened;
  logic [1:0]                     reset_cycles = '0;
  logic                           armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= armed | !tile_rst_n;
    reset_cycles <= rst_n ? 2'd0 : (reset_cycles == 2'd3 ? 2'd3 : reset_cycles + 2'd1);
    for (int p = 0; p < FMA_PIPES; p++) begin
      issued[p] <= {issued[p][3:0], issue_valid[p]};
      for (int k = 0; k < 4; k++) begin
        opened[p][k] <= {opened[p][k][2:0], stage_open[p][k]};
      end
    end
  end

  // stage 1 four cycles before the use, stage 4 in the cycle before
  logic [FMA_PIPES-1:0] in_step;

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      in_step[p] = issued[p][4] && opened[p][0][3] && opened[p][1][2] && opened[p][2][1]
                   && opened[p][3][0];
    end
  end

  logic misrouted;

  always_comb begin
    misrouted = 1'b0;
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < FMA_PIPES; p++) begin
        misrouted = misrouted | ((write_word[p][c] & ~write_mask[p]) != '0);
        for (int q = p + 1; q < FMA_PIPES; q++) begin
          misrouted = misrouted | ((write_word[p][c] & write_word[q][c]) != '0);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (armed && tile_rst_n) begin
      results_in_step: assert ((result_used & ~in_step) == '0);
      writes_routed: assert (!misrouted);
    end
    if (armed && !rst_n && reset_cycles >= 2'd2) begin
      quiet_in_reset: assert (issue_valid == '0 && !seed_capture);
    end
  end

endmodule

bind tile fma_stage_timing #(
  .FMA_PIPES    (FMA_PIPES),
  .SCRATCH_WORDS(SCRATCH_WORDS)
) u_fma_stage_timing (
  .clk            (clk),
  .rst_n          (rst_n),
  .tile_rst_n     (tile_rst_n),
  .issue_valid    (issue_valid),
  .stage_open     ({{4{g_pipe[1].pipe_enable}}, {4{g_pipe[0].pipe_enable}}}),
  .operand_special(operand_special),
  .write_word     (write_word),
  .write_mask     (write_mask),
  .seed_capture   (seed_capture),
  .seed_pipe      (seed_pipe)
);
