// Ray dispatch to the eight tiles
//
// Dispatch copies each accepted ray record into a holding register and sends it as four 256-bit
// beats on consecutive cycles to tile n mod 8, taken in the order w0, e0, w1, e1, w2, e2, w3, e3.
// Every tile has two credits, one per context. Sending a ray takes one, and the tile's done pulse
// gives it back when it reaches the center through the spine. The next record is accepted with
// the last beat of the current one, so rays can leave back to back.

module dispatch
  import wallaroo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      dispatch_valid,
  output logic                      dispatch_ready,
  input  logic [RAY_WORDS*32-1:0]   dispatch_record,

  input  logic [TILES_PER_SIDE-1:0] done_west,
  input  logic [TILES_PER_SIDE-1:0] done_east,

  output logic [TILES_PER_SIDE-1:0] feed_valid_west,
  output logic [TILES_PER_SIDE-1:0] feed_valid_east,
  output logic [FEED_WIDTH-1:0]     feed_data
);

  localparam int BEATS = RAY_WORDS * 32 / FEED_WIDTH;

  logic                      accept;
  logic                      sending;
  logic                      slot_free_next;
  logic [1:0]                beat;
  logic [NUM_TILES-1:0]      next_tile;
  logic [NUM_TILES-1:0]      tile_after;
  logic [NUM_TILES-1:0]      target;
  logic [NUM_TILES-1:0]      done_tile;
  logic [NUM_TILES-1:0]      has_credit;
  logic [NUM_TILES-1:0]      available;
  logic                      next_has_credit;
  logic [1:0]                credits [NUM_TILES];
  logic                      record_clk;
  logic [RAY_WORDS*32-1:0]   record;

  // round-robin index t is side t[0] (0 west), position t[2:1]
  always_comb begin
    for (int position = 0; position < TILES_PER_SIDE; position++) begin
      done_tile[2*position] = done_west[position];
      done_tile[2*position+1] = done_east[position];
      feed_valid_west[position] = target[2*position];
      feed_valid_east[position] = target[2*position+1];
    end
  end

  // handshake
  assign sending = |target;
  assign accept = dispatch_valid && dispatch_ready;

  // beat sequence, next_tile and target one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= '0;
      beat <= 2'd0;
      next_tile <= NUM_TILES'(1);
    end else begin
      if (accept) begin
        target <= next_tile;
        next_tile <= tile_after;
      end else if (beat == 2'(BEATS - 1)) begin
        target <= '0;
      end
      if (sending) begin
        beat <= beat + 2'd1;
      end
    end
  end

  assign tile_after = {next_tile[NUM_TILES-2:0], next_tile[NUM_TILES-1]};

  // credits
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (!rst_n) begin
        credits[tile] <= 2'd2;
      end else if (accept && next_tile[tile] && !done_tile[tile]) begin
        credits[tile] <= credits[tile] - 2'd1;
      end else if (done_tile[tile] && !(accept && next_tile[tile])) begin
        credits[tile] <= credits[tile] + 2'd1;
      end
    end
  end

  // A tile has a credit next cycle if it has one now or one comes back, unless the accept now takes
  // it, and an accept always moves on to the next tile. So dispatch_ready comes from a register.
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      has_credit[tile] = (credits[tile] != 2'd0);
      available[tile] = has_credit[tile] || done_tile[tile];
    end
  end

  assign next_has_credit = accept ? |(available & tile_after) : |(available & next_tile);
  assign slot_free_next = !accept && (!sending || beat >= 2'(BEATS - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_ready <= 1'b0;
    end else begin
      dispatch_ready <= slot_free_next && next_has_credit;
    end
  end

  // record register, clocked only on accept
  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (accept),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= dispatch_record;
  end

  assign feed_data = record[beat*FEED_WIDTH +: FEED_WIDTH];

`ifndef SYNTHESIS
  // Assertions only: each guard arms once its reset has been low for eight cycles in a row,
  // longer than any run that the reset pipeline's random start state can produce, so that
  // a random start trips nothing before the reset has acted.
  logic checks_armed = 1'b0;
  logic [3:0] checks_armed_count = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      checks_armed_count <= '0;
    end else if (checks_armed_count != 4'd8) begin
      checks_armed_count <= checks_armed_count + 4'd1;
    end
    if (checks_armed_count == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  // A done pulse for a tile that holds no ray would raise its credit past two.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_credit_check
    credit_in_range : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(done_tile[tile] && !(accept && next_tile[tile]) && credits[tile] == 2'd2))
      else $error("dispatch: done pulse from tile %0d with no ray outstanding", tile);
  end
`endif

endmodule
