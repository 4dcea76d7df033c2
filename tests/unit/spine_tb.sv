// Unit testbench of dispatch, the two spines and collect, with behavioural tiles

`timescale 1ns/1ps

// Clock-gating cell of the kit, behavioural, for RTL simulation
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule


package spine_tb_pkg;

  localparam int RECORD_BITS = 1024;
  localparam int RESULT_BITS = 217;

  function automatic logic [31:0] word_of(input logic [RECORD_BITS-1:0] record, input int index);
    return record[32*index +: 32];
  endfunction

  // An order-sensitive hash of w and the 24 matrix words, so that a lost or moved word shows up
  function automatic logic [31:0] matrix_hash(input logic [RECORD_BITS-1:0] record);
    logic [31:0] hash;
    hash = word_of(record, 0);
    for (int index = 2; index < 26; index++) begin
      hash = (hash * 32'd16777619) ^ word_of(record, index);
    end
    return hash;
  endfunction

  function automatic logic singular_of(input logic [RECORD_BITS-1:0] record);
    return ^word_of(record, 0);
  endfunction

  // return beats of a behavioural tile
  function automatic logic [127:0] first_beat_of(input logic [RECORD_BITS-1:0] record);
    return {word_of(record, 29) ^ matrix_hash(record), word_of(record, 28), word_of(record, 27),
            word_of(record, 26)};
  endfunction

  function automatic logic [127:0] second_beat_of(input logic [RECORD_BITS-1:0] record);
    return {32'b0, 7'b0, singular_of(record), word_of(record, 1)[23:0], word_of(record, 31),
            word_of(record, 30)};
  endfunction

  function automatic logic [223:0] result_of(input logic [RECORD_BITS-1:0] record);
    logic [127:0] first;
    logic [127:0] second;
    first = first_beat_of(record);
    second = second_beat_of(record);
    return {7'b0, second[88:0], first};
  endfunction

endpackage


// Behavioural tile: two contexts filled in turn, one output register, two return beats per pull.
// Mode 0 finishes each ray a random but fixed time after its first beat. Mode 1 follows the
// tile's start rule (an idle tile starts on beat 0, a busy one starts its other context exactly
// 40 cycles after the running start) and finishes a fixed duration after the start.
module tile_responder
  import spine_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic [255:0] feed_data,
  output logic         done,
  input  logic         pull,
  output logic         ret_valid,
  output logic [127:0] ret_data,

  input  int           mode,
  input  int           min_delay,
  input  int           max_delay,
  input  int           duration,
  input  bit           late_return,
  input  bit           extra_done,
  input  bit           swap_order,
  input  bit           lose_pull,
  output int           errors
);

  localparam int OTHER_START = 40;

  longint                 now;
  int                     beat_count;
  logic [RECORD_BITS-1:0] assembling;
  longint                 first_beat_time;
  bit                     pending_started;
  longint                 pending_start;

  int                     contexts;
  logic [RECORD_BITS-1:0] context_record [2];
  bit                     context_started [2];
  longint                 context_start [2];
  longint                 context_finish [2];

  bit                     output_full;
  logic [RECORD_BITS-1:0] output_record;
  logic [128:0]           return_line [4];
  int                     rays_done;
  bit                     extra_done_spent;
  bit                     lose_pull_spent;

  function automatic longint finish_after(input longint start, input longint first_beat);
    if (mode == 0) begin
      return first_beat + longint'($urandom_range(max_delay, min_delay));
    end
    return start + longint'(duration);
  endfunction

  function automatic longint running_start();
    longint latest;
    latest = -1;
    for (int slot = 0; slot < contexts; slot++) begin
      if (context_started[slot] && context_start[slot] > latest) begin
        latest = context_start[slot];
      end
    end
    return latest;
  endfunction

  initial begin
    now = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    now = now + 1;
    done <= 1'b0;
    if (!rst_n) begin
      beat_count = 0;
      contexts = 0;
      output_full = 0;
      rays_done = 0;
      for (int slot = 0; slot < 4; slot++) begin
        return_line[slot] = '0;
      end
      ret_valid <= 1'b0;
      ret_data <= '0;
    end else begin
      // return beats
      for (int slot = 0; slot < 3; slot++) begin
        return_line[slot] = return_line[slot+1];
      end
      return_line[3] = '0;
      if (pull) begin
        if (!output_full) begin
          errors++;
          $error("tile_responder %m: pull with an empty output register");
        end else if (lose_pull && !lose_pull_spent && rays_done > 20) begin
          lose_pull_spent = 1;
          output_full = 0;
        end else begin
          return_line[late_return ? 1 : 0] = {1'b1, first_beat_of(output_record)};
          return_line[late_return ? 2 : 1] = {1'b1, second_beat_of(output_record)};
          output_full = 0;
        end
      end
      ret_valid <= return_line[0][128];
      ret_data <= return_line[0][127:0];

      // beat capture
      if (feed_valid) begin
        if (beat_count == 0) begin
          first_beat_time = now;
          if (contexts == 2) begin
            errors++;
            $error("tile_responder %m: a third ray arrived");
          end
          if (contexts == 0) begin
            pending_started = 1;
            pending_start = now;
          end else if (now <= running_start() + longint'(OTHER_START)) begin
            pending_started = 1;
            pending_start = running_start() + longint'(OTHER_START);
          end else begin
            pending_started = 0;
          end
        end
        assembling[256*beat_count +: 256] = feed_data;
        beat_count++;
        if (beat_count == 4) begin
          beat_count = 0;
          if (contexts < 2) begin
            context_record[contexts] = assembling;
            context_started[contexts] = (mode == 0) || pending_started;
            context_start[contexts] = (mode == 0) ? first_beat_time : pending_start;
            context_finish[contexts] = finish_after(context_start[contexts], first_beat_time);
            contexts++;
          end
        end
      end

      // a ray waiting for an idle tile
      if (contexts >= 1 && !context_started[0]) begin
        context_started[0] = 1;
        context_start[0] = now;
        context_finish[0] = finish_after(now, first_beat_time);
      end

      // done moves the oldest finished ray into the output register
      if (!output_full && contexts > 0) begin
        if (swap_order && contexts == 2 && context_started[1] && now >= context_finish[1]) begin
          output_record = context_record[1];
          output_full = 1;
          contexts = 1;
          rays_done++;
          done <= 1'b1;
        end else if (context_started[0] && now >= context_finish[0]) begin
          output_record = context_record[0];
          output_full = 1;
          context_record[0] = context_record[1];
          context_started[0] = context_started[1];
          context_start[0] = context_start[1];
          context_finish[0] = context_finish[1];
          contexts--;
          rays_done++;
          done <= 1'b1;
        end
      end else if (extra_done && !extra_done_spent && rays_done > 20 && contexts == 0 && !output_full) begin
        extra_done_spent = 1;
        done <= 1'b1;
      end
    end
  end

endmodule


module spine_tb;
  import wallaroo_pkg::*;
  import spine_tb_pkg::*;

  // clock, reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dispatch
  logic                      dispatch_valid;
  logic                      dispatch_ready;
  logic [RECORD_BITS-1:0]    dispatch_record;
  logic [TILES_PER_SIDE-1:0] feed_valid_west;
  logic [TILES_PER_SIDE-1:0] feed_valid_east;
  logic [FEED_WIDTH-1:0]     feed_data;
  logic [TILES_PER_SIDE-1:0] done_west;
  logic [TILES_PER_SIDE-1:0] done_east;

  // collect
  logic [TILES_PER_SIDE-1:0] pull_west;
  logic [TILES_PER_SIDE-1:0] pull_east;
  logic                      ret_valid_west;
  logic                      ret_valid_east;
  logic [RETURN_WIDTH-1:0]   ret_data_west;
  logic [RETURN_WIDTH-1:0]   ret_data_east;
  logic                      result_valid;
  logic                      result_ready;
  logic [223:0]              result_data;
  logic                      ray_accepted;
  logic                      busy;
  logic                      result_delivered;
  logic                      singular_delivered;

  // spines, tile side
  logic                      release_west;
  logic                      release_east;
  logic [TILES_PER_SIDE-1:0] west_rst_n;
  logic [TILES_PER_SIDE-1:0] east_rst_n;
  logic [TILES_PER_SIDE-1:0] west_feed_valid;
  logic [TILES_PER_SIDE-1:0] east_feed_valid;
  logic [TILES_PER_SIDE-1:0][FEED_WIDTH-1:0] west_feed_data;
  logic [TILES_PER_SIDE-1:0][FEED_WIDTH-1:0] east_feed_data;
  logic [TILES_PER_SIDE-1:0] west_done;
  logic [TILES_PER_SIDE-1:0] east_done;
  logic [TILES_PER_SIDE-1:0] west_pull;
  logic [TILES_PER_SIDE-1:0] east_pull;
  logic [TILES_PER_SIDE-1:0] west_ret_valid;
  logic [TILES_PER_SIDE-1:0] east_ret_valid;
  logic [TILES_PER_SIDE-1:0][RETURN_WIDTH-1:0] west_ret_data;
  logic [TILES_PER_SIDE-1:0][RETURN_WIDTH-1:0] east_ret_data;

  // tile controls
  int tile_mode = 0;
  int min_delay = 5;
  int max_delay = 150;
  int duration = 66;
  bit fault_late = 0;
  bit fault_extra_done = 0;
  bit fault_swap = 0;
  bit fault_lose = 0;
  int tile_errors [NUM_TILES];

  assign ray_accepted = dispatch_valid && dispatch_ready;

  dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_record(dispatch_record),
    .done_west      (done_west),
    .done_east      (done_east),
    .feed_valid_west(feed_valid_west),
    .feed_valid_east(feed_valid_east),
    .feed_data      (feed_data)
  );

  spine u_spine_west (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid_west),
    .feed_data      (feed_data),
    .pull           (pull_west),
    .done           (done_west),
    .ret_valid      (ret_valid_west),
    .ret_data       (ret_data_west),
    .release_rst_n  (release_west),
    .tile_rst_n     (west_rst_n),
    .tile_feed_valid(west_feed_valid),
    .tile_feed_data (west_feed_data),
    .tile_done      (west_done),
    .tile_pull      (west_pull),
    .tile_ret_valid (west_ret_valid),
    .tile_ret_data  (west_ret_data)
  );

  spine u_spine_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid_east),
    .feed_data      (feed_data),
    .pull           (pull_east),
    .done           (done_east),
    .ret_valid      (ret_valid_east),
    .ret_data       (ret_data_east),
    .release_rst_n  (release_east),
    .tile_rst_n     (east_rst_n),
    .tile_feed_valid(east_feed_valid),
    .tile_feed_data (east_feed_data),
    .tile_done      (east_done),
    .tile_pull      (east_pull),
    .tile_ret_valid (east_ret_valid),
    .tile_ret_data  (east_ret_data)
  );

  collect u_collect (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .done_west         (done_west),
    .done_east         (done_east),
    .pull_west         (pull_west),
    .pull_east         (pull_east),
    .ret_valid_west    (ret_valid_west),
    .ret_data_west     (ret_data_west),
    .ret_valid_east    (ret_valid_east),
    .ret_data_east     (ret_data_east),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .ray_accepted      (ray_accepted),
    .busy              (busy),
    .result_delivered  (result_delivered),
    .singular_delivered(singular_delivered)
  );

  // tiles, round-robin index 2p west and 2p + 1 east
  for (genvar position = 0; position < TILES_PER_SIDE; position++) begin : g_tiles
    tile_responder u_west (
      .clk        (clk),
      .rst_n      (west_rst_n[position]),
      .feed_valid (west_feed_valid[position]),
      .feed_data  (west_feed_data[position]),
      .done       (west_done[position]),
      .pull       (west_pull[position]),
      .ret_valid  (west_ret_valid[position]),
      .ret_data   (west_ret_data[position]),
      .mode       (tile_mode),
      .min_delay  (min_delay),
      .max_delay  (max_delay),
      .duration   (duration),
      .late_return(fault_late && position >= 2),
      .extra_done (fault_extra_done && position == 1),
      .swap_order (fault_swap && position == 1),
      .lose_pull  (1'b0),
      .errors     (tile_errors[2*position])
    );

    tile_responder u_east (
      .clk        (clk),
      .rst_n      (east_rst_n[position]),
      .feed_valid (east_feed_valid[position]),
      .feed_data  (east_feed_data[position]),
      .done       (east_done[position]),
      .pull       (east_pull[position]),
      .ret_valid  (east_ret_valid[position]),
      .ret_data   (east_ret_data[position]),
      .mode       (tile_mode),
      .min_delay  (min_delay),
      .max_delay  (max_delay),
      .duration   (duration),
      .late_return(fault_late && position >= 2),
      .extra_done (1'b0),
      .swap_order (1'b0),
      .lose_pull  (fault_lose && position == 3),
      .errors     (tile_errors[2*position+1])
    );
  end

  // tile-side views by round-robin index
  logic [NUM_TILES-1:0]  tile_rst_n;
  logic [NUM_TILES-1:0]  tile_feed_valid;
  logic [FEED_WIDTH-1:0] tile_feed_data [NUM_TILES];
  logic [NUM_TILES-1:0]  tile_done;

  always_comb begin
    for (int position = 0; position < TILES_PER_SIDE; position++) begin
      tile_rst_n[2*position] = west_rst_n[position];
      tile_rst_n[2*position+1] = east_rst_n[position];
      tile_feed_valid[2*position] = west_feed_valid[position];
      tile_feed_valid[2*position+1] = east_feed_valid[position];
      tile_feed_data[2*position] = west_feed_data[position];
      tile_feed_data[2*position+1] = east_feed_data[position];
      tile_done[2*position] = west_done[position];
      tile_done[2*position+1] = east_done[position];
    end
  end

  // named checks
  typedef enum int {
    CHECK_RESET_ORDER,
    CHECK_ROUTING,
    CHECK_BEATS_CONSECUTIVE,
    CHECK_CREDITS,
    CHECK_TILE_PROTOCOL,
    CHECK_COLLISION,
    CHECK_ORDER,
    CHECK_DATA,
    CHECK_HOLD_UNDER_STALL,
    CHECK_NO_LOSS,
    CHECK_STALL_FILL,
    CHECK_STEADY_RATE,
    CHECK_BUSY,
    CHECK_EVENTS,
    CHECK_RESET_MID_TRAFFIC,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{
    "reset_order", "routing", "beats_consecutive", "credits", "tile_protocol", "return_collision",
    "result_order", "result_data", "hold_under_stall", "no_loss", "stall_fill", "steady_rate",
    "busy", "counter_events", "reset_mid_traffic"
  };
  int check_failures [CHECK_COUNT];
  int check_runs [CHECK_COUNT];

  function automatic void fail(input check_t check, input string message);
    check_failures[check]++;
    if (check_failures[check] <= 5) begin
      $display("FAIL %s at cycle %0d: %s", check_name[check], cycle, message);
    end
  endfunction

  // ray source
  int feed_percent = 100;
  int rays_to_send = 0;
  int rays_sent = 0;
  int next_tag = 0;
  logic [RECORD_BITS-1:0] expected_results [$];
  logic [RECORD_BITS-1:0] expected_by_tile [NUM_TILES][$];
  int dispatch_tile = 0;

  function automatic logic [RECORD_BITS-1:0] random_record(input int tag);
    logic [RECORD_BITS-1:0] record;
    for (int index = 0; index < 32; index++) begin
      record[32*index +: 32] = $urandom;
    end
    record[63:32] = {8'b0, 24'(tag)};
    return record;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      dispatch_tile = 0;
    end else begin
      if (dispatch_valid && dispatch_ready) begin
        expected_results.push_back(dispatch_record);
        expected_by_tile[dispatch_tile].push_back(dispatch_record);
        dispatch_tile = (dispatch_tile + 1) % NUM_TILES;
        rays_sent++;
        dispatch_valid <= 1'b0;
      end
      if ((!dispatch_valid || dispatch_ready) && (rays_sent + (dispatch_valid ? 1 : 0) < rays_to_send)) begin
        if ($urandom_range(99) < feed_percent) begin
          dispatch_valid <= 1'b1;
          dispatch_record <= random_record(next_tag);
          next_tag = (next_tag + 1) % (1 << 24);
        end
      end
    end
  end

  // beats at each tile
  int     beat_count [NUM_TILES];
  logic [RECORD_BITS-1:0] received [NUM_TILES];
  int     outstanding [NUM_TILES];

  always @(posedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (!rst_n || !tile_rst_n[tile]) begin
        beat_count[tile] = 0;
        outstanding[tile] = 0;
      end else begin
        if (beat_count[tile] != 0 && !tile_feed_valid[tile]) begin
          fail(CHECK_BEATS_CONSECUTIVE, $sformatf("tile %0d beat %0d missing", tile, beat_count[tile]));
          beat_count[tile] = 0;
        end
        if (tile_feed_valid[tile]) begin
          if (beat_count[tile] == 0) begin
            outstanding[tile]++;
            if (outstanding[tile] > 2) begin
              fail(CHECK_CREDITS, $sformatf("tile %0d holds %0d rays", tile, outstanding[tile]));
            end
          end
          received[tile][256*beat_count[tile] +: 256] = tile_feed_data[tile];
          beat_count[tile]++;
          if (beat_count[tile] == 4) begin
            beat_count[tile] = 0;
            if (expected_by_tile[tile].size() == 0) begin
              fail(CHECK_ROUTING, $sformatf("tile %0d got a ray it was not sent", tile));
            end else if (received[tile] !== expected_by_tile[tile].pop_front()) begin
              fail(CHECK_ROUTING, $sformatf("tile %0d got a wrong record", tile));
            end
          end
        end
        if (tile_done[tile]) begin
          outstanding[tile]--;
          if (outstanding[tile] < 0) begin
            fail(CHECK_CREDITS, $sformatf("done pulse from tile %0d with no ray outstanding", tile));
            outstanding[tile] = 0;
          end
        end
      end
    end
  end

  // return beats as they reach collect; far tiles pass one more stage each way
  logic [TILES_PER_SIDE-1:0] west_arrival;
  logic [TILES_PER_SIDE-1:0] east_arrival;
  logic [TILES_PER_SIDE-1:0] west_ret_delayed;
  logic [TILES_PER_SIDE-1:0] east_ret_delayed;
  logic [TILES_PER_SIDE-1:0] west_ret_delayed2;
  logic [TILES_PER_SIDE-1:0] east_ret_delayed2;

  always @(posedge clk) begin
    west_ret_delayed <= west_ret_valid;
    east_ret_delayed <= east_ret_valid;
    west_ret_delayed2 <= west_ret_delayed;
    east_ret_delayed2 <= east_ret_delayed;
  end

  assign west_arrival = {west_ret_delayed2[3:2], west_ret_delayed[1:0]};
  assign east_arrival = {east_ret_delayed2[3:2], east_ret_delayed[1:0]};

  return_bus_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || release_west !== 1'b1 || release_east !== 1'b1)
    $onehot0(west_arrival) && $onehot0(east_arrival))
    else fail(CHECK_COLLISION, $sformatf("west %b east %b", west_arrival, east_arrival));

  // result port
  int     results_received = 0;
  int     singular_expected = 0;
  int     delivered_events = 0;
  int     singular_events = 0;
  longint result_cycles [$];
  logic   stalled_valid = 1'b0;
  logic [223:0] stalled_data;
  int     ready_percent = 100;
  int     stall_cycles_left = 0;
  bit     random_stalls = 0;
  bit     hold_ready_low = 0;
  int     model_in_flight = 0;
  logic [1:0] busy_expected = 2'b00;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      stalled_valid = 1'b0;
      model_in_flight = 0;
      busy_expected = 2'b00;
    end else begin
      if (stalled_valid && (!result_valid || result_data !== stalled_data)) begin
        fail(CHECK_HOLD_UNDER_STALL, "result changed while result_ready was low");
      end
      if (result_valid && result_ready) begin
        results_received++;
        result_cycles.push_back(cycle);
        if (expected_results.size() == 0) begin
          fail(CHECK_ORDER, $sformatf("result with tag %0h and none expected", result_data[215:192]));
        end else begin
          logic [RECORD_BITS-1:0] record;
          logic [223:0] expected;
          record = expected_results.pop_front();
          expected = result_of(record);
          if (result_data[215:192] !== expected[215:192]) begin
            fail(CHECK_ORDER, $sformatf("tag %0h, expected %0h", result_data[215:192], expected[215:192]));
          end else if (result_data !== expected) begin
            fail(CHECK_DATA, $sformatf("tag %0h: %h, expected %h", expected[215:192], result_data, expected));
          end
          if (expected[216]) begin
            singular_expected++;
          end
        end
      end
      stalled_valid = result_valid && !result_ready;
      stalled_data = result_data;

      // busy follows the rays between dispatch and the result port two cycles late
      if (busy !== busy_expected[1]) begin
        fail(CHECK_BUSY, $sformatf("busy %b with %0d rays in flight", busy, model_in_flight));
      end
      model_in_flight += (ray_accepted ? 1 : 0) - ((result_valid && result_ready) ? 1 : 0);
      busy_expected[1] = busy_expected[0];
      busy_expected[0] = (model_in_flight != 0);

      if (result_delivered) begin
        delivered_events++;
      end
      if (singular_delivered) begin
        singular_events++;
      end

      // result_ready pattern
      if (hold_ready_low) begin
        result_ready <= 1'b0;
      end else if (stall_cycles_left > 0) begin
        stall_cycles_left--;
        result_ready <= 1'b0;
      end else if (random_stalls && $urandom_range(999) == 0) begin
        stall_cycles_left = $urandom_range(300, 50);
        result_ready <= 1'b0;
      end else begin
        result_ready <= ($urandom_range(99) < ready_percent);
      end
    end
  end

  // Faults inside the units under test, each to see a check fire
  initial begin
    string name;
    if ($value$plusargs("fault=%s", name)) begin
      case (name)
        "ignore_ready": force u_collect.result_ready = 1'b1;
        "wrong_beat": force u_dispatch.feed_data = u_dispatch.record[FEED_WIDTH-1:0];
        "no_credit_check": force u_dispatch.has_credit = '1;
        "reset_skip": force u_spine_east.mid_rst_n = u_spine_east.center_rst_n;
        "busy_stuck": force u_collect.busy = 1'b1;
        "beat_gap": begin
          wait (rays_sent == 50);
          @(posedge clk iff feed_valid_west != '0);
          force u_spine_west.feed_valid = '0;
          @(posedge clk);
          release u_spine_west.feed_valid;
        end
        default: ;
      endcase
    end
  end

  // stream helpers
  task automatic run_stream(input int rays, input int timeout);
    longint start;
    rays_to_send = rays_sent + rays;
    start = cycle;
    while ((rays_sent < rays_to_send || expected_results.size() != 0) && cycle - start < longint'(timeout)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_drained(input string phase);
    check_runs[CHECK_NO_LOSS]++;
    if (expected_results.size() != 0) begin
      fail(CHECK_NO_LOSS, $sformatf("%s: %0d results missing", phase, expected_results.size()));
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (outstanding[tile] != 0) begin
        fail(CHECK_NO_LOSS, $sformatf("%s: tile %0d still holds %0d rays", phase, tile, outstanding[tile]));
      end
    end
    if (busy) begin
      fail(CHECK_BUSY, $sformatf("%s: busy after the stream drained", phase));
    end
  endtask

  task automatic core_reset(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rays_to_send = rays_sent;
    expected_results.delete();
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      expected_by_tile[tile].delete();
    end
    rst_n <= 1'b1;
  endtask

  // reset release order on each side: near tiles, far tiles, then the release back at the center
  longint rst_release;
  longint near_release [2];
  longint far_release [2];
  longint center_release [2];
  logic [TILES_PER_SIDE-1:0] side_rst_n [2];
  logic                      side_release [2];

  assign side_rst_n[0] = west_rst_n;
  assign side_rst_n[1] = east_rst_n;
  assign side_release[0] = release_west;
  assign side_release[1] = release_east;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_release = -1;
      for (int side = 0; side < 2; side++) begin
        near_release[side] = -1;
        far_release[side] = -1;
        center_release[side] = -1;
      end
    end else begin
      if (rst_release < 0) begin
        rst_release = cycle;
      end
      for (int side = 0; side < 2; side++) begin
        if (near_release[side] < 0 && side_rst_n[side][1:0] === 2'b11) begin
          near_release[side] = cycle;
        end
        if (far_release[side] < 0 && side_rst_n[side][3:2] === 2'b11) begin
          far_release[side] = cycle;
        end
        if (center_release[side] < 0 && side_release[side] === 1'b1) begin
          center_release[side] = cycle;
        end
      end
    end
  end

  task automatic check_reset_order();
    wait (rst_n === 1'b1);
    repeat (8) @(posedge clk);
    check_runs[CHECK_RESET_ORDER]++;
    for (int side = 0; side < 2; side++) begin
      if (!(near_release[side] > rst_release && far_release[side] > near_release[side]
            && center_release[side] > far_release[side])) begin
        fail(CHECK_RESET_ORDER, $sformatf("side %0d release cycles: core %0d near %0d far %0d center %0d",
                                          side, rst_release, near_release[side], far_release[side],
                                          center_release[side]));
      end
    end
  endtask

  // main sequence
  string  fault;
  int     stall_start_rays;
  int     stall_rays;
  real    interval;
  longint latency_start;
  longint latency_first;

  initial begin
    // faults in the behavioural tiles, by +fault=NAME
    if ($value$plusargs("fault=%s", fault)) begin
      $display("INFO fault injected: %s", fault);
      fault_late = (fault == "late_return");
      fault_extra_done = (fault == "extra_done");
      fault_swap = (fault == "swap_order");
      fault_lose = (fault == "lose_pull");
      if (fault == "slow_tile") begin
        duration = 80;
      end
    end
    for (int check = 0; check < CHECK_COUNT; check++) begin
      check_failures[check] = 0;
      check_runs[check] = 1;
    end
    check_runs[CHECK_NO_LOSS] = 0;
    check_runs[CHECK_RESET_ORDER] = 0;

    // reset from power-up
    rst_n <= 1'b0;
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    check_reset_order();

    // random tile times, random source and sink with long stalls
    tile_mode = 0;
    min_delay = 5;
    max_delay = 150;
    feed_percent = 60;
    ready_percent = 70;
    random_stalls = 1;
    run_stream(1500, 200000);
    check_drained("random");
    random_stalls = 0;

    // steady rate with the tile start rule and no back-pressure
    tile_mode = 1;
    feed_percent = 100;
    ready_percent = 100;
    repeat (10) @(posedge clk);
    latency_start = cycle;
    result_cycles.delete();
    run_stream(800, 20000);
    check_drained("rate");
    if (result_cycles.size() >= 800) begin
      interval = real'(result_cycles[799] - result_cycles[200]) / 599.0;
      latency_first = result_cycles[0] - latency_start;
      $display("FIGURE unit_ray_interval_cycles %0.3f", interval);
      $display("INFO first result %0d cycles after the stream started, tile duration %0d", latency_first, duration);
      if (interval > 5.0) begin
        fail(CHECK_STEADY_RATE, $sformatf("%0.3f cycles per ray", interval));
      end
    end else begin
      fail(CHECK_STEADY_RATE, $sformatf("only %0d results", result_cycles.size()));
    end

    // result port held low: every store fills and dispatch stops, then the stream drains
    tile_mode = 0;
    min_delay = 5;
    max_delay = 20;
    hold_ready_low = 1;
    stall_start_rays = rays_sent;
    rays_to_send = rays_sent + 100;
    repeat (400) @(posedge clk);
    stall_rays = rays_sent - stall_start_rays;
    $display("INFO %0d rays dispatched while the result port was held", stall_rays);
    if (stall_rays != 2 * NUM_TILES + NUM_TILES + 4) begin
      fail(CHECK_STALL_FILL, $sformatf("%0d rays dispatched during the stall, expected %0d",
                                       stall_rays, 2 * NUM_TILES + NUM_TILES + 4));
    end
    if (dispatch_ready) begin
      fail(CHECK_STALL_FILL, "dispatch still ready at the end of the stall");
    end
    hold_ready_low = 0;
    run_stream(0, 20000);
    check_drained("stall");

    // core reset in mid-traffic, then a clean stream
    min_delay = 5;
    max_delay = 150;
    feed_percent = 80;
    ready_percent = 80;
    rays_to_send = rays_sent + 200;
    repeat (300) @(posedge clk);
    core_reset(32);
    check_reset_order();
    if (busy !== 1'b0 || result_valid !== 1'b0) begin
      fail(CHECK_RESET_MID_TRAFFIC, "busy or result_valid set after the reset");
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (u_dispatch.credits[tile] != 2) begin
        fail(CHECK_RESET_MID_TRAFFIC, $sformatf("tile %0d has %0d credits after the reset", tile, u_dispatch.credits[tile]));
      end
    end
    run_stream(300, 50000);
    check_drained("after reset");

    // totals
    if (delivered_events != results_received || singular_events != singular_expected) begin
      fail(CHECK_EVENTS, $sformatf("delivered %0d of %0d, singular %0d of %0d",
                                   delivered_events, results_received, singular_events, singular_expected));
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (tile_errors[tile] != 0) begin
        fail(CHECK_TILE_PROTOCOL, $sformatf("tile %0d reported %0d errors", tile, tile_errors[tile]));
      end
    end
    $display("INFO %0d rays sent, %0d results received", rays_sent, results_received);
    finish_run();
  end

  // summary
  task automatic finish_run();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECK_COUNT; check++) begin
      if (check_runs[check] == 0) begin
        $display("FAIL %s did not run", check_name[check]);
        failed++;
      end else if (check_failures[check] != 0) begin
        $display("FAIL %s (%0d failures)", check_name[check], check_failures[check]);
        failed++;
      end else begin
        $display("PASS %s", check_name[check]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("spine_tb: %0d checks failed", failed);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog: the run did not finish");
    $display("0 passed, %0d failed", CHECK_COUNT);
    $error("spine_tb: time-out");
    $finish;
  end

endmodule
