// Unit testbench of ingress, feeder and key_writer with the seven macros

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


module feeder_tb;

  import wallaroo_pkg::*;

  import "DPI-C" function int unsigned fp32_fma(input int unsigned a, input int unsigned b, input int unsigned c,
                                                input int negate_product, input int negate_addend);

  localparam int RECORD_BITS = RAY_WORDS * 32;
  localparam int SHOW_LIMIT = 12;
  localparam int DRAIN_LIMIT = 4000;

  // clock and reset
  logic clk;
  logic rst_n;
  int   cycle;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic                   scan_en;
  logic                   bypass_enable;
  logic                   ray_in_valid;
  logic                   ray_in_ready;
  logic [255:0]           ray_in_data;
  logic                   key_valid;
  logic                   key_ready;
  logic [10:0]            key_addr;
  logic [127:0]           key_data;
  logic                   dispatch_valid;
  logic                   dispatch_ready;
  logic [RECORD_BITS-1:0] dispatch_record;
  logic                   ray_accepted;
  logic                   key_accepted;
  logic                   ray_stalled;
  logic                   bypass_hit;

  // ingress to feeder
  logic                   item_valid;
  logic                   item_is_key;
  logic [255:0]           item_ray_data;
  logic [10:0]            item_key_address;
  logic [127:0]           item_key_data;
  logic                   item_ready;

  // feeder and key_writer
  logic                   advance;
  logic                   desc_stage_key;
  logic [10:0]            desc_stage_key_address;
  logic [127:0]           desc_stage_key_data;
  logic                   keyframe_stage_key;
  logic [10:0]            keyframe_stage_key_address;
  logic [127:0]           keyframe_stage_key_data;
  logic [12:2]            stage_ray;
  logic [12:2][7:0]       stage_instance;
  logic [12:11][8:0]      stage_key_a;
  logic [12:11]           stage_single;
  logic [1:0]             slot_allocated;
  logic [1:0]             slot_desc_ready;
  logic [1:0][7:0]        slot_instance;
  logic [1:0]             slot_pair_allocated;
  logic [1:0]             slot_pair_ready;
  logic [1:0][8:0]        slot_pair_key;
  logic [1:0]             slot_pair_single;
  logic [1:0]             slot_desc_allocate;
  logic [1:0]             slot_pair_allocate;
  logic                   key_desc_write;
  logic [7:0]             key_desc_address;
  logic [127:0]           key_desc_data;
  logic [2:0]             key_even_write;
  logic [2:0]             key_odd_write;
  logic [7:0]             key_keyframe_address;
  logic [127:0]           key_keyframe_data;
  logic [1:0]             slot_clear;
  logic [1:0]             pair_clear;
  logic [12:2]            fill_cancel;

  // macros
  logic                   desc_read;
  logic                   desc_write;
  logic [7:0]             desc_address;
  logic [127:0]           desc_write_data;
  logic [127:0]           desc_read_data;
  logic [2:0]             even_read;
  logic [2:0]             even_write;
  logic [2:0][7:0]        even_address;
  logic [2:0][127:0]      even_write_data;
  logic [2:0][127:0]      even_read_data;
  logic [2:0]             odd_read;
  logic [2:0]             odd_write;
  logic [2:0][7:0]        odd_address;
  logic [2:0][127:0]      odd_write_data;
  logic [2:0][127:0]      odd_read_data;

  ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ray_in_valid(ray_in_valid),
    .ray_in_ready(ray_in_ready),
    .ray_in_data (ray_in_data),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_addr    (key_addr),
    .key_data    (key_data),
    .item_valid  (item_valid),
    .item_is_key (item_is_key),
    .item_ray_data    (item_ray_data),
    .item_key_address (item_key_address),
    .item_key_data    (item_key_data),
    .item_ready  (item_ready),
    .ray_accepted(ray_accepted),
    .key_accepted(key_accepted),
    .ray_stalled (ray_stalled)
  );

  feeder u_feeder (
    .clk                       (clk),
    .rst_n                     (rst_n),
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
    .rst_n                     (rst_n),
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

  sram_256x128 u_desc_ram (
    .clk       (clk),
    .read      (desc_read),
    .write     (desc_write),
    .address   (desc_address),
    .write_data(desc_write_data),
    .read_data (desc_read_data)
  );

  sram_256x128 u_key_even_row0 (
    .clk       (clk),
    .read      (even_read[0]),
    .write     (even_write[0]),
    .address   (even_address[0]),
    .write_data(even_write_data[0]),
    .read_data (even_read_data[0])
  );

  sram_256x128 u_key_even_row1 (
    .clk       (clk),
    .read      (even_read[1]),
    .write     (even_write[1]),
    .address   (even_address[1]),
    .write_data(even_write_data[1]),
    .read_data (even_read_data[1])
  );

  sram_256x128 u_key_even_row2 (
    .clk       (clk),
    .read      (even_read[2]),
    .write     (even_write[2]),
    .address   (even_address[2]),
    .write_data(even_write_data[2]),
    .read_data (even_read_data[2])
  );

  sram_256x128 u_key_odd_row0 (
    .clk       (clk),
    .read      (odd_read[0]),
    .write     (odd_write[0]),
    .address   (odd_address[0]),
    .write_data(odd_write_data[0]),
    .read_data (odd_read_data[0])
  );

  sram_256x128 u_key_odd_row1 (
    .clk       (clk),
    .read      (odd_read[1]),
    .write     (odd_write[1]),
    .address   (odd_address[1]),
    .write_data(odd_write_data[1]),
    .read_data (odd_read_data[1])
  );

  sram_256x128 u_key_odd_row2 (
    .clk       (clk),
    .read      (odd_read[2]),
    .write     (odd_write[2]),
    .address   (odd_address[2]),
    .write_data(odd_write_data[2]),
    .read_data (odd_read_data[2])
  );

  // ---------------------------------------------------------------------------------------------
  // Binary32 helpers for the reference, in real arithmetic

  function automatic real power_of_two(input int exponent);
    real value;
    value = 1.0;
    for (int step = 0; step < exponent; step++) begin
      value = value * 2.0;
    end
    for (int step = 0; step < -exponent; step++) begin
      value = value / 2.0;
    end
    return value;
  endfunction

  // Value of a finite binary32
  function automatic real fp_value(input logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 8'd0) begin
      magnitude = real'(bits[22:0]) * power_of_two(-149);
    end else begin
      magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * power_of_two(int'(bits[30:23]) - 127);
    end
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // Encoding of a value that binary32 holds exactly, in the normal range or zero
  function automatic logic [31:0] fp_bits(input real value);
    logic        sign;
    int          exponent;
    real         magnitude;
    longint      mantissa;
    if (value == 0.0) begin
      return 32'd0;
    end
    sign = value < 0.0;
    magnitude = sign ? -value : value;
    exponent = 127;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    mantissa = longint'((magnitude - 1.0) * 8388608.0);
    return {sign, 8'(exponent), 23'(mantissa)};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reference: memories as seen in acceptance order, and the expected records

  logic [127:0]           reference_desc [256];
  logic [127:0]           reference_key [3][512];
  logic [RECORD_BITS-1:0] expected_records [$];
  int                     expected_tags [$];
  int                     expected_accepts [$];
  int                     last_latency;

  // coverage of the split and pair cases, counted over the whole run
  int cover_nan;
  int cover_infinite;
  int cover_not_positive;
  int cover_at_last;
  int cover_fraction;
  int cover_integer;
  int cover_below_one;
  int cover_single;
  int cover_odd_key;
  int cover_wrap;
  int cover_count_clamped;

  function automatic logic [127:0] make_descriptor(input logic [31:0] scale, input logic [31:0] offset,
                                                   input int count, input int base);
    return {45'd0, 9'(base), 10'(count), offset, scale};
  endfunction

  function automatic logic [255:0] make_ray(input int instance_slot, input logic [31:0] time_value, input int tag);
    logic [191:0] vectors;
    for (int word = 0; word < 6; word++) begin
      vectors[32*word +: 32] = $urandom();
    end
    return {24'(tag), 8'(instance_slot), time_value, vectors};
  endfunction

  task automatic reference_split(input logic [31:0] u, input int count, output int index, output logic [31:0] weight);
    real value;
    real whole;
    logic nan;
    logic infinite;
    nan = (u[30:23] == 8'hFF) && (u[22:0] != 23'd0);
    infinite = (u[30:23] == 8'hFF) && (u[22:0] == 23'd0);
    if (nan) begin
      cover_nan++;
    end
    if (infinite) begin
      cover_infinite++;
    end
    if (nan || count == 1) begin
      index = 0;
      weight = FP_ZERO;
      return;
    end
    value = infinite ? 0.0 : fp_value(u);
    if ((infinite && u[31]) || (!infinite && value <= 0.0)) begin
      cover_not_positive++;
      index = 0;
      weight = FP_ZERO;
    end else if (infinite || value >= real'(count - 1)) begin
      cover_at_last++;
      index = count - 2;
      weight = FP_ONE;
    end else begin
      whole = $floor(value);
      index = int'(whole);
      weight = fp_bits(value - whole);
      if (value < 1.0) begin
        cover_below_one++;
      end else if (value == whole) begin
        cover_integer++;
      end else begin
        cover_fraction++;
      end
    end
  endtask

  task automatic reference_ray(input logic [255:0] ray);
    logic [RECORD_BITS-1:0] record;
    logic [127:0]           descriptor;
    logic [31:0]            u;
    logic [31:0]            weight;
    int                     count;
    int                     index;
    int                     key_a;
    int                     key_b;
    int                     instance_slot;

    instance_slot = int'(ray[231:224]);
    descriptor = reference_desc[instance_slot];
    count = int'(descriptor[73:64]);
    if (count == 0 || count > 512) begin
      cover_count_clamped++;
    end
    count = (count == 0) ? 1 : (count > 512) ? 512 : count;
    u = fp32_fma(ray[223:192], descriptor[31:0], descriptor[63:32], 0, 0);
    reference_split(u, count, index, weight);
    key_a = (int'(descriptor[82:74]) + index) % 512;
    key_b = (count == 1) ? key_a : (key_a + 1) % 512;
    if (count == 1) begin
      cover_single++;
    end
    if (key_a % 2 == 1) begin
      cover_odd_key++;
    end
    if (key_a == 511 && count > 1) begin
      cover_wrap++;
    end

    record = '0;
    record[31:0] = weight;
    record[63:32] = {8'd0, ray[255:232]};
    for (int element = 0; element < 12; element++) begin
      record[32*(2 + 2*element) +: 32] = reference_key[element / 4][key_a][32*(element % 4) +: 32];
      record[32*(3 + 2*element) +: 32] = reference_key[element / 4][key_b][32*(element % 4) +: 32];
    end
    record[32*26 +: 192] = ray[191:0];
    expected_records.push_back(record);
    expected_tags.push_back(int'(ray[255:232]));
    expected_accepts.push_back(cycle);
  endtask

  task automatic reference_key_write(input logic [10:0] address, input logic [127:0] data);
    if (address[10:9] == 2'd3) begin
      reference_desc[address[7:0]] = data;
    end else begin
      reference_key[address[10:9]][address[8:0]] = data;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus: each item waits for its earliest cycle and is held until accepted

  typedef struct {
    int           earliest;
    logic [255:0] data;
  } ray_item_t;

  typedef struct {
    int           earliest;
    logic [10:0]  address;
    logic [127:0] data;
  } key_item_t;

  ray_item_t ray_schedule [$];
  key_item_t key_schedule [$];
  int        ready_percent;
  bit        ready_low [int];
  logic      ray_taken;
  logic      key_taken;

  always @(negedge clk) begin
    if (ray_in_valid && ray_taken) begin
      ray_in_valid = 1'b0;
    end
    if (!ray_in_valid && ray_schedule.size() != 0 && ray_schedule[0].earliest <= cycle) begin
      ray_in_data = ray_schedule[0].data;
      ray_in_valid = 1'b1;
      void'(ray_schedule.pop_front());
    end

    if (key_valid && key_taken) begin
      key_valid = 1'b0;
    end
    if (!key_valid && key_schedule.size() != 0 && key_schedule[0].earliest <= cycle) begin
      key_addr = key_schedule[0].address;
      key_data = key_schedule[0].data;
      key_valid = 1'b1;
      void'(key_schedule.pop_front());
    end

    dispatch_ready = !ready_low.exists(cycle) && ($urandom_range(99) < ready_percent);
  end

  function automatic void send_ray(input int earliest, input logic [255:0] ray);
    ray_item_t item;
    item.earliest = earliest;
    item.data = ray;
    ray_schedule.push_back(item);
  endfunction

  function automatic void send_key(input int earliest, input logic [10:0] address, input logic [127:0] data);
    key_item_t item;
    item.earliest = earliest;
    item.address = address;
    item.data = data;
    key_schedule.push_back(item);
  endfunction

  function automatic logic [10:0] desc_address_of(input int instance_slot);
    return {2'd3, 9'(instance_slot)};
  endfunction

  function automatic logic [10:0] key_address_of(input int row, input int key);
    return {2'(row), 9'(key)};
  endfunction

  function automatic logic [127:0] random_row();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Monitor: acceptance in order (a ray before a key of the same cycle), records, slots, events

  int failures;
  int records_checked;
  int shown;
  int rays_in;
  int keys_in;
  int stalls_seen;
  int hits_seen;
  int keyframe_reads_seen;
  int ray_events;
  int key_events;
  int stall_events;
  int items_into_feeder;
  int macro_writes;
  int last_ray_accept;
  int last_key_accept;

  task automatic fail(input string message);
    failures++;
    if (shown < SHOW_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
      shown++;
    end
  endtask

  task automatic check_record();
    logic [RECORD_BITS-1:0] expected;
    int                     tag;
    if (expected_records.size() == 0) begin
      fail("record with no ray outstanding");
      return;
    end
    expected = expected_records.pop_front();
    tag = expected_tags.pop_front();
    last_latency = cycle - expected_accepts.pop_front();
    records_checked++;
    if (dispatch_record !== expected) begin
      for (int word = 0; word < RAY_WORDS; word++) begin
        if (dispatch_record[32*word +: 32] !== expected[32*word +: 32]) begin
          fail($sformatf("ray tag %0d word %0d is %08h, expected %08h", tag, word,
                         dispatch_record[32*word +: 32], expected[32*word +: 32]));
        end
      end
    end
  endtask

  // A slot that is ready must equal the macros at its address.
  task automatic check_slots();
    logic [82:0]  desc_slot_data;
    logic [767:0] rows;
    int           key_a;
    int           even_line;
    int           odd_line;
    for (int s = 0; s < 2; s++) begin
      desc_slot_data = (s == 0) ? u_feeder.u_bypass_slots.g_data[0].desc_q : u_feeder.u_bypass_slots.g_data[1].desc_q;
      rows = (s == 0) ? u_feeder.u_bypass_slots.g_data[0].rows_q : u_feeder.u_bypass_slots.g_data[1].rows_q;
      if (slot_desc_ready[s]) begin
        if (desc_slot_data !== u_desc_ram.u_macro.memory[slot_instance[s]][82:0]) begin
          fail($sformatf("slot %0d descriptor differs from the macro at %0d", s, slot_instance[s]));
        end
      end
      if (slot_pair_ready[s]) begin
        key_a = int'(slot_pair_key[s]);
        even_line = ((key_a + 1) % 512) / 2;
        odd_line = key_a / 2;
        for (int row = 0; row < 3; row++) begin
          logic [127:0] even_macro;
          logic [127:0] odd_macro;
          even_macro = (row == 0) ? u_key_even_row0.u_macro.memory[even_line]
                     : (row == 1) ? u_key_even_row1.u_macro.memory[even_line]
                     : u_key_even_row2.u_macro.memory[even_line];
          odd_macro = (row == 0) ? u_key_odd_row0.u_macro.memory[odd_line]
                    : (row == 1) ? u_key_odd_row1.u_macro.memory[odd_line]
                    : u_key_odd_row2.u_macro.memory[odd_line];
          if ((!slot_pair_single[s] || key_a % 2 == 0) && rows[128*row +: 128] !== even_macro) begin
            fail($sformatf("slot %0d even row %0d differs from the macro for key %0d", s, row, key_a));
          end
          if ((!slot_pair_single[s] || key_a % 2 == 1) && rows[384 + 128*row +: 128] !== odd_macro) begin
            fail($sformatf("slot %0d odd row %0d differs from the macro for key %0d", s, row, key_a));
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    ray_taken = ray_in_valid && ray_in_ready;
    key_taken = key_valid && key_ready;
    if (rst_n) begin
      if (ray_taken) begin
        reference_ray(ray_in_data);
        rays_in++;
        last_ray_accept = cycle;
      end
      if (key_taken) begin
        reference_key_write(key_addr, key_data);
        keys_in++;
        last_key_accept = cycle;
      end
      if (ray_in_valid && !ray_in_ready) begin
        stalls_seen++;
      end
      if (dispatch_valid && dispatch_ready) begin
        check_record();
      end
      if (item_valid && item_ready) begin
        items_into_feeder++;
      end
      macro_writes += int'(desc_write) + $countones(even_write) + $countones(odd_write);
      hits_seen += int'(bypass_hit);
      keyframe_reads_seen += int'(|even_read || |odd_read);
      ray_events += int'(ray_accepted);
      key_events += int'(key_accepted);
      stall_events += int'(ray_stalled);
      check_slots();
    end else if (ray_in_ready || key_ready) begin
      fail("a port is ready during reset");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Test sequencing

  int passed;
  int failed;
  int test_failures;
  int test_keys;
  int test_writes;

  task automatic begin_test();
    clear_window();
    test_keys = keys_in;
    test_writes = macro_writes;
    test_failures = failures;
  endtask

  // Each accepted key write reaches its macro exactly once.
  task automatic end_test(input string name);
    if (macro_writes - test_writes != keys_in - test_keys) begin
      fail($sformatf("%0d macro writes for %0d key writes", macro_writes - test_writes, keys_in - test_keys));
    end
    if (failures == test_failures) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, failures - test_failures);
    end
  endtask

  // Wait until every scheduled item has gone in and every record has come out.
  task automatic drain();
    int waited;
    waited = 0;
    while ((ray_schedule.size() != 0 || key_schedule.size() != 0 || ray_in_valid || key_valid
            || expected_records.size() != 0 || item_valid || stage_ray != '0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (14) @(posedge clk);
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("pipeline did not drain, %0d records outstanding", expected_records.size()));
      expected_records.delete();
      expected_tags.delete();
      expected_accepts.delete();
    end
  endtask

  // Hits and keyframe reads counted over the parts of a test that follow mark_window().
  int window_hits;
  int window_reads;
  int window_rays;
  int mark_hits;
  int mark_reads;
  int mark_rays;

  task automatic clear_window();
    window_hits = 0;
    window_reads = 0;
    window_rays = 0;
  endtask

  task automatic mark_window();
    mark_hits = hits_seen;
    mark_reads = keyframe_reads_seen;
    mark_rays = rays_in;
  endtask

  task automatic close_window();
    window_hits += hits_seen - mark_hits;
    window_reads += keyframe_reads_seen - mark_reads;
    window_rays += rays_in - mark_rays;
  endtask

  // Every ray of the window either hits or reads its keyframes.
  task automatic check_hit_accounting(input bit expect_hits);
    if (window_hits + window_reads != window_rays) begin
      fail($sformatf("%0d hits and %0d keyframe reads for %0d rays", window_hits, window_reads, window_rays));
    end
    if (expect_hits && window_hits == 0) begin
      fail("no bypass hit where the slots should serve");
    end
    if (!expect_hits && window_hits != 0) begin
      fail($sformatf("%0d bypass hits with the bypass off", window_hits));
    end
  endtask

  function automatic int start_cycle();
    return cycle + 4;
  endfunction

  // memory load through the key port, one write a cycle
  task automatic test_load();
    int start;
    begin_test();
    start = start_cycle();
    for (int instance_slot = 0; instance_slot < 256; instance_slot++) begin
      send_key(start, desc_address_of(instance_slot),
               make_descriptor(FP_ONE, FP_ZERO, $urandom_range(2, 40), $urandom_range(0, 511)));
    end
    for (int row = 0; row < 3; row++) begin
      for (int key = 0; key < 512; key++) begin
        send_key(start, key_address_of(row, key), random_row());
      end
    end
    drain();
    if (last_key_accept - start > 1792 + 2) begin
      fail($sformatf("1792 writes took %0d cycles", last_key_accept - start));
    end
    end_test("memory load at one write a cycle");
  endtask

  // Fields of the record: pair, swap, w and i, a single keyframe, NaN and infinite times, wrap past 511
  task automatic test_fields();
    int          start;
    int          tag;
    int          counts [10];
    int          bases [7];
    logic [31:0] times [$];
    begin_test();
    counts = '{0, 1, 2, 3, 5, 40, 511, 512, 513, 1023};
    bases = '{0, 1, 7, 300, 509, 510, 511};
    start = start_cycle();
    tag = 1000;
    for (int c = 0; c < 10; c++) begin
      for (int b = 0; b < 7; b++) begin
        int instance_slot;
        int count;
        instance_slot = 10 * b + c;
        count = counts[c];
        send_key(start, desc_address_of(instance_slot), make_descriptor(FP_ONE, FP_ZERO, count, bases[b]));
      end
    end
    drain();

    times = '{32'h0000_0000, 32'h8000_0000, 32'h3F00_0000, 32'h3F80_0000, 32'h3FC0_0000, 32'h4010_0000,
              32'h3F80_0001, 32'h3F7F_FFFF, 32'h4040_0000, 32'h43FF_8000, 32'h43FF_0000, 32'h4400_0000,
              32'h4E6E_6B28, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0001, 32'hBF80_0000,
              32'h0080_0000, 32'h0000_0001, 32'h4200_0001, 32'h4220_0000, 32'h421F_FFFF, 32'h3400_0000};
    start = start_cycle();
    for (int c = 0; c < 10; c++) begin
      for (int b = 0; b < 7; b++) begin
        foreach (times[t]) begin
          send_ray(start, make_ray(10 * b + c, times[t], tag));
          tag++;
        end
        // u exactly at count - 1 and just below it
        send_ray(start, make_ray(10 * b + c, fp_bits(real'(counts[c] > 512 ? 511 : counts[c] == 0 ? 0 : counts[c] - 1)), tag));
        tag++;
        for (int r = 0; r < 8; r++) begin
          send_ray(start, make_ray(10 * b + c, {1'b0, 8'($urandom_range(100, 136)), 23'($urandom())}, tag));
          tag++;
        end
      end
    end
    drain();
    end_test("record fields: pair, swap, w and i, single keyframe, NaN, infinities, wrap past 511");
  endtask

  // Random descriptors with scale and offset, against the fma of the model
  task automatic test_time_map();
    int start;
    int tag;
    begin_test();
    start = start_cycle();
    for (int instance_slot = 100; instance_slot < 140; instance_slot++) begin
      logic [31:0] scale;
      logic [31:0] offset;
      scale = {1'($urandom_range(9) == 0), 8'($urandom_range(118, 136)), 23'($urandom())};
      offset = {1'($urandom_range(3) == 0), 8'($urandom_range(110, 134)), 23'($urandom())};
      send_key(start, desc_address_of(instance_slot), make_descriptor(scale, offset, $urandom_range(0, 600), $urandom_range(0, 511)));
    end
    drain();
    start = start_cycle();
    tag = 5000;
    for (int r = 0; r < 1200; r++) begin
      send_ray(start, make_ray($urandom_range(100, 139), {1'($urandom_range(7) == 0), 8'($urandom_range(100, 140)), 23'($urandom())}, tag));
      tag++;
    end
    drain();
    end_test("time map on the fma with random descriptors");
  endtask

  // Set a descriptor and warm the slot for it.
  task automatic prepare_instance(input int instance_slot, input logic [127:0] descriptor, input int warm_rays);
    int start;
    start = start_cycle();
    send_key(start, desc_address_of(instance_slot), descriptor);
    for (int r = 0; r < warm_rays; r++) begin
      send_ray(start + 2 + 3 * r, make_ray(instance_slot, FP_ONE, 100 + r));
    end
    drain();
  endtask

  // A descriptor write accepted with a ray, one cycle behind it and one cycle ahead of it
  task automatic test_desc_write_order();
    int          start;
    logic [127:0] old_desc;
    logic [127:0] new_desc;
    begin_test();
    bypass_enable = 1'b1;
    for (int lag = -1; lag <= 1; lag++) begin
      for (int warm = 0; warm <= 1; warm++) begin
        old_desc = make_descriptor(FP_ONE, FP_ZERO, 9 + 2 * lag + warm, 20 + 3 * lag + warm);
        new_desc = make_descriptor(32'h4000_0000, FP_ONE, 30, 401 + lag);
        prepare_instance(7, old_desc, (warm != 0) ? 6 : 0);
        start = start_cycle();
        send_ray(start, make_ray(7, 32'h3FC0_0000, 200));
        send_key(start + lag, desc_address_of(7), new_desc);
        for (int r = 1; r < 12; r++) begin
          send_ray(start + r, make_ray(7, 32'h3FC0_0000, 200 + r));
        end
        drain();
        if (last_key_accept != start + lag) begin
          fail($sformatf("write accepted in cycle %0d, planned %0d", last_key_accept, start + lag));
        end
      end
    end
    end_test("descriptor write with a ray in the same cycle, one behind and one ahead");
  endtask

  // A keyframe write in the middle of a burst of rays that miss the slots
  task automatic test_keyframe_write_in_burst();
    int start;
    begin_test();
    for (int bypass = 0; bypass <= 1; bypass++) begin
      for (int row = 0; row < 3; row++) begin
        for (int position = 0; position < 12; position++) begin
          bypass_enable = 1'(bypass);
          // instances 30..41 all read keyframes 60 and 61 at u = 0.5
          start = start_cycle();
          for (int r = 0; r < 12; r++) begin
            send_key(start, desc_address_of(30 + r), make_descriptor(FP_ONE, FP_ZERO, 8, 60));
          end
          drain();
          start = start_cycle();
          for (int r = 0; r < 24; r++) begin
            send_ray(start + r, make_ray(30 + (r % 12), 32'h3F00_0000, 300 + r));
          end
          send_key(start + position, key_address_of(row, 60 + position % 2), random_row());
          drain();
        end
      end
    end
    bypass_enable = 1'b1;
    end_test("keyframe write in the middle of a burst of missing rays");
  endtask

  // A ray to slot S, a write to S one to three cycles later, then a stream of rays to S.
  // The slot first holds another descriptor and pair, so that a ray that took a slot whose
  // fill was cancelled would see data that differs from the macros.
  task automatic test_write_behind_ray(input bit bypass, input bit descriptor_write);
    int    start;
    int    variant;
    string kind;
    string setting;
    begin_test();
    variant = 0;
    for (int lag = 1; lag <= 3; lag++) begin
      for (int row = 0; row < (descriptor_write ? 2 : 6); row++) begin
        bypass_enable = 1'b1;
        prepare_instance(50, make_descriptor(FP_ONE, FP_ZERO, 20, 150 + variant), 4);
        bypass_enable = bypass;
        mark_window();
        start = start_cycle();
        send_key(start, desc_address_of(50), make_descriptor(FP_ONE, FP_ZERO, 20, 110));
        // u = 2.5 reads keyframes 112 and 113
        for (int r = 0; r < 40; r++) begin
          send_ray(start + 1 + r, make_ray(50, 32'h4020_0000, 400 + r));
        end
        if (descriptor_write) begin
          send_key(start + 1 + lag, desc_address_of(50), make_descriptor(FP_ONE, FP_ONE, 20, 111 + row));
        end else begin
          send_key(start + 1 + lag, key_address_of(row % 3, 112 + row / 3), random_row());
        end
        drain();
        close_window();
        variant++;
      end
    end
    check_hit_accounting(bypass);
    kind = descriptor_write ? "descriptor" : "keyframe";
    setting = bypass ? "on" : "off";
    end_test($sformatf("ray to S, %s write to S one to three cycles later, stream to S, bypass %s", kind, setting));
  endtask

  // A descriptor rewrite from one keyframe to five while rays of both descriptors are in flight.
  // Rays of the old descriptor must not leave a single-keyframe pair for rays of the new one.
  task automatic test_count_change();
    int start;
    begin_test();
    bypass_enable = 1'b1;
    for (int gap = 0; gap < 12; gap++) begin
      prepare_instance(52, make_descriptor(FP_ONE, FP_ZERO, 1, 240 + gap), 3);
      start = start_cycle();
      send_ray(start, make_ray(52, 32'h3F00_0000, 600));
      send_key(start + 1 + gap % 3, desc_address_of(52), make_descriptor(FP_ONE, FP_ZERO, 5, 240 + gap));
      for (int r = 1; r < 30; r++) begin
        send_ray(start + (r < 4 ? r : r + gap), make_ray(52, 32'h3F00_0000, 600 + r));
      end
      drain();
    end
    end_test("descriptor rewrite from one keyframe to five with rays of both in flight");
  endtask

  // Two instances in turn must both stay in the slots, so only the first rays miss.
  task automatic test_two_instances();
    int start;
    begin_test();
    bypass_enable = 1'b1;
    prepare_instance(54, make_descriptor(FP_ONE, FP_ZERO, 6, 20), 0);
    prepare_instance(55, make_descriptor(FP_ONE, FP_ZERO, 6, 41), 0);
    mark_window();
    start = start_cycle();
    for (int r = 0; r < 60; r++) begin
      send_ray(start + 3 * r, make_ray(54 + r % 2, 32'h3FC0_0000, 800 + r));
    end
    drain();
    close_window();
    if (window_hits < 56) begin
      fail($sformatf("%0d bypass hits for 60 rays of two instances", window_hits));
    end
    check_hit_accounting(1'b1);
    end_test("two instances in turn both stay in the slots");
  endtask

  // Dispatch back-pressure in every cycle around a write
  task automatic test_stall_around_write(input bit descriptor_write);
    int    start;
    int    write_cycle;
    int    lengths [3];
    string kind;
    begin_test();
    bypass_enable = 1'b1;
    ready_percent = 100;
    lengths = '{1, 2, 5};
    for (int offset = -8; offset <= 16; offset++) begin
      foreach (lengths[l]) begin
        prepare_instance(60, make_descriptor(FP_ONE, FP_ZERO, 12, 200 + offset + 8), 4);
        start = start_cycle();
        for (int r = 0; r < 24; r++) begin
          send_ray(start + r, make_ray(60, 32'h4000_0000 + 32'(r % 2) * 32'h0040_0000, 500 + r));
        end
        write_cycle = start + 6;
        if (descriptor_write) begin
          send_key(write_cycle, desc_address_of(60), make_descriptor(FP_ONE, FP_ZERO, 12, 230 + offset));
        end else begin
          send_key(write_cycle, key_address_of(offset & 1, 202 + offset + 8), random_row());
        end
        ready_low.delete();
        for (int c = 0; c < lengths[l]; c++) begin
          ready_low[write_cycle + offset + c] = 1'b1;
        end
        drain();
        if (last_key_accept != write_cycle) begin
          fail($sformatf("write accepted in cycle %0d, planned %0d", last_key_accept, write_cycle));
        end
      end
    end
    ready_low.delete();
    kind = descriptor_write ? "descriptor" : "keyframe";
    end_test($sformatf("dispatch back-pressure in every cycle around a %s write", kind));
  endtask

  // Both ports at full rate: order, one item a cycle, and the counter events
  task automatic test_ports();
    int start;
    int items_before;
    int cycles_before;
    int ray_events_before;
    int key_events_before;
    int stall_events_before;
    int rays_before;
    int keys_before;
    int stalls_before;
    begin_test();
    items_before = items_into_feeder;
    cycles_before = cycle;
    ray_events_before = ray_events;
    key_events_before = key_events;
    stall_events_before = stall_events;
    rays_before = rays_in;
    keys_before = keys_in;
    stalls_before = stalls_seen;
    ready_percent = 100;
    start = start_cycle();
    for (int r = 0; r < 200; r++) begin
      send_ray(start + r, make_ray(70 + r % 3, {1'b0, 8'($urandom_range(120, 131)), 23'($urandom())}, 700 + r));
      send_key(start + r, (r % 4 == 3) ? desc_address_of(70 + r % 3) : key_address_of(r % 3, $urandom_range(0, 511)),
               (r % 4 == 3) ? make_descriptor(FP_ONE, FP_ZERO, $urandom_range(1, 9), $urandom_range(0, 511)) : random_row());
    end
    drain();
    // 400 items, one a cycle, with a few cycles of fill and drain
    if (items_into_feeder - items_before != 400) begin
      fail($sformatf("%0d items entered the feeder, expected 400", items_into_feeder - items_before));
    end
    if (ray_events - ray_events_before != rays_in - rays_before) begin
      fail($sformatf("%0d ray events for %0d rays", ray_events - ray_events_before, rays_in - rays_before));
    end
    if (key_events - key_events_before != keys_in - keys_before) begin
      fail($sformatf("%0d key events for %0d keys", key_events - key_events_before, keys_in - keys_before));
    end
    if (stall_events - stall_events_before != stalls_seen - stalls_before) begin
      fail($sformatf("%0d stall events for %0d stalled cycles", stall_events - stall_events_before, stalls_seen - stalls_before));
    end
    if (stalls_seen == stalls_before) begin
      fail("both ports at full rate never stalled the ray port");
    end
    end_test("both ports at full rate: order, one item a cycle, counter events");
  endtask

  // Random traffic on a few instances and keyframes, random back-pressure and bypass changes
  task automatic test_random(input int rays);
    int start;
    int at;
    begin_test();
    start = start_cycle();
    for (int instance_slot = 80; instance_slot < 84; instance_slot++) begin
      send_key(start, desc_address_of(instance_slot), make_descriptor(FP_ONE, FP_ZERO, $urandom_range(1, 4), 330 + 2 * (instance_slot - 80)));
    end
    drain();
    ready_percent = 60;
    at = start_cycle();
    for (int r = 0; r < rays; r++) begin
      at += $urandom_range(0, 3);
      send_ray(at, make_ray($urandom_range(80, 83), fp_bits(real'($urandom_range(0, 7)) * 0.5), 2000 + r));
      if ($urandom_range(5) == 0) begin
        if ($urandom_range(3) == 0) begin
          send_key(at + $urandom_range(0, 2), desc_address_of($urandom_range(80, 83)),
                   make_descriptor(FP_ONE, FP_ZERO, $urandom_range(1, 4), $urandom_range(330, 340)));
        end else begin
          send_key(at + $urandom_range(0, 2), key_address_of($urandom_range(0, 2), $urandom_range(330, 344)), random_row());
        end
      end
      if (r % 500 == 499) begin
        drain();
        bypass_enable = !bypass_enable;
        at = start_cycle();
      end
    end
    drain();
    ready_percent = 100;
    bypass_enable = 1'b1;
    end_test($sformatf("random traffic, %0d rays", rays));
  endtask

  // One ray through an idle feeder is offered to dispatch 12 cycles after its acceptance.
  task automatic test_latency();
    begin_test();
    ready_percent = 100;
    for (int r = 0; r < 3; r++) begin
      send_ray(start_cycle(), make_ray(90 + r, FP_ONE, 950 + r));
      drain();
      if (last_latency != 12) begin
        fail($sformatf("ray offered %0d cycles after acceptance", last_latency));
      end
    end
    end_test("latency of one ray through the idle feeder");
  endtask

  // Reset: ports low in reset, slots empty after it, memories kept
  task automatic test_reset();
    int start;
    begin_test();
    prepare_instance(90, make_descriptor(FP_ONE, FP_ZERO, 6, 90), 6);
    if (slot_desc_ready == '0) begin
      fail("no slot was warm before the reset");
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    if (slot_allocated != '0 || slot_desc_ready != '0 || slot_pair_ready != '0) begin
      fail("slots not cleared by the reset");
    end
    start = start_cycle();
    for (int r = 0; r < 10; r++) begin
      send_ray(start + r, make_ray(90, FP_ONE, 900 + r));
    end
    drain();
    end_test("reset clears slots and keeps the memories");
  endtask

  int random_rays;

  initial begin
    scan_en = 1'b0;
    bypass_enable = 1'b1;
    ray_in_valid = 1'b0;
    key_valid = 1'b0;
    ray_in_data = '0;
    key_addr = '0;
    key_data = '0;
    dispatch_ready = 1'b1;
    ready_percent = 100;
    ray_taken = 1'b0;
    key_taken = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    failures = 0;
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;

    test_load();
    test_fields();
    test_time_map();
    test_desc_write_order();
    test_keyframe_write_in_burst();
    test_write_behind_ray(1'b1, 1'b1);
    test_write_behind_ray(1'b0, 1'b1);
    test_write_behind_ray(1'b1, 1'b0);
    test_write_behind_ray(1'b0, 1'b0);
    test_count_change();
    test_two_instances();
    test_stall_around_write(1'b1);
    test_stall_around_write(1'b0);
    test_ports();
    if (!$value$plusargs("random_rays=%d", random_rays)) begin
      random_rays = 3000;
    end
    test_random(random_rays);
    test_latency();
    test_reset();

    // every case of the split and pair must have come up
    $display("cases: nan %0d, infinite %0d, not positive %0d, at last %0d, fraction %0d, integer %0d, below one %0d",
             cover_nan, cover_infinite, cover_not_positive, cover_at_last, cover_fraction, cover_integer, cover_below_one);
    $display("cases: single %0d, odd key %0d, wrap %0d, clamped count %0d; records %0d, bypass hits %0d",
             cover_single, cover_odd_key, cover_wrap, cover_count_clamped, records_checked, hits_seen);
    if (cover_nan == 0 || cover_infinite == 0 || cover_not_positive == 0 || cover_at_last == 0 || cover_fraction == 0
        || cover_integer == 0 || cover_below_one == 0 || cover_single == 0 || cover_odd_key == 0 || cover_wrap == 0
        || cover_count_clamped == 0) begin
      failed++;
      $display("FAIL a case of the split or pair never came up");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("feeder testbench failures");
    end
    $finish;
  end

endmodule
