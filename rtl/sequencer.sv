// Issue control of a tile. A ray starts in the cycle its beat 0 is captured
// when the tile is idle, or exactly one interval after the running ray's start
// if its beat 0 has been captured by then, and otherwise waits until the tile
// is idle. Both running contexts share one slot counter into the schedule ROM,
// and each ROM entry belongs to the context in the stage (first or second
// interval) it names. The ROM output is registered, so an entry is read one
// cycle before its operands are selected, its result written or the seed
// captured.
module sequencer #(
  parameter int FMA_PIPES = 2,
  parameter int SCRATCH_WORDS = 32
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // rays in, results out
  input  logic [1:0]                                   first_captured,
  input  logic                                         move,
  input  logic                                         move_context,
  output logic [1:0]                                   complete,

  // issue
  output logic [FMA_PIPES-1:0]                         issue_valid,
  output logic [FMA_PIPES-1:0][2:0][1:0][SCRATCH_WORDS-1:0] operand_word,
  output logic [FMA_PIPES-1:0][2:0][3:0]               operand_special,
  output logic [FMA_PIPES-1:0]                         negate_product,
  output logic [FMA_PIPES-1:0]                         negate_addend,

  // result writes and seed capture
  output logic [FMA_PIPES-1:0][1:0][SCRATCH_WORDS-1:0] write_word,
  output logic [FMA_PIPES-1:0][SCRATCH_WORDS-1:0]      write_mask,
  output logic                                         seed_capture,
  output logic                                         seed_pipe,

  // where a finished result lies
  output logic [5:0][5:0]                              result_word,
  output logic [5:0]                                   determinant_word
);

  // reset, registered again on entry to keep the port's fan-out to one flop
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  localparam int INTERVAL = 80 / FMA_PIPES;

  // Between rays the schedule state and the ROM hold, behind two gates that
  // are open while a context is active, in the cycle after, and at a start.
  // A held ROM word is never used, because issue, seed and write all need a
  // busy stage, and its write words were cleared in the cycle after.
  logic run_enable;
  logic run_clk;
  logic rom_clk;

  // schedule ROM
  logic [6:0]           slot;
  logic [FMA_PIPES-1:0] rom_issue_valid;
  logic [FMA_PIPES-1:0] rom_issue_stage;
  logic                 rom_seed_valid;
  logic                 rom_seed_stage;
  logic [6:0]           last_step;

  // The context in each stage, which the ROM splits its word selections by, is
  // registered from the next state in one copy per operand port and write port,
  // as each copy drives a few dozen select registers.
  logic [FMA_PIPES-1:0][3:0][1:0] stage_owner;
  logic [1:0]                     stage_busy;

  schedule_rom #(
    .FMA_PIPES    (FMA_PIPES),
    .SCRATCH_WORDS(SCRATCH_WORDS)
  ) u_rom (
    .clk             (rom_clk),
    .slot            (slot),
    .stage_owner     (stage_owner),
    .stage_busy      (stage_busy),
    .issue_valid     (rom_issue_valid),
    .issue_stage     (rom_issue_stage),
    .operand_word    (operand_word),
    .operand_special (operand_special),
    .negate_product  (negate_product),
    .negate_addend   (negate_addend),
    .write_word      (write_word),
    .seed_valid      (rom_seed_valid),
    .seed_stage      (rom_seed_stage),
    .write_mask      (write_mask),
    .seed_pipe       (seed_pipe),
    .last_step       (last_step),
    .result_word     (result_word),
    .determinant_word(determinant_word)
  );

  // context state, at the step whose ROM entry is read this cycle
  logic [1:0]      active;
  logic [1:0][6:0] step;
  logic [1:0]      pending;
  logic [1:0]      finishing;
  logic            start_context;
  logic [1:0]      stage;
  logic [1:0]      final_step;
  logic [1:0]      interval_step;
  logic [1:0]      active_next;
  logic [1:0]      stage_next;

  // start rule, decided in the cycle the capture register holds beat 0; the
  // last step and the step before the interval mark are flagged a cycle early
  logic [1:0] ray_ready;
  logic       start_window;
  logic       start;
  logic [1:0] starting;

  assign ray_ready = pending | first_captured;
  assign start_window = &(~active | final_step)
                        | (active[~start_context] & ~active[start_context] & interval_step[~start_context]);
  assign start = start_window & ray_ready[start_context];
  assign starting = {start & start_context, start & ~start_context};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      active_next[c] = starting[c] | (active[c] & ~final_step[c]);
      stage_next[c] = ~starting[c] & (stage[c] | interval_step[c]);
    end
  end

  clock_gate u_run_gate (
    .clk        (clk),
    .enable     (run_enable),
    .reset      (~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  clock_gate u_rom_gate (
    .clk        (clk),
    .enable     (run_enable),
    .reset      (~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (rom_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!local_rst_n) begin
      stage_owner <= '0;
      stage_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int p = 0; p < FMA_PIPES; p++) begin
          stage_owner[p][0][s] <= active_next[1] & (stage_next[1] == 1'(s));
          stage_owner[p][1][s] <= active_next[1] & (stage_next[1] == 1'(s));
          stage_owner[p][2][s] <= active_next[1] & (stage_next[1] == 1'(s));
          stage_owner[p][3][s] <= active_next[1] & (stage_next[1] == 1'(s));
        end
        stage_busy[s] <= (active_next[0] & (stage_next[0] == 1'(s)))
                         | (active_next[1] & (stage_next[1] == 1'(s)));
      end
    end
  end

  // schedule state
  always_ff @(posedge run_clk) begin
    if (!local_rst_n) begin
      active <= '0;
      step <= '0;
      stage <= '0;
      final_step <= '0;
      interval_step <= '0;
      finishing <= '0;
      start_context <= 1'b0;
      slot <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        final_step[c] <= active[c] & ~starting[c] & (step[c] == last_step - 7'd1);
        interval_step[c] <= active[c] & ~starting[c] & (step[c] == 7'(INTERVAL - 2));
        active[c] <= active_next[c];
        stage[c] <= stage_next[c];
        if (starting[c]) begin
          step[c] <= '0;
        end else if (active[c]) begin
          step[c] <= step[c] + 7'd1;
        end
      end
      finishing <= final_step;
      if (start) begin
        start_context <= ~start_context;
      end
      if (start || slot == 7'(INTERVAL - 1)) begin
        slot <= '0;
      end else begin
        slot <= slot + 7'd1;
      end
    end
  end

  // A ray can arrive and leave while the tile is idle, so pending and
  // complete stay on the free-running clock.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      pending <= '0;
      complete <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (starting[c]) begin
          pending[c] <= 1'b0;
        end else if (first_captured[c]) begin
          pending[c] <= 1'b1;
        end
        if (finishing[c]) begin
          complete[c] <= 1'b1;
        end else if (move && move_context == 1'(c)) begin
          complete[c] <= 1'b0;
        end
      end
    end
  end

  // ROM entries to contexts, in the issue cycle: each stage holds at most one
  // context, and an entry belongs to the context in the stage it names
  logic [1:0]                issue_active;
  logic [1:0]                issue_stage;
  logic [1:0]                issue_busy;
  logic [FMA_PIPES-1:0][1:0] issue_claim;

  always_ff @(posedge run_clk) begin
    if (!local_rst_n) begin
      issue_active <= '0;
      issue_stage <= '0;
      issue_busy <= '0;
    end else begin
      issue_active <= active;
      issue_stage <= stage;
      issue_busy <= stage_busy;
    end
  end

  assign run_enable = start | (|active) | (|issue_busy);

  always_comb begin
    for (int p = 0; p < FMA_PIPES; p++) begin
      issue_valid[p] = rom_issue_valid[p] & issue_busy[rom_issue_stage[p]];
      for (int c = 0; c < 2; c++) begin
        issue_claim[p][c] = rom_issue_valid[p] & issue_active[c] & (issue_stage[c] == rom_issue_stage[p]);
      end
    end
    seed_capture = rom_seed_valid & issue_busy[rom_seed_stage];
  end

  // checks
  logic [1:0] occupied;
  int         step_distance;

  assign occupied = pending | active | complete;
  assign step_distance = int'(step[0]) - int'(step[1]);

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

  // both contexts claiming one entry would issue two operations on one pipe
  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_check
    one_issue_per_pipe: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || local_rst_n !== 1'b1)
      $onehot0(issue_claim[p]));
  end

  starts_one_interval_apart: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || local_rst_n !== 1'b1)
    &active |-> (step_distance == INTERVAL || step_distance == -INTERVAL));

  for (genvar c = 0; c < 2; c++) begin : g_free_check
    ray_into_free_context: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || local_rst_n !== 1'b1)
      first_captured[c] |-> !occupied[c]);
  end
`endif

endmodule
