// Scratch reads of a tile
//
// A scratch word counts as written once its clock gate has been enabled by a beat lane or a
// result outside the scratch's reset. Every word that an issuing operation selects, and every
// word that a move copies into the output register, must have been written since the reset.
// The seed register must have been captured since the reset before an operation reads it, and
// the lanes write the scratch only in the cycle after the capture register took a beat.
module scratch_reads #(
  parameter int FMA_PIPES = 2,
  parameter int SCRATCH_WORDS = 32
) (
  input logic                                              clk,
  input logic                                              scratch_rst_n,
  input logic                                              tile_rst_n,
  input logic                                              port_rst_n,
  input logic                                              feed_valid,
  input logic [1:0][3:0]                                   beat_write,
  input logic [1:0][SCRATCH_WORDS-1:0]                     word_enable,
  input logic [FMA_PIPES-1:0]                              issue_valid,
  input logic [FMA_PIPES-1:0][2:0][1:0][SCRATCH_WORDS-1:0] operand_word,
  input logic [FMA_PIPES-1:0][2:0][3:0]                    operand_special,
  input logic                                              move,
  input logic                                              move_context,
  input logic [6:0]                                        read_context,
  input logic [5:0][5:0]                                   result_word,
  input logic [5:0]                                        determinant_word,
  input logic                                              seed_capture
);

  localparam int TAG_WORD = 1;

  // words and seed written since the reset
  logic [1:0][SCRATCH_WORDS-1:0] written;
  logic                          determinant_written;
  logic                          seed_written;
  logic                          beat_taken;
  logic                          armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= armed | !scratch_rst_n;
    written <= scratch_rst_n ? (written | word_enable) : '0;
    determinant_written <= written[move_context][determinant_word];
    seed_written <= tile_rst_n & (seed_written | seed_capture);
    beat_taken <= port_rst_n & feed_valid;
  end

  // reads of the seed and of result words not yet written
  logic result_unwritten;
  logic seed_read;

  always_comb begin
    seed_read = 1'b0;
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int k = 0; k < 3; k++) begin
        seed_read = seed_read | (issue_valid[p] & operand_special[p][k][3]);
      end
    end
    result_unwritten = 1'b0;
    for (int i = 0; i < 6; i++) begin
      result_unwritten = result_unwritten | !written[read_context[i]][result_word[i]];
    end
  end

  always @(posedge clk) begin
    if (armed && scratch_rst_n) begin
      results_written: assert (!move || !result_unwritten);
      tag_written: assert (!move || written[read_context[6]][TAG_WORD]);
      determinant_flag_written: assert (!move || determinant_written);
      seed_captured: assert (!seed_read || seed_written);
      lanes_after_beat: assert (beat_write == '0 || beat_taken);
    end
  end

  // one check per operand port, which the prover takes faster than their conjunction
  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    for (genvar k = 0; k < 3; k++) begin : g_operand
      always @(posedge clk) begin
        if (armed && scratch_rst_n) begin
          operand_written: assert (!issue_valid[p] || (operand_word[p][k] & ~written) == '0);
        end
      end
    end
  end

endmodule

bind tile scratch_reads #(
  .FMA_PIPES    (FMA_PIPES),
  .SCRATCH_WORDS(SCRATCH_WORDS)
) u_scratch_reads (
  .clk             (clk),
  .scratch_rst_n   (u_scratch.local_rst_n),
  .tile_rst_n      (tile_rst_n),
  .port_rst_n      (u_port.local_rst_n),
  .feed_valid      (feed_valid),
  .beat_write      (beat_write),
  .word_enable     (u_scratch.word_enable),
  .issue_valid     (issue_valid),
  .operand_word    (operand_word),
  .operand_special (operand_special),
  .move            (move),
  .move_context    (move_context),
  .read_context    (read_context),
  .result_word     (result_word),
  .determinant_word(determinant_word),
  .seed_capture    (seed_capture)
);
