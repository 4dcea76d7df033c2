// Result collection from the eight tiles
//
// Collect pulls results in the dispatch order w0, e0, w1, e1, w2, e2, w3, e3, each only once the
// tile's done count is non-zero, so results leave in the order rays arrived. A pull is issued only
// when both of its return beats land on the side's bus after every beat already reserved there,
// and its second beat lands after the second beat of every earlier pull. The two beats are joined
// into one result and queued in a four-entry FIFO: three entries in a ring, and the head in the
// register that drives the result port.

module collect
  import wallaroo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [TILES_PER_SIDE-1:0] done_west,
  input  logic [TILES_PER_SIDE-1:0] done_east,
  output logic [TILES_PER_SIDE-1:0] pull_west,
  output logic [TILES_PER_SIDE-1:0] pull_east,
  input  logic                      ret_valid_west,
  input  logic [RETURN_WIDTH-1:0]   ret_data_west,
  input  logic                      ret_valid_east,
  input  logic [RETURN_WIDTH-1:0]   ret_data_east,

  output logic                      result_valid,
  input  logic                      result_ready,
  output logic [223:0]              result_data,

  input  logic                      ray_accepted,
  output logic                      busy,
  output logic                      result_delivered,
  output logic                      singular_delivered
);

  // A pull leaves through the spine's center stage, the tile answers from a register one cycle
  // after it sees the pull, and the beat comes back through the center stage. Far tiles add the
  // mid stage in each direction.
  localparam int NEAR_LATENCY = 3;
  localparam int FAR_LATENCY = NEAR_LATENCY + 2;
  localparam int DUE_BITS = FAR_LATENCY + 1;
  localparam int DEPTH = 4;
  localparam int RING = DEPTH - 1;
  localparam int STORED_BITS = 217;
  localparam int FLIGHT_BITS = 7;

  localparam int WEST = 0;
  localparam int EAST = 1;

  logic [NUM_TILES-1:0]      turn;
  logic                      turn_side;
  logic                      turn_far;
  logic [NUM_TILES-1:0]      done_tile;
  logic [NUM_TILES-1:0]      pull_tile;
  logic [NUM_TILES-1:0]      has_result;
  logic [1:0]                done_count [NUM_TILES];
  logic [DUE_BITS-1:0]       second_due [2];
  logic [1:0]                near_clear;
  logic [1:0]                far_clear;
  logic [NUM_TILES-1:0]      can_pull;
  logic                      fifo_room;
  logic                      pull_now;
  logic [2:0]                occupancy;

  logic                      first_arrives;
  logic                      second_arrives;
  logic                      first_clk;
  logic [RETURN_WIDTH-1:0]   first_beat;
  logic [RETURN_WIDTH-1:0]   arriving_first;
  logic [88:0]               arriving_second;
  logic [STORED_BITS-1:0]    assembled;

  logic                      push;
  logic                      pop;
  logic                      head_load;
  logic [1:0]                ring_count;
  logic [1:0]                write_slot;
  logic [1:0]                read_slot;
  logic [STORED_BITS-1:0]    ring_data [RING];
  logic [RING-1:0]           ring_clk;
  logic                      head_clk;
  logic                      head_valid;
  logic [STORED_BITS-1:0]    head_data;

  logic [FLIGHT_BITS-1:0]    in_flight;
  logic [FLIGHT_BITS-1:0]    in_flight_next;

  // round-robin index t is side t[0] (0 west), position t[2:1]
  always_comb begin
    for (int position = 0; position < TILES_PER_SIDE; position++) begin
      done_tile[2*position] = done_west[position];
      done_tile[2*position+1] = done_east[position];
      pull_west[position] = pull_tile[2*position];
      pull_east[position] = pull_tile[2*position+1];
    end
  end

  // pull decision, turn is one-hot in round-robin order
  always_comb begin
    turn_side = 1'b0;
    turn_far = 1'b0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (tile % 2 == 1) begin
        turn_side = turn_side | turn[tile];
      end
      if (tile / 2 >= TILES_PER_SIDE / 2) begin
        turn_far = turn_far | turn[tile];
      end
    end
  end

  // Bit k of second_due is a second beat that arrives k cycles from now. A pull now puts its
  // beats at latency and latency + 1, so every beat on its own side must come earlier, and
  // every second beat on the other side no later than its first.
  always_comb begin
    for (int side = WEST; side <= EAST; side++) begin
      near_clear[side] = (second_due[side][DUE_BITS-1:NEAR_LATENCY] == '0)
                         && (second_due[1-side][DUE_BITS-1:NEAR_LATENCY+1] == '0);
      far_clear[side] = (second_due[side][DUE_BITS-1:FAR_LATENCY] == '0);
    end
  end

  assign fifo_room = (occupancy != 3'(DEPTH));

  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      has_result[tile] = (done_count[tile] != 2'd0);
      if (tile / 2 >= TILES_PER_SIDE / 2) begin
        can_pull[tile] = has_result[tile] && far_clear[tile%2];
      end else begin
        can_pull[tile] = has_result[tile] && near_clear[tile%2];
      end
    end
  end

  assign pull_now = fifo_room && |(can_pull & turn);
  assign pull_tile = turn & {NUM_TILES{pull_now}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= NUM_TILES'(1);
    end else if (pull_now) begin
      turn <= {turn[NUM_TILES-2:0], turn[NUM_TILES-1]};
    end
  end

  // done counts
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (!rst_n) begin
        done_count[tile] <= 2'd0;
      end else if (done_tile[tile] && !pull_tile[tile]) begin
        done_count[tile] <= done_count[tile] + 2'd1;
      end else if (pull_tile[tile] && !done_tile[tile]) begin
        done_count[tile] <= done_count[tile] - 2'd1;
      end
    end
  end

  // return schedule
  always_ff @(posedge clk) begin
    for (int side = WEST; side <= EAST; side++) begin
      if (!rst_n) begin
        second_due[side] <= '0;
      end else begin
        second_due[side] <= second_due[side] >> 1;
        if (pull_now && (turn_side == side[0])) begin
          second_due[side][turn_far ? FAR_LATENCY : NEAR_LATENCY] <= 1'b1;
        end
      end
    end
  end

  // Returns never overlap in time, so one register holds the first beat of either side.
  assign first_arrives = second_due[WEST][1] || second_due[EAST][1];
  assign second_arrives = second_due[WEST][0] || second_due[EAST][0];
  assign arriving_first = second_due[WEST][1] ? ret_data_west : ret_data_east;
  assign arriving_second = second_due[WEST][0] ? ret_data_west[88:0] : ret_data_east[88:0];

  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_arrives),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= arriving_first;
  end

  // singular, tag, direction y and z from the second beat
  assign assembled = {arriving_second, first_beat};

  // FIFO ring
  assign push = second_arrives;
  assign pop = head_valid && result_ready;
  assign head_load = (ring_count != 2'd0) && (!head_valid || result_ready);

  // Each ring entry and the head are clocked only when they load, which also keeps result_ready
  // down to one gate enable.
  for (genvar slot = 0; slot < RING; slot++) begin : g_ring
    clock_gate u_ring_gate (
      .clk        (clk),
      .enable     (push && (write_slot == 2'(slot))),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (ring_clk[slot])
    );

    logic [STORED_BITS-1:0] entry;

    always_ff @(posedge ring_clk[slot]) begin
      entry <= assembled;
    end

    assign ring_data[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      ring_count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == 2'(RING - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (head_load) begin
        read_slot <= (read_slot == 2'(RING - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      if (push && !head_load) begin
        ring_count <= ring_count + 2'd1;
      end else if (head_load && !push) begin
        ring_count <= ring_count - 2'd1;
      end
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (result_ready) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ring_data[read_slot];
  end

  assign result_valid = head_valid;
  assign result_data = {7'b0, head_data};

  // Pops are counted from result_delivered, a cycle late, to keep result_ready off the counters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
    end else if (pull_now && !result_delivered) begin
      occupancy <= occupancy + 3'd1;
    end else if (result_delivered && !pull_now) begin
      occupancy <= occupancy - 3'd1;
    end
  end

  // Rays between the ray port and the result port. ray_accepted and result_delivered are each one
  // register after their handshake, so a ray taken at the same clk edge as a result leaves the
  // count and busy unchanged.
  always_comb begin
    in_flight_next = in_flight;
    if (ray_accepted && !result_delivered) begin
      in_flight_next = in_flight + 1'b1;
    end else if (result_delivered && !ray_accepted) begin
      in_flight_next = in_flight - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      busy <= 1'b0;
      result_delivered <= 1'b0;
      singular_delivered <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      busy <= ray_accepted || (in_flight[FLIGHT_BITS-1:1] != '0) || (in_flight[0] && !result_delivered);
      result_delivered <= pop;
      singular_delivered <= pop && head_data[216];
    end
  end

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

  // Each side must carry a beat exactly where the schedule expects one.
  west_on_schedule : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    ret_valid_west == (second_due[WEST][0] || second_due[WEST][1]))
    else $error("collect: west return beat off its schedule");

  east_on_schedule : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    ret_valid_east == (second_due[EAST][0] || second_due[EAST][1]))
    else $error("collect: east return beat off its schedule");

  // busy is decoded from the count before the update, to keep the counter's carry off its path.
  busy_matches_count : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    busy == (in_flight != '0))
    else $error("collect: busy disagrees with the rays in flight");

  no_fifo_overflow : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(push && !head_load && ring_count == 2'(RING)))
    else $error("collect: result written to a full FIFO");

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_count_check
    done_count_in_range : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(done_tile[tile] && !pull_tile[tile] && done_count[tile] == 2'd3))
      else $error("collect: done count of tile %0d overflows", tile);
  end
`endif

endmodule
