// Scratch register file of a tile: two ray contexts of SCRATCH_WORDS 32-bit
// words behind one clock gate each. Word j of a ray is written into word j of
// its context by a fixed beat lane, and FMA results overwrite words whose
// input is dead. The operand muxes of the pipes and the read of a finished
// result also live here; each operand port only ORs in the words, forwarded
// results and constants that the schedule ROM selects for it.
module scratch #(
  parameter int FMA_PIPES = 2,
  parameter int SCRATCH_WORDS = 32
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // beat lanes
  input  logic [1:0][3:0]                              beat_write,
  input  logic [7:0][31:0]                             beat_lane,

  // result writes
  input  logic [FMA_PIPES-1:0][1:0][SCRATCH_WORDS-1:0] write_word,
  input  logic [FMA_PIPES-1:0][SCRATCH_WORDS-1:0]      write_mask,
  input  logic [FMA_PIPES-1:0][31:0]                   result,

  // operand reads
  input  logic [FMA_PIPES-1:0][2:0][1:0][SCRATCH_WORDS-1:0] operand_word,
  input  logic [FMA_PIPES-1:0][2:0][3:0]               operand_special,
  input  logic [31:0]                                  seed,
  output logic [FMA_PIPES-1:0][2:0][31:0]              operand,

  // finished result
  input  logic [6:0]                                   read_context,
  input  logic [5:0][5:0]                              result_word,
  input  logic [5:0]                                   determinant_word,
  output logic [5:0][31:0]                             result_value,
  output logic [1:0][7:0]                              determinant_exponent,
  output logic [23:0]                                  tag
);

  // reset, registered again on entry to keep the port's fan-out to one flop
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  localparam int TAG_WORD = 1;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  logic [1:0][SCRATCH_WORDS-1:0][31:0] word_q;
  logic [1:0][SCRATCH_WORDS-1:0]       word_enable;
  logic [1:0][SCRATCH_WORDS-1:0]       word_clk;
  logic [1:0][SCRATCH_WORDS-1:0][31:0] word_d;

  // write enables and data per word
  logic [1:0][SCRATCH_WORDS-1:0]                lane_write;
  logic [1:0][SCRATCH_WORDS-1:0][FMA_PIPES-1:0] pipe_write;
  logic [1:0][SCRATCH_WORDS-1:0][31:0]          pipe_data;
  logic [SCRATCH_WORDS-1:0]                     pipe_written;
  logic                                         write_collision;

  always_comb begin
    for (int w = 0; w < SCRATCH_WORDS; w++) begin
      pipe_written[w] = 1'b0;
      for (int p = 0; p < FMA_PIPES; p++) begin
        pipe_written[w] = pipe_written[w] | write_mask[p][w];
      end
    end
    write_collision = 1'b0;
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < SCRATCH_WORDS; w++) begin
        lane_write[c][w] = (w < 32) ? beat_write[c][w / 8] : 1'b0;
        for (int p = 0; p < FMA_PIPES; p++) begin
          pipe_write[c][w][p] = write_word[p][c][w];
        end
        word_enable[c][w] = lane_write[c][w] | (|pipe_write[c][w]);
        write_collision = write_collision | (lane_write[c][w] & (|pipe_write[c][w]));

        // a word written by one pipe only takes that pipe's result without a mux
        pipe_data[c][w] = result[0];
        if (FMA_PIPES > 1 && write_mask[FMA_PIPES - 1][w]
            && (!write_mask[0][w] || pipe_write[c][w][FMA_PIPES - 1])) begin
          pipe_data[c][w] = result[FMA_PIPES - 1];
        end
        // The lane is the default source, so the widely fanned-out beat enables
        // only reach the clock gates.
        if (w < 32 && !(pipe_written[w] && (|pipe_write[c][w]))) begin
          word_d[c][w] = beat_lane[w % 8];
        end else begin
          word_d[c][w] = pipe_data[c][w];
        end
      end
    end
  end

  // words, one clock gate each
  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar w = 0; w < SCRATCH_WORDS; w++) begin : g_word
      logic [31:0] stored;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (word_enable[c][w]),
        .reset      (~local_rst_n),
        .test_enable(scan_en),
        .gated_clk  (word_clk[c][w])
      );

      always_ff @(posedge word_clk[c][w]) begin
        stored <= word_d[c][w];
      end

      assign word_q[c][w] = stored;
    end
  end

  // operand muxes: AND-OR over the one-hot sources, which are constant zero
  // for every word that a port never reads
  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      for (int k = 0; k < 3; k++) begin
        operand[p][k] = '0;
        for (int w = 0; w < SCRATCH_WORDS; w++) begin
          for (int c = 0; c < 2; c++) begin
            if (operand_word[p][k][c][w]) begin
              operand[p][k] = operand[p][k] | word_q[c][w];
            end
          end
        end
        if (operand_special[p][k][0]) begin
          operand[p][k] = operand[p][k] | result[0];
        end
        if (operand_special[p][k][1]) begin
          operand[p][k] = operand[p][k] | result[FMA_PIPES - 1];
        end
        if (operand_special[p][k][2]) begin
          operand[p][k] = operand[p][k] | FP_ONE;
        end
        if (operand_special[p][k][3]) begin
          operand[p][k] = operand[p][k] | seed;
        end
      end
    end
  end

  // finished result of the context that moves out next
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      result_value[i] = word_q[read_context[i]][result_word[i]];
    end
    for (int c = 0; c < 2; c++) begin
      determinant_exponent[c] = word_q[c][determinant_word][30:23];
    end
    tag = word_q[read_context[6]][TAG_WORD][23:0];
  end

`ifndef SYNTHESIS
  // Assertions only: each guard arms once its reset has been low for eight cycles in a row,
  // longer than any run that the reset pipeline's random start state can produce, so that
  // a random start trips nothing before the reset has acted.
  logic checks_armed = 1'b0;
  logic [3:0] checks_armed_count = '0;

  always @(posedge clk) begin
    if (local_rst_n !== 1'b0) begin
      checks_armed_count <= '0;
    end else if (checks_armed_count != 4'd8) begin
      checks_armed_count <= checks_armed_count + 4'd1;
    end
    if (checks_armed_count == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  lane_or_result: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || local_rst_n !== 1'b1)
    !write_collision);
`endif

endmodule
