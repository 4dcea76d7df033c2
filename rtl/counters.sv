// Event counters of the core, and the core side of their copy to the fabric
//
// Six 32-bit counters count one-cycle events while CONTROL.COUNT_EN is set, and are cleared by the
// core reset and by each flip of the fabric's clear toggle. When the synchronized request from the
// fabric is high and the acknowledge is low, all six are captured into held registers and the
// acknowledge is raised. It falls again after the request falls, and the held registers do not change
// while it is high, so the fabric can copy them without synchronizers.

module counters (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             fabric_reset_n,

  input  logic             control_bypass_enable,
  input  logic             control_count_enable,
  input  logic             count_clear_toggle,
  output logic             bypass_enable,

  input  logic             ray_accepted,
  input  logic             result_delivered,
  input  logic             key_accepted,
  input  logic             bypass_hit,
  input  logic             singular_delivered,
  input  logic             ray_stalled,

  input  logic             counter_request,
  output logic             counter_acknowledge,
  output logic [5:0][31:0] held_counts
);

  localparam int COUNTERS = 6;

  // crossings from the fabric
  logic fabric_reset_core_n;
  logic count_enable;
  logic request;

  sync_2ff u_fabric_reset_sync (
    .clk     (clk),
    .data_in (fabric_reset_n),
    .data_out(fabric_reset_core_n)
  );

  sync_2ff #(.WIDTH(2)) u_control_sync (
    .clk     (clk),
    .data_in ({control_count_enable, control_bypass_enable}),
    .data_out({count_enable, bypass_enable})
  );

  sync_2ff u_request_sync (
    .clk     (clk),
    .data_in (counter_request),
    .data_out(request)
  );

  // Toggle synchronizer: every change of the synchronized level is one clear, so two clears written in
  // consecutive hclk cycles give two clears here.
  logic clear_level;
  logic clear_seen;
  logic clear;

  sync_2ff u_clear_sync (
    .clk     (clk),
    .data_in (count_clear_toggle),
    .data_out(clear_level)
  );

  always_ff @(posedge clk) begin
    clear_seen <= clear_level;
  end

  assign clear = clear_level ^ clear_seen;

  // COUNT_EN crosses in its own synchronizer and can arrive one cycle after a clear written with
  // it. A stopped counter is therefore cleared again in the cycle after a clear, so that an event
  // in the clear's own cycle does not stay counted.
  logic clear_last;

  always_ff @(posedge clk) begin
    clear_last <= clear;
  end

  // resets
  logic core_reset;
  logic handshake_reset;

  assign core_reset = !reset_n;
  assign handshake_reset = core_reset | !fabric_reset_core_n;

  // counters, in register order
  // An event in the cycle of a clear is counted after it, so none is lost.
  logic [COUNTERS-1:0]      events;
  logic [COUNTERS-1:0]      count_update;
  logic [COUNTERS-1:0]      count_clk;
  logic [5:0][31:0]         counts;

  assign events = {ray_stalled, singular_delivered, bypass_hit, key_accepted, result_delivered, ray_accepted};

  // Each counter is clocked only in a cycle that changes it, and the core reset opens the gate.
  // The loads keep their own conditions behind the gates, because the counters clear proof
  // models a clock gate as always open.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    assign count_update[index] = clear || (!count_enable && clear_last) || (count_enable && events[index]);

    clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_update[index]),
      .reset      (core_reset),
      .test_enable(scan_en),
      .gated_clk  (count_clk[index])
    );

    always_ff @(posedge count_clk[index]) begin
      if (core_reset) begin
        counts[index] <= '0;
      end else if (clear) begin
        counts[index] <= 32'(count_enable && events[index]);
      end else if (clear_last && !count_enable) begin
        counts[index] <= '0;
      end else if (count_enable && events[index]) begin
        counts[index] <= counts[index] + 32'd1;
      end
    end
  end

  // handshake
  logic capture;

  assign capture = request & !counter_acknowledge & !handshake_reset;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      counter_acknowledge <= 1'b0;
    end else begin
      counter_acknowledge <= request;
    end
  end

  // The held copy changes only at a capture.
  logic held_clk;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (capture),
    .reset      (1'b0),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (capture) begin
      held_counts <= counts;
    end
  end

endmodule
