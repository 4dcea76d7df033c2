// One transform tile: interpolates a ray's two keyframe matrices, inverts the
// result by cofactors and a reciprocal determinant, and maps origin and
// direction into object space. A ray arrives as four beats into one of two
// scratch contexts, its 76 FMA operations issue on FMA_PIPES pipes from a
// fixed schedule, and the result leaves through one output register as two
// return beats when pulled.
module tile #(
  parameter int FMA_PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic [255:0] feed_data,
  output logic         done,
  input  logic         pull,
  output logic         ret_valid,
  output logic [127:0] ret_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // must match the schedule generator's scratch size
  localparam int SCRATCH_WORDS = 32;

  // The spine's reset arrives late in the cycle and would fan out to every
  // control register and clock gate, so each block registers it once more.
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // port
  logic [1:0][3:0]     beat_write;
  logic [7:0][31:0]    beat_lane;
  logic [1:0]          complete;
  logic                move;
  logic                move_context;
  logic [6:0]          read_context;
  logic [5:0][31:0]    result_value;
  logic [1:0][7:0]     determinant_exponent;
  logic [23:0]         tag;

  tile_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .beat_write     (beat_write),
    .beat_lane      (beat_lane),
    .complete       (complete),
    .move           (move),
    .move_context   (move_context),
    .read_context   (read_context),
    .result_value   (result_value),
    .determinant_exponent(determinant_exponent),
    .tag            (tag),
    .done           (done),
    .pull           (pull),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data)
  );

  // sequencer
  logic [FMA_PIPES-1:0]                         issue_valid;
  logic [FMA_PIPES-1:0][2:0][1:0][SCRATCH_WORDS-1:0] operand_word;
  logic [FMA_PIPES-1:0][2:0][3:0]               operand_special;
  logic [FMA_PIPES-1:0]                         negate_product;
  logic [FMA_PIPES-1:0]                         negate_addend;
  logic [FMA_PIPES-1:0][1:0][SCRATCH_WORDS-1:0] write_word;
  logic [FMA_PIPES-1:0][SCRATCH_WORDS-1:0]      write_mask;
  logic                                         seed_capture;
  logic                                         seed_pipe;
  logic [5:0][5:0]                              result_word;
  logic [5:0]                                   determinant_word;

  sequencer #(
    .FMA_PIPES    (FMA_PIPES),
    .SCRATCH_WORDS(SCRATCH_WORDS)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .first_captured  ({beat_write[1][0], beat_write[0][0]}),
    .move            (move),
    .move_context    (move_context),
    .complete        (complete),
    .issue_valid     (issue_valid),
    .operand_word    (operand_word),
    .operand_special (operand_special),
    .negate_product  (negate_product),
    .negate_addend   (negate_addend),
    .write_word      (write_word),
    .write_mask      (write_mask),
    .seed_capture    (seed_capture),
    .seed_pipe       (seed_pipe),
    .result_word     (result_word),
    .determinant_word(determinant_word)
  );

  // scratch and operand muxes
  logic [FMA_PIPES-1:0][31:0]      result;
  logic [FMA_PIPES-1:0][2:0][31:0] operand;
  logic [31:0]                     seed;

  scratch #(
    .FMA_PIPES    (FMA_PIPES),
    .SCRATCH_WORDS(SCRATCH_WORDS)
  ) u_scratch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .beat_write          (beat_write),
    .beat_lane           (beat_lane),
    .write_word          (write_word),
    .write_mask          (write_mask),
    .result              (result),
    .operand_word        (operand_word),
    .operand_special     (operand_special),
    .seed                (seed),
    .operand             (operand),
    .read_context        (read_context),
    .result_word         (result_word),
    .determinant_word    (determinant_word),
    .result_value        (result_value),
    .determinant_exponent(determinant_exponent),
    .tag                 (tag)
  );

  // operand registers and pipe activity
  logic [FMA_PIPES-1:0][2:0][31:0] operand_q;
  logic [FMA_PIPES-1:0]            negate_product_q;
  logic [FMA_PIPES-1:0]            negate_addend_q;
  logic [FMA_PIPES-1:0][3:0]       in_flight;
  logic [FMA_PIPES-1:0]            operand_clk;
  logic [FMA_PIPES-1:0]            pipe_clk;

  for (genvar p = 0; p < FMA_PIPES; p++) begin : g_pipe
    clock_gate u_operand_gate (
      .clk        (clk),
      .enable     (issue_valid[p]),
      .reset      (~tile_rst_n),
      .test_enable(scan_en),
      .gated_clk  (operand_clk[p])
    );

    logic [2:0][31:0] operand_held;
    logic             negate_product_held;
    logic             negate_addend_held;

    always_ff @(posedge operand_clk[p]) begin
      operand_held <= operand[p];
      negate_product_held <= negate_product[p];
      negate_addend_held <= negate_addend[p];
    end

    assign operand_q[p] = operand_held;
    assign negate_product_q[p] = negate_product_held;
    assign negate_addend_q[p] = negate_addend_held;

    // in_flight[k] marks an operation in stage k, the operand register being stage 0. The
    // pipe is clocked while any stage holds one, through one gate for all four stages: a gate
    // for each stage gave each its own branch of the tile's tree, and the stages' clocks fell
    // up to 40 ps apart on the pipe's longest paths. Results are read exactly five cycles
    // after issue, so a held result is never read.
    logic pipe_enable;

    always_ff @(posedge clk) begin
      if (!tile_rst_n) begin
        in_flight[p] <= '0;
      end else begin
        in_flight[p] <= {in_flight[p][2:0], issue_valid[p]};
      end
    end

    assign pipe_enable = |in_flight[p];

    clock_gate u_pipe_gate (
      .clk        (clk),
      .enable     (pipe_enable),
      .reset      (1'b0),
      .test_enable(scan_en),
      .gated_clk  (pipe_clk[p])
    );
  end

  // pipes
  fma32 u_fma0 (
    .clk           (pipe_clk[0]),
    .enable        (1'b1),
    .a             (operand_q[0][0]),
    .b             (operand_q[0][1]),
    .c             (operand_q[0][2]),
    .negate_product(negate_product_q[0]),
    .negate_addend (negate_addend_q[0]),
    .result        (result[0])
  );

  if (FMA_PIPES > 1) begin : g_second_pipe
    fma32 u_fma1 (
      .clk           (pipe_clk[1]),
      .enable        (1'b1),
      .a             (operand_q[1][0]),
      .b             (operand_q[1][1]),
      .c             (operand_q[1][2]),
      .negate_product(negate_product_q[1]),
      .negate_addend (negate_addend_q[1]),
      .result        (result[1])
    );
  end

  // reciprocal seed, taken from the determinant as it leaves its pipe
  logic [31:16] seed_source;
  logic [31:0] seed_value;
  logic        seed_clk;

  assign seed_source = seed_pipe ? result[FMA_PIPES - 1][31:16] : result[0][31:16];

  recip_seed u_recip_seed (
    .determinant(seed_source),
    .seed       (seed_value)
  );

  clock_gate u_seed_gate (
    .clk        (clk),
    .enable     (seed_capture),
    .reset      (~tile_rst_n),
    .test_enable(scan_en),
    .gated_clk  (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= seed_value;
  end

  // chains are stitched in the layout flow
  assign scan_out = 2'b00;

endmodule
