// Wallaroo-ITU instance transform unit, top level
//
// Rays and key writes enter through ingress, and the feeder reads the descriptor and keyframe
// macros and hands a 32-word ray record to dispatch, which sends it to one of eight tiles along the
// spine of its side. Collect pulls the results back in the same order and drives the result port.
// The core reset is pipelined out to the tiles and back, and ingress leaves reset last, so no port
// accepts a transfer while the logic behind it is still in reset.

module wallaroo
  import wallaroo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   ray_in_valid,
  output logic                   ray_in_ready,
  input  logic [255:0]           ray_in_data,

  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [223:0]           result_data,

  input  logic                   key_valid,
  output logic                   key_ready,
  input  logic [10:0]            key_addr,
  input  logic [127:0]           key_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic ingress_reset_n;
  logic west_release_n;
  logic east_release_n;

  reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n_async(rst_n),
    .reset_n      (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk          (hclk),
    .reset_n_async(hresetn),
    .reset_n      (fabric_reset_n)
  );

  // Ingress enters reset with the core and leaves it after the far tiles.
  assign ingress_reset_n = core_reset_n && west_release_n && east_release_n;

  // ingress
  logic         item_valid;
  logic         item_is_key;
  logic [255:0] item_ray_data;
  logic [10:0]  item_key_address;
  logic [127:0] item_key_data;
  logic         item_ready;
  logic         ray_accepted;
  logic         key_accepted;
  logic         ray_stalled;

  ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_reset_n),
    .scan_en         (scan_en),
    .ray_in_valid    (ray_in_valid),
    .ray_in_ready    (ray_in_ready),
    .ray_in_data     (ray_in_data),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_addr        (key_addr),
    .key_data        (key_data),
    .item_valid      (item_valid),
    .item_is_key     (item_is_key),
    .item_ray_data   (item_ray_data),
    .item_key_address(item_key_address),
    .item_key_data   (item_key_data),
    .item_ready      (item_ready),
    .ray_accepted    (ray_accepted),
    .key_accepted    (key_accepted),
    .ray_stalled     (ray_stalled)
  );

  // feeder and key writes
  logic                      bypass_enable;
  logic                      dispatch_valid;
  logic                      dispatch_ready;
  logic [RAY_WORDS*32-1:0]   dispatch_record;
  logic                      bypass_hit;

  logic                      desc_read;
  logic                      desc_write;
  logic [7:0]                desc_address;
  logic [127:0]              desc_write_data;
  logic [127:0]              desc_read_data;
  logic [2:0]                even_read;
  logic [2:0]                even_write;
  logic [2:0][7:0]           even_address;
  logic [2:0][127:0]         even_write_data;
  logic [2:0][127:0]         even_read_data;
  logic [2:0]                odd_read;
  logic [2:0]                odd_write;
  logic [2:0][7:0]           odd_address;
  logic [2:0][127:0]         odd_write_data;
  logic [2:0][127:0]         odd_read_data;

  logic                      advance;
  logic                      desc_stage_key;
  logic [10:0]               desc_stage_key_address;
  logic [127:0]              desc_stage_key_data;
  logic                      keyframe_stage_key;
  logic [10:0]               keyframe_stage_key_address;
  logic [127:0]              keyframe_stage_key_data;
  logic [12:2]               stage_ray;
  logic [12:2][7:0]          stage_instance;
  logic [12:11][8:0]         stage_key_a;
  logic [12:11]              stage_single;
  logic [1:0]                slot_allocated;
  logic [1:0]                slot_desc_ready;
  logic [1:0][7:0]           slot_instance;
  logic [1:0]                slot_pair_allocated;
  logic [1:0]                slot_pair_ready;
  logic [1:0][8:0]           slot_pair_key;
  logic [1:0]                slot_pair_single;
  logic [1:0]                slot_desc_allocate;
  logic [1:0]                slot_pair_allocate;

  logic                      key_desc_write;
  logic [7:0]                key_desc_address;
  logic [127:0]              key_desc_data;
  logic [2:0]                key_even_write;
  logic [2:0]                key_odd_write;
  logic [7:0]                key_keyframe_address;
  logic [127:0]              key_keyframe_data;
  logic [1:0]                slot_clear;
  logic [1:0]                pair_clear;
  logic [12:2]               fill_cancel;

  feeder u_feeder (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .bypass_enable             (bypass_enable),
    .item_valid                (item_valid),
    .item_is_key               (item_is_key),
    .item_ray_data             (item_ray_data),
    .item_key_address          (item_key_address),
    .item_key_data             (item_key_data),
    .item_ready                (item_ready),
    .dispatch_valid            (dispatch_valid),
    .dispatch_ready            (dispatch_ready),
    .dispatch_record           (dispatch_record),
    .desc_read                 (desc_read),
    .desc_write                (desc_write),
    .desc_address              (desc_address),
    .desc_write_data           (desc_write_data),
    .desc_read_data            (desc_read_data),
    .even_read                 (even_read),
    .even_write                (even_write),
    .even_address              (even_address),
    .even_write_data           (even_write_data),
    .even_read_data            (even_read_data),
    .odd_read                  (odd_read),
    .odd_write                 (odd_write),
    .odd_address               (odd_address),
    .odd_write_data            (odd_write_data),
    .odd_read_data             (odd_read_data),
    .advance                   (advance),
    .desc_stage_key            (desc_stage_key),
    .desc_stage_key_address    (desc_stage_key_address),
    .desc_stage_key_data       (desc_stage_key_data),
    .keyframe_stage_key        (keyframe_stage_key),
    .keyframe_stage_key_address(keyframe_stage_key_address),
    .keyframe_stage_key_data   (keyframe_stage_key_data),
    .stage_ray                 (stage_ray),
    .stage_instance            (stage_instance),
    .stage_key_a               (stage_key_a),
    .stage_single              (stage_single),
    .slot_allocated            (slot_allocated),
    .slot_desc_ready           (slot_desc_ready),
    .slot_instance             (slot_instance),
    .slot_pair_allocated       (slot_pair_allocated),
    .slot_pair_ready           (slot_pair_ready),
    .slot_pair_key             (slot_pair_key),
    .slot_pair_single          (slot_pair_single),
    .slot_desc_allocate        (slot_desc_allocate),
    .slot_pair_allocate        (slot_pair_allocate),
    .key_desc_write            (key_desc_write),
    .key_desc_address          (key_desc_address),
    .key_desc_data             (key_desc_data),
    .key_even_write            (key_even_write),
    .key_odd_write             (key_odd_write),
    .key_keyframe_address      (key_keyframe_address),
    .key_keyframe_data         (key_keyframe_data),
    .slot_clear                (slot_clear),
    .pair_clear                (pair_clear),
    .fill_cancel               (fill_cancel),
    .bypass_hit                (bypass_hit)
  );

  key_writer u_key_writer (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .advance                   (advance),
    .desc_stage_key            (desc_stage_key),
    .desc_stage_key_address    (desc_stage_key_address),
    .desc_stage_key_data       (desc_stage_key_data),
    .keyframe_stage_key        (keyframe_stage_key),
    .keyframe_stage_key_address(keyframe_stage_key_address),
    .keyframe_stage_key_data   (keyframe_stage_key_data),
    .stage_ray                 (stage_ray),
    .stage_instance            (stage_instance),
    .stage_key_a               (stage_key_a),
    .stage_single              (stage_single),
    .slot_allocated            (slot_allocated),
    .slot_desc_ready           (slot_desc_ready),
    .slot_instance             (slot_instance),
    .slot_pair_allocated       (slot_pair_allocated),
    .slot_pair_ready           (slot_pair_ready),
    .slot_pair_key             (slot_pair_key),
    .slot_pair_single          (slot_pair_single),
    .slot_desc_allocate        (slot_desc_allocate),
    .slot_pair_allocate        (slot_pair_allocate),
    .desc_read                 (desc_read),
    .even_read                 (even_read),
    .odd_read                  (odd_read),
    .desc_write                (key_desc_write),
    .desc_write_address        (key_desc_address),
    .desc_write_data           (key_desc_data),
    .even_write                (key_even_write),
    .odd_write                 (key_odd_write),
    .keyframe_write_address    (key_keyframe_address),
    .keyframe_write_data       (key_keyframe_data),
    .slot_clear                (slot_clear),
    .pair_clear                (pair_clear),
    .fill_cancel               (fill_cancel)
  );

  // memories
  sram_256x128 u_desc_ram (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (desc_read),
    .write     (desc_write),
    .address   (desc_address),
    .write_data(desc_write_data),
    .read_data (desc_read_data)
  );

  sram_256x128 u_key_even_row0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (even_read[0]),
    .write     (even_write[0]),
    .address   (even_address[0]),
    .write_data(even_write_data[0]),
    .read_data (even_read_data[0])
  );

  sram_256x128 u_key_even_row1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (even_read[1]),
    .write     (even_write[1]),
    .address   (even_address[1]),
    .write_data(even_write_data[1]),
    .read_data (even_read_data[1])
  );

  sram_256x128 u_key_even_row2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (even_read[2]),
    .write     (even_write[2]),
    .address   (even_address[2]),
    .write_data(even_write_data[2]),
    .read_data (even_read_data[2])
  );

  sram_256x128 u_key_odd_row0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (odd_read[0]),
    .write     (odd_write[0]),
    .address   (odd_address[0]),
    .write_data(odd_write_data[0]),
    .read_data (odd_read_data[0])
  );

  sram_256x128 u_key_odd_row1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (odd_read[1]),
    .write     (odd_write[1]),
    .address   (odd_address[1]),
    .write_data(odd_write_data[1]),
    .read_data (odd_read_data[1])
  );

  sram_256x128 u_key_odd_row2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (odd_read[2]),
    .write     (odd_write[2]),
    .address   (odd_address[2]),
    .write_data(odd_write_data[2]),
    .read_data (odd_read_data[2])
  );

  // dispatch
  logic [TILES_PER_SIDE-1:0] feed_valid_west;
  logic [TILES_PER_SIDE-1:0] feed_valid_east;
  logic [FEED_WIDTH-1:0]     feed_data;
  logic [TILES_PER_SIDE-1:0] done_west;
  logic [TILES_PER_SIDE-1:0] done_east;

  dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n),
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

  // spines, tile side indexed by position (0 next to the center)
  logic [TILES_PER_SIDE-1:0]                   pull_west;
  logic [TILES_PER_SIDE-1:0]                   pull_east;
  logic                                        ret_valid_west;
  logic                                        ret_valid_east;
  logic [RETURN_WIDTH-1:0]                     ret_data_west;
  logic [RETURN_WIDTH-1:0]                     ret_data_east;

  logic [TILES_PER_SIDE-1:0]                   west_tile_rst_n;
  logic [TILES_PER_SIDE-1:0]                   west_tile_feed_valid;
  logic [TILES_PER_SIDE-1:0][FEED_WIDTH-1:0]   west_tile_feed_data;
  logic [TILES_PER_SIDE-1:0]                   west_tile_done;
  logic [TILES_PER_SIDE-1:0]                   west_tile_pull;
  logic [TILES_PER_SIDE-1:0]                   west_tile_ret_valid;
  logic [TILES_PER_SIDE-1:0][RETURN_WIDTH-1:0] west_tile_ret_data;

  logic [TILES_PER_SIDE-1:0]                   east_tile_rst_n;
  logic [TILES_PER_SIDE-1:0]                   east_tile_feed_valid;
  logic [TILES_PER_SIDE-1:0][FEED_WIDTH-1:0]   east_tile_feed_data;
  logic [TILES_PER_SIDE-1:0]                   east_tile_done;
  logic [TILES_PER_SIDE-1:0]                   east_tile_pull;
  logic [TILES_PER_SIDE-1:0]                   east_tile_ret_valid;
  logic [TILES_PER_SIDE-1:0][RETURN_WIDTH-1:0] east_tile_ret_data;

  spine u_spine_west (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid_west),
    .feed_data      (feed_data),
    .pull           (pull_west),
    .done           (done_west),
    .ret_valid      (ret_valid_west),
    .ret_data       (ret_data_west),
    .release_rst_n  (west_release_n),
    .tile_rst_n     (west_tile_rst_n),
    .tile_feed_valid(west_tile_feed_valid),
    .tile_feed_data (west_tile_feed_data),
    .tile_done      (west_tile_done),
    .tile_pull      (west_tile_pull),
    .tile_ret_valid (west_tile_ret_valid),
    .tile_ret_data  (west_tile_ret_data)
  );

  spine u_spine_east (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .feed_valid     (feed_valid_east),
    .feed_data      (feed_data),
    .pull           (pull_east),
    .done           (done_east),
    .ret_valid      (ret_valid_east),
    .ret_data       (ret_data_east),
    .release_rst_n  (east_release_n),
    .tile_rst_n     (east_tile_rst_n),
    .tile_feed_valid(east_tile_feed_valid),
    .tile_feed_data (east_tile_feed_data),
    .tile_done      (east_tile_done),
    .tile_pull      (east_tile_pull),
    .tile_ret_valid (east_tile_ret_valid),
    .tile_ret_data  (east_tile_ret_data)
  );

  // tiles; scan bits 2t and 2t + 1 belong to round-robin tile t (w0, e0, w1, e1, ...)
  tile u_tile_w0 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n[0]),
    .feed_valid(west_tile_feed_valid[0]),
    .feed_data (west_tile_feed_data[0]),
    .done      (west_tile_done[0]),
    .pull      (west_tile_pull[0]),
    .ret_valid (west_tile_ret_valid[0]),
    .ret_data  (west_tile_ret_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  tile u_tile_e0 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n[0]),
    .feed_valid(east_tile_feed_valid[0]),
    .feed_data (east_tile_feed_data[0]),
    .done      (east_tile_done[0]),
    .pull      (east_tile_pull[0]),
    .ret_valid (east_tile_ret_valid[0]),
    .ret_data  (east_tile_ret_data[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  tile u_tile_w1 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n[1]),
    .feed_valid(west_tile_feed_valid[1]),
    .feed_data (west_tile_feed_data[1]),
    .done      (west_tile_done[1]),
    .pull      (west_tile_pull[1]),
    .ret_valid (west_tile_ret_valid[1]),
    .ret_data  (west_tile_ret_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  tile u_tile_e1 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n[1]),
    .feed_valid(east_tile_feed_valid[1]),
    .feed_data (east_tile_feed_data[1]),
    .done      (east_tile_done[1]),
    .pull      (east_tile_pull[1]),
    .ret_valid (east_tile_ret_valid[1]),
    .ret_data  (east_tile_ret_data[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  tile u_tile_w2 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n[2]),
    .feed_valid(west_tile_feed_valid[2]),
    .feed_data (west_tile_feed_data[2]),
    .done      (west_tile_done[2]),
    .pull      (west_tile_pull[2]),
    .ret_valid (west_tile_ret_valid[2]),
    .ret_data  (west_tile_ret_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  tile u_tile_e2 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n[2]),
    .feed_valid(east_tile_feed_valid[2]),
    .feed_data (east_tile_feed_data[2]),
    .done      (east_tile_done[2]),
    .pull      (east_tile_pull[2]),
    .ret_valid (east_tile_ret_valid[2]),
    .ret_data  (east_tile_ret_data[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  tile u_tile_w3 (
    .clk       (clk),
    .rst_n     (west_tile_rst_n[3]),
    .feed_valid(west_tile_feed_valid[3]),
    .feed_data (west_tile_feed_data[3]),
    .done      (west_tile_done[3]),
    .pull      (west_tile_pull[3]),
    .ret_valid (west_tile_ret_valid[3]),
    .ret_data  (west_tile_ret_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  tile u_tile_e3 (
    .clk       (clk),
    .rst_n     (east_tile_rst_n[3]),
    .feed_valid(east_tile_feed_valid[3]),
    .feed_data (east_tile_feed_data[3]),
    .done      (east_tile_done[3]),
    .pull      (east_tile_pull[3]),
    .ret_valid (east_tile_ret_valid[3]),
    .ret_data  (east_tile_ret_data[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:2*NUM_TILES] = '0;

  // collect
  logic core_busy;
  logic result_delivered;
  logic singular_delivered;

  collect u_collect (
    .clk               (clk),
    .rst_n             (core_reset_n),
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
    .busy              (core_busy),
    .result_delivered  (result_delivered),
    .singular_delivered(singular_delivered)
  );

  // registers and counters
  logic             control_bypass_enable;
  logic             control_count_enable;
  logic             count_clear_toggle;
  logic             counter_request;
  logic             counter_acknowledge;
  logic [5:0][31:0] held_counts;

  regs u_regs (
    .hclk                 (hclk),
    .hreset_n             (fabric_reset_n),
    .core_reset_n         (ingress_reset_n),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .control_bypass_enable(control_bypass_enable),
    .control_count_enable (control_count_enable),
    .count_clear_toggle   (count_clear_toggle),
    .core_busy            (core_busy),
    .counter_request      (counter_request),
    .counter_acknowledge  (counter_acknowledge),
    .held_counts          (held_counts)
  );

  counters u_counters (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .fabric_reset_n       (fabric_reset_n),
    .control_bypass_enable(control_bypass_enable),
    .control_count_enable (control_count_enable),
    .count_clear_toggle   (count_clear_toggle),
    .bypass_enable        (bypass_enable),
    .ray_accepted         (ray_accepted),
    .result_delivered     (result_delivered),
    .key_accepted         (key_accepted),
    .bypass_hit           (bypass_hit),
    .singular_delivered   (singular_delivered),
    .ray_stalled          (ray_stalled),
    .counter_request      (counter_request),
    .counter_acknowledge  (counter_acknowledge),
    .held_counts          (held_counts)
  );

`ifndef SYNTHESIS
  // Assertion only: core_busy is 1 while a ray is inside, counted from the handshakes at the ports.
  // Its two events are each one register after their handshake, and busy is one more, so busy
  // follows the port count one clk cycle later. The guard arms once the core reset has been low
  // for eight cycles in a row, as in the units.
  logic       busy_checks_armed = 1'b0;
  logic [3:0] busy_checks_armed_count = '0;
  logic [7:0] rays_inside = '0;
  logic [7:0] rays_inside_before = '0;

  always @(posedge clk) begin
    if (core_reset_n !== 1'b0) begin
      busy_checks_armed_count <= '0;
    end else if (busy_checks_armed_count != 4'd8) begin
      busy_checks_armed_count <= busy_checks_armed_count + 4'd1;
    end
    if (busy_checks_armed_count == 4'd8) begin
      busy_checks_armed <= 1'b1;
    end
    if (core_reset_n !== 1'b1) begin
      rays_inside <= '0;
      rays_inside_before <= '0;
    end else begin
      rays_inside <= rays_inside + 8'(ray_in_valid && ray_in_ready) - 8'(result_valid && result_ready);
      rays_inside_before <= rays_inside;
    end
  end

  busy_while_ray_inside : assert property (@(posedge clk) disable iff (!busy_checks_armed || core_reset_n !== 1'b1)
    core_busy == (rays_inside_before != '0))
    else $error("wallaroo: core_busy disagrees with the rays inside, counted at the ports");
`endif

endmodule
