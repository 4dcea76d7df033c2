// Counter clears of the core
//
// The counters with every input free. COUNT_EN and the clear toggle are driven in the cycle that
// their synchronizers' first stages take them, so a change that a first stage resolves late simply
// arrives a cycle later, and the two halves of a write that sets COUNT_CLEAR and clears COUNT_EN
// may arrive in one cycle or one cycle apart in either order. From the third cycle after the later
// half, every counter must read 0 until COUNT_EN arrives high again, and a copy taken in that time
// must read 0 until the next. While COUNT_EN stays high, every counter must hold the events since
// the last clear reached it, the event in the clear's own cycle included. Every change of a count
// or of the copy must fall in a cycle in which its clock gate is open.
module counters_clear (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       fabric_reset_n,
  input  logic       control_bypass_enable,
  input  logic       control_count_enable,
  input  logic       count_clear_toggle,
  input  logic [5:0] events,
  input  logic       counter_request
);

  logic             bypass_enable;
  logic             counter_acknowledge;
  logic [5:0][31:0] held_counts;

  counters u_counters (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .fabric_reset_n       (fabric_reset_n),
    .control_bypass_enable(control_bypass_enable),
    .control_count_enable (control_count_enable),
    .count_clear_toggle   (count_clear_toggle),
    .bypass_enable        (bypass_enable),
    .ray_accepted         (events[0]),
    .result_delivered     (events[1]),
    .key_accepted         (events[2]),
    .bypass_hit           (events[3]),
    .singular_delivered   (events[4]),
    .ray_stalled          (events[5]),
    .counter_request      (counter_request),
    .counter_acknowledge  (counter_acknowledge),
    .held_counts          (held_counts)
  );

  // Arrivals. The synchronizers' first stages hold no known value in the first cycle, so a
  // change counts only from the second.
  logic started = 1'b0;
  logic enable_previous;
  logic toggle_previous;
  logic enable_fell = 1'b0;
  logic toggle_flipped = 1'b0;
  logic enable_rise;
  logic enable_fall;
  logic toggle_flip;

  assign enable_rise = started && control_count_enable && !enable_previous;
  assign enable_fall = started && !control_count_enable && enable_previous;
  assign toggle_flip = started && (count_clear_toggle != toggle_previous);

  always_ff @(posedge clk) begin
    started <= 1'b1;
    enable_previous <= control_count_enable;
    toggle_previous <= count_clear_toggle;
    enable_fell <= enable_fall;
    toggle_flipped <= toggle_flip;
  end

  // clear and stop
  // The window closes in the cycle that COUNT_EN arrives high, three cycles before a counter can
  // leave 0. A further clear or a reset leaves it open.
  logic       stop_arrival;
  logic [2:0] stop_pending = '0;
  logic       stopped = 1'b0;
  logic       stop_window;

  assign stop_arrival = (toggle_flip && (enable_fall || enable_fell)) || (enable_fall && toggle_flipped);
  assign stop_window = (stopped || stop_pending[2]) && !enable_rise;

  always_ff @(posedge clk) begin
    stop_pending <= {stop_pending[1:0], stop_arrival} & {3{!enable_rise}};
    stopped <= stop_window;
  end

  // copies
  // A copy is taken in the cycle before the acknowledge rises, and the held counts keep it until
  // the next.
  logic acknowledge_previous = 1'b0;
  logic window_previous = 1'b0;
  logic copy_taken;
  logic copy_cleared = 1'b0;
  logic copy_cleared_now;

  assign copy_taken = counter_acknowledge && !acknowledge_previous;
  assign copy_cleared_now = copy_taken ? window_previous : copy_cleared;

  always_ff @(posedge clk) begin
    acknowledge_previous <= counter_acknowledge;
    window_previous <= stop_window;
    copy_cleared <= copy_cleared_now;
  end

  // Running counts. A clear reaches the counters two cycles after its arrival, and COUNT_EN
  // must be high from that arrival on.
  logic [1:0]       clear_due = '0;
  logic [1:0]       enable_held = '0;
  logic             running;
  logic             tracking = 1'b0;
  logic [5:0][31:0] expected;

  assign running = control_count_enable && enable_held == 2'b11;

  always_ff @(posedge clk) begin
    clear_due <= {clear_due[0], toggle_flip};
    enable_held <= {enable_held[0], started && control_count_enable};
    tracking <= reset_n && running && (clear_due[1] || tracking);
    for (int index = 0; index < 6; index++) begin
      expected[index] <= (clear_due[1] ? 32'd0 : expected[index]) + 32'(events[index]);
    end
  end

  // Reach. Each order of arrival must open the window on counters that held a count, and a
  // running count must meet a further clear.
  logic [1:0] stop_order = '0;
  logic       stop_from_count = 1'b0;

  always_ff @(posedge clk) begin
    if (stop_arrival) begin
      stop_order <= !toggle_flip ? 2'd2 : (enable_fall ? 2'd0 : 2'd1);
      stop_from_count <= u_counters.counts != '0;
    end
  end

  always @(posedge clk) begin
    if (stop_pending[2] && stop_window && stop_from_count) begin
      same_cycle_reached: cover (stop_order == 2'd0);
      enable_first_reached: cover (stop_order == 2'd1);
      enable_late_reached: cover (stop_order == 2'd2);
    end
    running_clear_reached: cover (tracking && clear_due[1] && u_counters.counts != '0);
  end

  // Gate enables. The proofs' gate cell never closes, so every count and the held copy load in
  // every cycle here, and a change in a cycle whose gate was closed is one the silicon would miss.
  logic             gate_started = 1'b0;
  logic [5:0][31:0] counts_previous;
  logic [5:0][31:0] held_previous;
  logic [5:0]       update_previous;
  logic             reset_previous;
  logic             capture_previous;
  logic [5:0]       count_missed;
  logic             held_missed;

  always_ff @(posedge clk) begin
    gate_started <= 1'b1;
    counts_previous <= u_counters.counts;
    held_previous <= held_counts;
    update_previous <= u_counters.count_update;
    reset_previous <= u_counters.core_reset;
    capture_previous <= u_counters.capture;
  end

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      count_missed[index] = (u_counters.counts[index] != counts_previous[index])
                            && !update_previous[index] && !reset_previous;
    end
    held_missed = (held_counts != held_previous) && !capture_previous;
  end

  // checks
  always @(posedge clk) begin
    if (gate_started) begin
      gate_open_on_change: assert (count_missed == '0 && !held_missed);
    end
    if (stop_window) begin
      stopped_at_zero: assert (u_counters.counts == '0);
    end
    if (copy_cleared_now) begin
      copy_at_zero: assert (held_counts == '0);
    end
    if (tracking) begin
      counted_since_clear: assert (u_counters.counts == expected);
    end
  end

endmodule
