// One tile driven as the spine, dispatch and collect drive it. Every input is free within
// these rules: the core reset is low in the first cycle and for at least MIN_RESET cycles each
// time, a ray comes as four beats on consecutive cycles, at most two rays are held without a
// done (the two credits), and a pull asks only for a result whose done has been seen and never
// follows a pull of the same tile in the next cycle.
module tile_environment #(
  parameter int MIN_RESET = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feed_valid,
  input  logic [255:0] feed_data,
  input  logic         pull
);

  logic         done;
  logic         ret_valid;
  logic [127:0] ret_data;
  logic [1:0]   scan_out;

  tile u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .feed_valid(feed_valid),
    .feed_data (feed_data),
    .done      (done),
    .pull      (pull),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // reset length
  logic [6:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles < 7'(MIN_RESET)) begin
      low_cycles <= low_cycles + 7'd1;
    end
  end

  // Beats, credits and pulls. The spine clears its feed and pull stages before the tile's reset
  // falls, and the first beat after a reset comes two cycles after it rises at the earliest,
  // as ingress leaves reset only after the far tiles have.
  logic [1:0] beat = '0;
  logic [1:0] rays_held = '0;
  logic [1:0] results_done = '0;
  logic       pulled = 1'b0;
  logic [1:0] high_cycles = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_cycles <= '0;
      beat <= '0;
      rays_held <= '0;
      results_done <= '0;
      pulled <= 1'b0;
    end else begin
      if (high_cycles != 2'd3) begin
        high_cycles <= high_cycles + 2'd1;
      end
      if (feed_valid) begin
        beat <= beat + 2'd1;
      end
      rays_held <= rays_held + 2'(feed_valid && beat == 2'd0) - 2'(done);
      results_done <= results_done + 2'(done) - 2'(pull);
      pulled <= pull;
    end
  end

  always_comb begin
    if (!started) assume (!rst_n);
    if (low_cycles != '0 && low_cycles < 7'(MIN_RESET)) assume (!rst_n);
    if (!rst_n || high_cycles < 2'd2) assume (!feed_valid && !pull);
    if (rst_n && beat != 2'd0) assume (feed_valid);
    if (feed_valid && beat == 2'd0) assume (rays_held < 2'd2);
    if (pull) assume (results_done != 2'd0 && !pulled);
  end

endmodule
