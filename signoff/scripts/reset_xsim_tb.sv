`timescale 1ns / 1ps

// Reset of the top from an unknown state, then one key write and one ray
module reset_xsim_tb;

  import wallaroo_pkg::*;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;

  // Edges of reset after which the ports are checked. The core reset needs two synchronizer
  // stages and one register to reach the ports, the fabric reset two stages.
  localparam int CORE_RESET_ACTED = 5;
  localparam int FABRIC_RESET_ACTED = 3;

  localparam int RESULT_TIMEOUT = 400;
  localparam int TAIL_CYCLES = 64;

  // descriptor of slot 0: time scale 1.0, offset 0, two keyframes from keyframe 0
  localparam logic [10:0] DESCRIPTOR_ADDRESS = {2'd3, 9'd0};
  localparam logic [127:0] DESCRIPTOR = {45'd0, 9'd0, 10'd2, 32'h0000_0000, 32'h3F80_0000};

  // ray at time 0.25 in slot 0
  localparam logic [31:0] RAY_TIME = 32'h3E80_0000;
  localparam logic [23:0] RAY_TAG = 24'hA5_5A01;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ray_in_valid = 1'b0;
  logic ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [223:0] result_data;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [10:0] key_addr = '0;
  logic [127:0] key_data = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The bus stays idle, so ahb_hrdata is checked in every cycle.
  wallaroo dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ray_in_valid (ray_in_valid),
    .ray_in_ready (ray_in_ready),
    .ray_in_data  (ray_in_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_addr     (key_addr),
    .key_data     (key_data),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'h000),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hready   (1'b1),
    .ahb_hwdata   (32'h0),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Tile outputs have no port of their own, so they are taken from the top's nets.
  logic [NUM_TILES-1:0] tile_done;
  logic [NUM_TILES-1:0] tile_ret_valid;
  logic [NUM_TILES-1:0] tile_ret_data_known;

  always_comb begin
    for (int position = 0; position < TILES_PER_SIDE; position++) begin
      tile_done[2*position] = dut.west_tile_done[position];
      tile_done[2*position+1] = dut.east_tile_done[position];
      tile_ret_valid[2*position] = dut.west_tile_ret_valid[position];
      tile_ret_valid[2*position+1] = dut.east_tile_ret_valid[position];
      tile_ret_data_known[2*position] = !$isunknown(dut.west_tile_ret_data[position]);
      tile_ret_data_known[2*position+1] = !$isunknown(dut.east_tile_ret_data[position]);
    end
  end

  // reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("RESET XSIM FAIL at %0t: %s", $realtime, message);
    if (error_count >= 20) begin
      $fatal(1, "RESET XSIM FAIL: stopped after %0d errors", error_count);
    end
  endfunction

  // clocks, asynchronous to each other
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // resets, held low for exactly their minimum number of rising edges
  int core_edges = 0;
  int fabric_edges = 0;
  logic core_released = 1'b0;
  logic fabric_released = 1'b0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge hclk) fabric_edges <= fabric_edges + 1;

  // The design's assertions are held off until rst_n is released. Some are disabled only by a
  // known low reset (disable iff (!rst_n)), and fire on the unknown state of the first edges.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $asserton(0, dut);
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_released = 1'b1;
  end

  // core ports
  always @(posedge clk) begin
    if (core_edges >= CORE_RESET_ACTED) begin
      if ($isunknown(ray_in_ready)) fail("ray_in_ready is unknown");
      if ($isunknown(key_ready)) fail("key_ready is unknown");
      if ($isunknown(result_valid)) fail("result_valid is unknown");
      if (!core_released && ray_in_ready !== 1'b0) fail("ray_in_ready is not low in reset");
      if (!core_released && key_ready !== 1'b0) fail("key_ready is not low in reset");
      if (!core_released && result_valid !== 1'b0) fail("result_valid is not low in reset");
    end
  end

  // tile outputs, once the reset has run out along the spine
  always @(posedge clk) begin
    if (core_released) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if ($isunknown(tile_done[tile])) fail($sformatf("done of tile %0d is unknown", tile));
        if ($isunknown(tile_ret_valid[tile])) fail($sformatf("ret_valid of tile %0d is unknown", tile));
        if (tile_ret_valid[tile] === 1'b0 && !tile_ret_data_known[tile]) begin
          fail($sformatf("ret_data of tile %0d is unknown while ret_valid is low", tile));
        end
      end
    end
  end

  // bus outputs
  always @(posedge hclk) begin
    if (fabric_edges >= FABRIC_RESET_ACTED) begin
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout is unknown");
      if ($isunknown(ahb_hresp)) fail("ahb_hresp is unknown");
      if ($isunknown(ahb_hrdata)) fail("ahb_hrdata is unknown on an idle bus");
    end
  end

  // one key write, then one ray
  int first_known = -1;
  int results = 0;
  int ray_edge = 0;

  always @(posedge clk) begin
    if (first_known < 0 && !$isunknown({ray_in_ready, key_ready, result_valid})) begin
      first_known = core_edges;
    end
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      results++;
      $display("reset_xsim: result at clk edge %0d, %0d after the ray", core_edges, core_edges - ray_edge);
      if ($isunknown(result_data[215:192])) fail("tag of the result is unknown");
      else if (result_data[215:192] !== RAY_TAG) fail($sformatf("result tag %h, sent %h", result_data[215:192], RAY_TAG));
    end
  end

  initial begin
    wait (core_released && fabric_released);

    @(negedge clk);
    while (key_ready !== 1'b1) @(negedge clk);
    $display("reset_xsim: key_ready high %0d cycles after the release of rst_n", core_edges - CORE_RESET_CYCLES);
    key_valid = 1'b1;
    key_addr = DESCRIPTOR_ADDRESS;
    key_data = DESCRIPTOR;
    @(posedge clk);
    while (key_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    key_valid = 1'b0;

    while (ray_in_ready !== 1'b1) @(negedge clk);
    ray_in_valid = 1'b1;
    ray_in_data = '0;
    ray_in_data[95:0] = {32'h4000_0000, 32'h3F80_0000, 32'h0000_0000};
    ray_in_data[191:96] = {32'h3F80_0000, 32'h0000_0000, 32'h0000_0000};
    ray_in_data[223:192] = RAY_TIME;
    ray_in_data[231:224] = 8'd0;
    ray_in_data[255:232] = RAY_TAG;
    @(posedge clk);
    while (ray_in_ready !== 1'b1) @(posedge clk);
    ray_edge = core_edges;
    @(negedge clk);
    ray_in_valid = 1'b0;
    result_ready = 1'b1;

    for (int cycle = 0; cycle < RESULT_TIMEOUT && results == 0; cycle++) @(posedge clk);
    if (results == 0) fail($sformatf("no result within %0d cycles of the ray", RESULT_TIMEOUT));
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("reset_xsim: ray_in_ready, key_ready and result_valid known after %0d clk edges", first_known);
    if (results != 1) fail($sformatf("%0d results for one ray", results));
    if (error_count != 0) begin
      $fatal(1, "RESET XSIM FAIL: %0d errors", error_count);
    end
    $display("RESET XSIM PASS");
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "RESET XSIM FAIL: watchdog at %0t", $realtime);
  end

endmodule
