// Return schedule of the top
//
// The two spines, collect and the port of every tile, with each port's finished results
// (complete) and all feed inputs free. Collect samples a side's return bus in the cycle that
// its schedule names for a beat, and each side's bus must carry a beat in exactly those
// cycles. Every pull must find a result that a move has put into the tile's output register
// since the port's reset, with no second beat of the pull before still going out. The reset
// is low in the first cycle and for at least MIN_RESET cycles each time.
module return_schedule
  import wallaroo_pkg::*;
#(
  parameter int MIN_RESET = 32
) (
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic [1:0][TILES_PER_SIDE-1:0]      feed_valid,
  input  logic [FEED_WIDTH-1:0]               feed_data,
  input  logic [1:0][TILES_PER_SIDE-1:0][1:0] complete,
  input  logic                                result_ready,
  input  logic                                ray_accepted
);

  // reset length
  logic [6:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (core_rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles < 7'(MIN_RESET)) begin
      low_cycles <= low_cycles + 7'd1;
    end
  end

  always_comb begin
    if (!started) assume (!core_rst_n);
    if (low_cycles != '0 && low_cycles < 7'(MIN_RESET)) assume (!core_rst_n);
  end

  // spines and tile ports
  logic [1:0][TILES_PER_SIDE-1:0]                   pull;
  logic [1:0][TILES_PER_SIDE-1:0]                   done;
  logic [1:0]                                       ret_valid;
  logic [1:0][RETURN_WIDTH-1:0]                     ret_data;
  logic [1:0]                                       release_rst_n;
  logic [1:0][TILES_PER_SIDE-1:0]                   tile_rst_n;
  logic [1:0][TILES_PER_SIDE-1:0]                   tile_feed_valid;
  logic [1:0][TILES_PER_SIDE-1:0][FEED_WIDTH-1:0]   tile_feed_data;
  logic [1:0][TILES_PER_SIDE-1:0]                   tile_done;
  logic [1:0][TILES_PER_SIDE-1:0]                   tile_pull;
  logic [1:0][TILES_PER_SIDE-1:0]                   tile_ret_valid;
  logic [1:0][TILES_PER_SIDE-1:0][RETURN_WIDTH-1:0] tile_ret_data;

  for (genvar side = 0; side < 2; side++) begin : g_side
    spine u_spine (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (1'b0),
      .feed_valid     (feed_valid[side]),
      .feed_data      (feed_data),
      .pull           (pull[side]),
      .done           (done[side]),
      .ret_valid      (ret_valid[side]),
      .ret_data       (ret_data[side]),
      .release_rst_n  (release_rst_n[side]),
      .tile_rst_n     (tile_rst_n[side]),
      .tile_feed_valid(tile_feed_valid[side]),
      .tile_feed_data (tile_feed_data[side]),
      .tile_done      (tile_done[side]),
      .tile_pull      (tile_pull[side]),
      .tile_ret_valid (tile_ret_valid[side]),
      .tile_ret_data  (tile_ret_data[side])
    );

    for (genvar position = 0; position < TILES_PER_SIDE; position++) begin : g_tile
      logic [1:0][3:0]  beat_write;
      logic [7:0][31:0] beat_lane;
      logic             move;
      logic             move_context;
      logic [6:0]       read_context;

      tile_port u_port (
        .clk                 (clk),
        .rst_n               (tile_rst_n[side][position]),
        .scan_en             (1'b0),
        .feed_valid          (tile_feed_valid[side][position]),
        .feed_data           (tile_feed_data[side][position]),
        .beat_write          (beat_write),
        .beat_lane           (beat_lane),
        .complete            (complete[side][position]),
        .move                (move),
        .move_context        (move_context),
        .read_context        (read_context),
        .result_value        ('0),
        .determinant_exponent('0),
        .tag                 ('0),
        .done                (tile_done[side][position]),
        .pull                (tile_pull[side][position]),
        .ret_valid           (tile_ret_valid[side][position]),
        .ret_data            (tile_ret_data[side][position])
      );
    end
  end

  // collect
  logic [223:0] result_data;
  logic         result_valid;
  logic         busy;
  logic         result_delivered;
  logic         singular_delivered;

  collect u_collect (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .done_west         (done[0]),
    .done_east         (done[1]),
    .pull_west         (pull[0]),
    .pull_east         (pull[1]),
    .ret_valid_west    (ret_valid[0]),
    .ret_data_west     (ret_data[0]),
    .ret_valid_east    (ret_valid[1]),
    .ret_data_east     (ret_data[1]),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .ray_accepted      (ray_accepted),
    .busy              (busy),
    .result_delivered  (result_delivered),
    .singular_delivered(singular_delivered)
  );

  // Results held per tile. The dones on their way to collect, collect's done count and the
  // pulls on their way back add up to one while the tile's output register holds a result
  // that no pull has reached yet, and to zero otherwise. With one turn bit set in collect, this
  // makes the pull check inductive. Both hold from the fifth cycle of a reset on.
  logic reset_settled;

  assign reset_settled = core_rst_n || low_cycles >= 7'd4;

  always @(posedge clk) begin
    if (reset_settled) begin
      one_turn: assert ($countones(u_collect.turn) == 1);
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_held_side
    for (genvar position = 0; position < TILES_PER_SIDE; position++) begin : g_held
      localparam int TILE = 2 * position + side;

      int   mid_stage;
      int   on_the_way;
      logic held;

      if (position >= TILES_PER_SIDE / 2) begin : g_far
        assign mid_stage = int'(g_side[side].u_spine.mid_done[position - TILES_PER_SIDE / 2])
                           + int'(g_side[side].u_spine.mid_pull[position - TILES_PER_SIDE / 2]);
      end else begin : g_near
        assign mid_stage = 0;
      end

      assign on_the_way = int'(u_collect.done_count[TILE]) + int'(tile_done[side][position])
                          + int'(g_side[side].u_spine.center_done[position])
                          + int'(g_side[side].u_spine.center_pull[position]) + mid_stage;
      assign held = g_side[side].g_tile[position].u_port.out_full
                    && !g_side[side].g_tile[position].u_port.second_beat;

      always @(posedge clk) begin
        if (reset_settled) begin
          result_counted: assert (on_the_way == int'(held));
        end
      end
    end
  end

  // Collect samples a side's bus only where the center return register has just loaded a beat
  // of the near bus, or the reset. Its gate then opens whether or not center_ret_valid holds it
  // open for the cycle after, so a register that holds its last beat instead of loading the idle
  // bus (mutant 8 of the top) gives collect the same data.
  logic first_reset_done = 1'b0;

  always_ff @(posedge clk) begin
    first_reset_done <= first_reset_done | (low_cycles >= 7'd4);
  end

  for (genvar side = 0; side < 2; side++) begin : g_sampled
    logic center_loaded;

    always_ff @(posedge clk) begin
      center_loaded <= g_side[side].u_spine.near_ret_valid || !core_rst_n;
    end

    always @(posedge clk) begin
      if (first_reset_done) begin
        sampled_after_load: assert (center_loaded
                                    || !(u_collect.second_due[side][0] || u_collect.second_due[side][1]));
      end
    end
  end

endmodule

// Collect's return schedule: bit 0 of a side's due vector is a second beat in this cycle, bit 1
// a first beat.
module return_schedule_check #(
  parameter int DUE_BITS = 6
) (
  input logic                clk,
  input logic                rst_n,
  input logic [DUE_BITS-1:0] due_west,
  input logic [DUE_BITS-1:0] due_east,
  input logic                ret_valid_west,
  input logic                ret_valid_east
);

  always @(posedge clk) begin
    if (rst_n) begin
      west_on_schedule: assert (ret_valid_west == (due_west[0] || due_west[1]));
      east_on_schedule: assert (ret_valid_east == (due_east[0] || due_east[1]));
    end
  end

endmodule

bind collect return_schedule_check #(
  .DUE_BITS(DUE_BITS)
) u_schedule_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .due_west      (second_due[0]),
  .due_east      (second_due[1]),
  .ret_valid_west(ret_valid_west),
  .ret_valid_east(ret_valid_east)
);

// A pull finds a full output register. The check arms once the port's reset has been low for
// four cycles in a row, which the start state of the reset pipeline cannot give.
module pull_check (
  input logic clk,
  input logic local_rst_n,
  input logic pull,
  input logic out_full,
  input logic second_beat
);

  logic [2:0] low_cycles = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    low_cycles <= local_rst_n ? 3'd0 : (low_cycles == 3'd4 ? 3'd4 : low_cycles + 3'd1);
    armed <= armed | (low_cycles == 3'd4);
  end

  always @(posedge clk) begin
    if (armed && local_rst_n) begin
      pull_finds_result: assert (!pull || (out_full && !second_beat));
    end
  end

endmodule

bind tile_port pull_check u_pull_check (
  .clk        (clk),
  .local_rst_n(local_rst_n),
  .pull       (pull),
  .out_full   (out_full),
  .second_beat(second_beat)
);
