// Bus spine along the north edge for the four tiles of one side
//
// The spine carries feed beats and pull pulses out to the tiles, and done pulses and return beats
// back to the center. Every bus is registered once at the center and once between tiles 1 and 2,
// because the far tiles sit about 375 um from the center. The return buses of the tiles are ORed
// (a tile drives zero when it has no beat), and the core reset runs out through the same stages
// to the tiles and then back to the center, where release_rst_n rises only after the far tiles
// have left reset.

module spine
  import wallaroo_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // center side
  input  logic [TILES_PER_SIDE-1:0]                   feed_valid,
  input  logic [FEED_WIDTH-1:0]                       feed_data,
  input  logic [TILES_PER_SIDE-1:0]                   pull,
  output logic [TILES_PER_SIDE-1:0]                   done,
  output logic                                        ret_valid,
  output logic [RETURN_WIDTH-1:0]                     ret_data,
  output logic                                        release_rst_n,

  // tile side, position 0 next to the center
  output logic [TILES_PER_SIDE-1:0]                   tile_rst_n,
  output logic [TILES_PER_SIDE-1:0]                   tile_feed_valid,
  output logic [TILES_PER_SIDE-1:0][FEED_WIDTH-1:0]   tile_feed_data,
  input  logic [TILES_PER_SIDE-1:0]                   tile_done,
  output logic [TILES_PER_SIDE-1:0]                   tile_pull,
  input  logic [TILES_PER_SIDE-1:0]                   tile_ret_valid,
  input  logic [TILES_PER_SIDE-1:0][RETURN_WIDTH-1:0] tile_ret_data
);

  localparam int NEAR = TILES_PER_SIDE / 2;

  // center stage
  logic                      center_rst_n;
  logic [TILES_PER_SIDE-1:0] center_feed_valid;
  logic [FEED_WIDTH-1:0]     center_feed_data;
  logic                      center_feed_clk;
  logic [TILES_PER_SIDE-1:0] center_pull;
  logic [TILES_PER_SIDE-1:0] center_done;
  logic                      center_ret_valid;
  logic [RETURN_WIDTH-1:0]   center_ret_data;
  logic                      center_ret_clk;
  logic                      center_release_rst_n;
  logic                      near_ret_valid;
  logic [RETURN_WIDTH-1:0]   near_ret_data;

  // mid stage, between tiles 1 and 2
  logic                      mid_rst_n;
  logic [NEAR-1:0]           mid_feed_valid;
  logic [FEED_WIDTH-1:0]     mid_feed_data;
  logic                      mid_feed_clk;
  logic [NEAR-1:0]           mid_pull;
  logic [NEAR-1:0]           mid_done;
  logic                      mid_ret_valid;
  logic [RETURN_WIDTH-1:0]   mid_ret_data;
  logic                      mid_ret_clk;
  logic                      far_ret_valid;
  logic [RETURN_WIDTH-1:0]   far_ret_data;

  // reset pipeline
  always_ff @(posedge clk) begin
    center_rst_n <= rst_n;
    mid_rst_n <= center_rst_n;
    center_release_rst_n <= mid_rst_n;
  end

  // center stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_feed_valid <= '0;
      center_pull <= '0;
      center_done <= '0;
      center_ret_valid <= 1'b0;
    end else begin
      center_feed_valid <= feed_valid;
      center_pull <= pull;
      center_done <= {mid_done, tile_done[NEAR-1:0]};
      center_ret_valid <= near_ret_valid;
    end
  end

  // mid stage control
  always_ff @(posedge clk) begin
    if (!center_rst_n) begin
      mid_feed_valid <= '0;
      mid_pull <= '0;
      mid_done <= '0;
      mid_ret_valid <= 1'b0;
    end else begin
      mid_feed_valid <= center_feed_valid[TILES_PER_SIDE-1:NEAR];
      mid_pull <= center_pull[TILES_PER_SIDE-1:NEAR];
      mid_done <= tile_done[TILES_PER_SIDE-1:NEAR];
      mid_ret_valid <= far_ret_valid;
    end
  end

  // feed data, clocked only for a beat
  clock_gate u_center_feed_gate (
    .clk        (clk),
    .enable     (|feed_valid),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (center_feed_clk)
  );

  always_ff @(posedge center_feed_clk) begin
    center_feed_data <= feed_data;
  end

  clock_gate u_mid_feed_gate (
    .clk        (clk),
    .enable     (|center_feed_valid[TILES_PER_SIDE-1:NEAR]),
    .reset      (!center_rst_n),
    .test_enable(scan_en),
    .gated_clk  (mid_feed_clk)
  );

  always_ff @(posedge mid_feed_clk) begin
    mid_feed_data <= center_feed_data;
  end

  // return buses
  always_comb begin
    far_ret_valid = 1'b0;
    far_ret_data = '0;
    for (int position = NEAR; position < TILES_PER_SIDE; position++) begin
      far_ret_valid = far_ret_valid | tile_ret_valid[position];
      far_ret_data = far_ret_data | tile_ret_data[position];
    end
  end

  always_comb begin
    near_ret_valid = mid_ret_valid;
    near_ret_data = mid_ret_data;
    for (int position = 0; position < NEAR; position++) begin
      near_ret_valid = near_ret_valid | tile_ret_valid[position];
      near_ret_data = near_ret_data | tile_ret_data[position];
    end
  end

  // The return registers stay clocked for one cycle after the last beat, so they load the idle
  // bus and hold zero, which the OR at the next stage needs. During reset the gate is open and
  // they load the idle bus as well.
  clock_gate u_mid_ret_gate (
    .clk        (clk),
    .enable     (far_ret_valid | mid_ret_valid),
    .reset      (!center_rst_n),
    .test_enable(scan_en),
    .gated_clk  (mid_ret_clk)
  );

  always_ff @(posedge mid_ret_clk) begin
    mid_ret_data <= far_ret_data;
  end

  clock_gate u_center_ret_gate (
    .clk        (clk),
    .enable     (near_ret_valid | center_ret_valid),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (center_ret_clk)
  );

  always_ff @(posedge center_ret_clk) begin
    center_ret_data <= near_ret_data;
  end

  // outputs
  assign done = center_done;
  assign ret_valid = center_ret_valid;
  assign ret_data = center_ret_data;
  assign release_rst_n = center_release_rst_n;

  always_comb begin
    for (int position = 0; position < TILES_PER_SIDE; position++) begin
      if (position < NEAR) begin
        tile_rst_n[position] = center_rst_n;
        tile_feed_valid[position] = center_feed_valid[position];
        tile_feed_data[position] = center_feed_data;
        tile_pull[position] = center_pull[position];
      end else begin
        tile_rst_n[position] = mid_rst_n;
        tile_feed_valid[position] = mid_feed_valid[position-NEAR];
        tile_feed_data[position] = mid_feed_data;
        tile_pull[position] = mid_pull[position-NEAR];
      end
    end
  end

`ifndef SYNTHESIS
  // Assertions only: each guard arms once its reset has been low for eight cycles in a row,
  // longer than any run that the reset pipeline's random start state can produce, so that
  // a random start trips nothing before the reset has acted.
  logic center_armed = 1'b0;
  logic [3:0] center_armed_count = '0;
  logic near_armed = 1'b0;
  logic [3:0] near_armed_count = '0;
  logic [TILES_PER_SIDE-1:0] tile_armed = '0;
  logic [3:0] tile_armed_count [TILES_PER_SIDE] = '{default: '0};

  always @(posedge clk) begin
    if (center_rst_n !== 1'b0) begin
      center_armed_count <= '0;
    end else if (center_armed_count != 4'd8) begin
      center_armed_count <= center_armed_count + 4'd1;
    end
    if (center_armed_count == 4'd8) begin
      center_armed <= 1'b1;
    end
    if (rst_n !== 1'b0) begin
      near_armed_count <= '0;
    end else if (near_armed_count != 4'd8) begin
      near_armed_count <= near_armed_count + 4'd1;
    end
    if (near_armed_count == 4'd8) begin
      near_armed <= 1'b1;
    end
    for (int position = 0; position < TILES_PER_SIDE; position++) begin
      if (tile_rst_n[position] !== 1'b0) begin
        tile_armed_count[position] <= '0;
      end else if (tile_armed_count[position] != 4'd8) begin
        tile_armed_count[position] <= tile_armed_count[position] + 4'd1;
      end
      if (tile_armed_count[position] == 4'd8) begin
        tile_armed[position] <= 1'b1;
      end
    end
  end

  // Two beats on one OR bus in a cycle would merge, and a tile that drives data without
  // ret_valid corrupts the beat of another.
  far_return_single : assert property (@(posedge clk) disable iff (!center_armed || center_rst_n !== 1'b1)
    $onehot0(tile_ret_valid[TILES_PER_SIDE-1:NEAR]))
    else $error("spine: return beats of two far tiles in one cycle");

  near_return_single : assert property (@(posedge clk) disable iff (!near_armed || rst_n !== 1'b1)
    $onehot0({mid_ret_valid, tile_ret_valid[NEAR-1:0]}))
    else $error("spine: return beats collide at the center stage");

  for (genvar position = 0; position < TILES_PER_SIDE; position++) begin : g_idle_check
    idle_return_zero : assert property (@(posedge clk) disable iff (!tile_armed[position] || tile_rst_n[position] !== 1'b1)
      tile_ret_valid[position] || (tile_ret_data[position] == '0))
      else $error("spine: tile %0d drives return data without ret_valid", position);
  end
`endif

endmodule
