// Word 12 of a tile's scratch after step 35
//
// Mutant 27 of the tile adds a write of pipe 1's result into word 12 (the determinant) of the
// context at step 35, one step before the determinant lands there. We mark the word stale from
// that write until pipe 1 writes it again, and no operand port, move or determinant flag may
// read it while it is stale. Without the mutant, pipe 1 does not write the word at step 35.
//
// The check on moves rests on three invariants of the tile, each with a check of its own: a
// ray's first beat goes only to a context that holds no ray and is not finishing one, a stale
// word belongs to an active context, and no context is active while its result waits to move.
module dead_word #(
  parameter int FMA_PIPES = 2,
  parameter int SCRATCH_WORDS = 32
) (
  input logic                                              clk,
  input logic                                              scratch_rst_n,
  input logic [6:0]                                        slot,
  input logic [1:0]                                        stage_busy,
  input logic                                              stage_owner,
  input logic [1:0][SCRATCH_WORDS-1:0]                     pipe_1_write,
  input logic [FMA_PIPES-1:0][2:0][1:0][SCRATCH_WORDS-1:0] operand_word,
  input logic                                              move,
  input logic                                              move_context,
  input logic [6:0]                                        read_context,
  input logic [5:0][5:0]                                   result_word,
  input logic [5:0]                                        determinant_word,
  input logic [1:0]                                        first_captured,
  input logic [1:0]                                        pending,
  input logic [1:0]                                        active,
  input logic [1:0]                                        finishing,
  input logic [1:0]                                        complete
);

  localparam int WORD = 12;
  localparam logic [6:0] STEP = 7'd35;

  // The mutant's write enable, registered as the ROM registers its own. Stage 0 holds steps 0
  // to 39, and pipe 1's write of stage 0 goes to the context that stage_owner names.
  logic [1:0] extra_write;

  always_ff @(posedge clk) begin
    extra_write[0] <= (slot == STEP) && stage_busy[0] && !stage_owner;
    extra_write[1] <= (slot == STEP) && stage_busy[0] && stage_owner;
  end

  // stale words, and the flag that the next move takes
  logic [1:0] stale;
  logic       flag_stale;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    armed <= armed | !scratch_rst_n;
    for (int c = 0; c < 2; c++) begin
      stale[c] <= scratch_rst_n && (extra_write[c] || (stale[c] && !pipe_1_write[c][WORD]));
    end
    flag_stale <= stale[move_context] && (determinant_word == 6'(WORD));
  end

  logic result_stale;

  always_comb begin
    result_stale = 1'b0;
    for (int i = 0; i < 6; i++) begin
      result_stale = result_stale | (stale[read_context[i]] && (result_word[i] == 6'(WORD)));
    end
  end

  always @(posedge clk) begin
    if (armed && scratch_rst_n) begin
      quiet_at_step: assert ((extra_write & {pipe_1_write[1][WORD], pipe_1_write[0][WORD]}) == '0);
      move_reads_fresh: assert (!move || (!result_stale && !flag_stale));
      beat_into_idle_context: assert ((first_captured & (pending | active | complete | finishing)) == '0);
      stale_while_active: assert ((stale & ~active) == '0);
      waiting_while_idle: assert ((complete & active) == '0);
    end
  end

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    for (genvar k = 0; k < 3; k++) begin : g_operand
      always @(posedge clk) begin
        if (armed && scratch_rst_n) begin
          operand_fresh: assert ((operand_word[p][k][0][WORD] && stale[0]) == 1'b0
                                 && (operand_word[p][k][1][WORD] && stale[1]) == 1'b0);
        end
      end
    end
  end

endmodule

bind tile dead_word #(
  .FMA_PIPES    (FMA_PIPES),
  .SCRATCH_WORDS(SCRATCH_WORDS)
) u_dead_word (
  .clk             (clk),
  .scratch_rst_n   (u_scratch.local_rst_n),
  .slot            (u_sequencer.slot),
  .stage_busy      (u_sequencer.stage_busy),
  .stage_owner     (u_sequencer.stage_owner[1][3][0]),
  .pipe_1_write    (write_word[1]),
  .operand_word    (operand_word),
  .move            (move),
  .move_context    (move_context),
  .read_context    (read_context),
  .result_word     (result_word),
  .determinant_word(determinant_word),
  .first_captured  ({beat_write[1][0], beat_write[0][0]}),
  .pending         (u_sequencer.pending),
  .active          (u_sequencer.active),
  .finishing       (u_sequencer.finishing),
  .complete        (complete)
);
