// Ray and key ports
//
// Each port lands in a two-entry holding buffer whose ready is registered, so a port can take
// an item every cycle while the feeder keeps up. The two buffers are merged into one stream in
// acceptance order, with a ray accepted in the same cycle as a key write ordered first, and one
// item a cycle goes to the feeder. Each key entry counts the rays that are older than it.
// The feeder sees both buffer heads and item_is_key tells which one is the next item.

module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ray port
  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [255:0] ray_in_data,

  // key port
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [10:0]  key_addr,
  input  logic [127:0] key_data,

  // merged stream
  output logic         item_valid,
  output logic         item_is_key,
  output logic [255:0] item_ray_data,
  output logic [10:0]  item_key_address,
  output logic [127:0] item_key_data,
  input  logic         item_ready,

  // events for the counters, one cycle late
  output logic         ray_accepted,
  output logic         key_accepted,
  output logic         ray_stalled
);

  localparam int KEY_BITS = 139;

  logic                ray_push;
  logic                ray_pop;
  logic [1:0]          ray_count;
  logic [1:0]          ray_count_next;
  logic [255:0]        ray_entry [2];
  logic [255:0]        ray_next [2];
  logic [1:0]          ray_open;

  logic                key_push;
  logic                key_pop;
  logic [1:0]          key_count;
  logic [1:0]          key_count_next;
  logic [KEY_BITS-1:0] key_entry [2];
  logic [KEY_BITS-1:0] key_next [2];
  logic [1:0]          key_load;
  logic [1:0]          key_open;
  logic [1:0]          rays_ahead [2];

  logic                key_first;
  logic                ray_room;
  logic                key_room;

  // handshakes
  // Ready is registered, and reset also takes it low in the first cycle of reset.
  assign ray_in_ready = ray_room && rst_n;
  assign key_ready = key_room && rst_n;
  assign ray_push = ray_in_valid && ray_in_ready;
  assign key_push = key_valid && key_ready;

  // merge
  // The key head goes first only when no ray still held was accepted before or with it.
  assign key_first = (key_count != 2'd0) && (rays_ahead[0] == 2'd0);
  assign item_valid = (key_count != 2'd0) || (ray_count != 2'd0);
  assign item_is_key = key_first;
  assign item_ray_data = ray_entry[0];
  assign item_key_address = key_entry[0][KEY_BITS-1:128];
  assign item_key_data = key_entry[0][127:0];
  assign ray_pop = item_ready && item_valid && !key_first;
  assign key_pop = item_ready && key_first;

  assign ray_count_next = ray_count + 2'(ray_push) - 2'(ray_pop);
  assign key_count_next = key_count + 2'(key_push) - 2'(key_pop);

  // key entry loads
  // A push goes to the first free entry after the pop.
  assign key_load[0] = (key_push && (key_count - 2'(key_pop) == 2'd0)) || (key_pop && key_count == 2'd2);
  assign key_load[1] = key_push && (key_count - 2'(key_pop) == 2'd1);

  // entry clocks
  // An entry is clocked whenever a push could land in it, whether or not the port is valid,
  // since a gate enable from the port arrives too late for a gate that is clocked ahead of its
  // registers. A free entry that takes the idle bus holds nothing that is read.
  assign ray_open[0] = (ray_count - 2'(ray_pop) == 2'd0) || (ray_pop && ray_count == 2'd2);
  assign ray_open[1] = ray_count - 2'(ray_pop) == 2'd1;
  assign key_open[0] = (key_count - 2'(key_pop) == 2'd0) || (key_pop && key_count == 2'd2);
  assign key_open[1] = key_count - 2'(key_pop) == 2'd1;

  // counts, ready and ordering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_count <= 2'd0;
      key_count <= 2'd0;
      ray_room <= 1'b0;
      key_room <= 1'b0;
      rays_ahead[0] <= 2'd0;
      rays_ahead[1] <= 2'd0;
    end else begin
      ray_count <= ray_count_next;
      key_count <= key_count_next;
      ray_room <= (ray_count_next != 2'd2);
      key_room <= (key_count_next != 2'd2);

      // A new key is younger than every ray held after this cycle.
      if (key_pop) begin
        rays_ahead[0] <= (key_push && key_count == 2'd1) ? ray_count_next : rays_ahead[1];
        rays_ahead[1] <= ray_count_next;
      end else begin
        for (int entry = 0; entry < 2; entry++) begin
          if (key_load[entry]) begin
            rays_ahead[entry] <= ray_count_next;
          end else if (ray_pop && rays_ahead[entry] != 2'd0) begin
            rays_ahead[entry] <= rays_ahead[entry] - 2'd1;
          end
        end
      end
    end
  end

  // holding entries
  // A pop from a full buffer moves entry 1 down, every other load takes the port.
  assign ray_next[0] = (ray_pop && ray_count == 2'd2) ? ray_entry[1] : ray_in_data;
  assign ray_next[1] = ray_in_data;
  assign key_next[0] = (key_pop && key_count == 2'd2) ? key_entry[1] : {key_addr, key_data};
  assign key_next[1] = {key_addr, key_data};

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                ray_clock;
    logic                key_clock;
    logic [255:0]        ray_q;
    logic [KEY_BITS-1:0] key_q;

    clock_gate u_ray_gate (
      .clk        (clk),
      .enable     (ray_open[entry]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (ray_clock)
    );

    clock_gate u_key_gate (
      .clk        (clk),
      .enable     (key_open[entry]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (key_clock)
    );

    always_ff @(posedge ray_clock) begin
      ray_q <= ray_next[entry];
    end

    always_ff @(posedge key_clock) begin
      key_q <= key_next[entry];
    end

    assign ray_entry[entry] = ray_q;
    assign key_entry[entry] = key_q;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_accepted <= 1'b0;
      key_accepted <= 1'b0;
      ray_stalled <= 1'b0;
    end else begin
      ray_accepted <= ray_push;
      key_accepted <= key_push;
      ray_stalled <= ray_in_valid && !ray_in_ready;
    end
  end

endmodule
