// Feeder: time map, keyframe pair selection and ray record
//
// Rays and key writes arrive from ingress in acceptance order and move down a twelve-stage
// pipeline that stalls as a whole while dispatch holds off a ray record. A ray reads its
// descriptor in stage 1, computes u = time * scale + offset on one fma32 in stages 4 to 7,
// splits u into the keyframe index and weight in stages 8 and 9, reads keyframes A and B
// from the even and odd banks in stage 10 and is offered to dispatch in stage 12.
// Key writes land through key_writer in stages 1 and 10, and two bypass slots let rays that
// repeat an instance skip the reads without skipping a stage.

module feeder
  import wallaroo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      bypass_enable,

  // items from ingress
  input  logic                      item_valid,
  input  logic                      item_is_key,
  input  logic [255:0]              item_ray_data,
  input  logic [10:0]               item_key_address,
  input  logic [127:0]              item_key_data,
  output logic                      item_ready,

  // ray record to dispatch
  output logic                      dispatch_valid,
  input  logic                      dispatch_ready,
  output logic [RAY_WORDS*32-1:0]   dispatch_record,

  // descriptor macro
  output logic                      desc_read,
  output logic                      desc_write,
  output logic [7:0]                desc_address,
  output logic [127:0]              desc_write_data,
  input  logic [127:0]              desc_read_data,

  // keyframe macros by row, even bank
  output logic [2:0]                even_read,
  output logic [2:0]                even_write,
  output logic [2:0][7:0]           even_address,
  output logic [2:0][127:0]         even_write_data,
  input  logic [2:0][127:0]         even_read_data,

  // keyframe macros by row, odd bank
  output logic [2:0]                odd_read,
  output logic [2:0]                odd_write,
  output logic [2:0][7:0]           odd_address,
  output logic [2:0][127:0]         odd_write_data,
  input  logic [2:0][127:0]         odd_read_data,

  // to key_writer
  output logic                      advance,
  output logic                      desc_stage_key,
  output logic [10:0]               desc_stage_key_address,
  output logic [127:0]              desc_stage_key_data,
  output logic                      keyframe_stage_key,
  output logic [10:0]               keyframe_stage_key_address,
  output logic [127:0]              keyframe_stage_key_data,
  output logic [12:2]               stage_ray,
  output logic [12:2][7:0]          stage_instance,
  output logic [12:11][8:0]         stage_key_a,
  output logic [12:11]              stage_single,
  output logic [1:0]                slot_allocated,
  output logic [1:0]                slot_desc_ready,
  output logic [1:0][7:0]           slot_instance,
  output logic [1:0]                slot_pair_allocated,
  output logic [1:0]                slot_pair_ready,
  output logic [1:0][8:0]           slot_pair_key,
  output logic [1:0]                slot_pair_single,
  output logic [1:0]                slot_desc_allocate,
  output logic [1:0]                slot_pair_allocate,

  // from key_writer
  input  logic                      key_desc_write,
  input  logic [7:0]                key_desc_address,
  input  logic [127:0]              key_desc_data,
  input  logic [2:0]                key_even_write,
  input  logic [2:0]                key_odd_write,
  input  logic [7:0]                key_keyframe_address,
  input  logic [127:0]              key_keyframe_data,
  input  logic [1:0]                slot_clear,
  input  logic [1:0]                pair_clear,
  input  logic [12:2]               fill_cancel,

  // counter event
  output logic                      bypass_hit
);

  // Payload of a stage: origin and direction in 191:0, tag in 215:192, instance in 223:216.
  // A keyframe write item carries {key_addr, key_data} in 138:0 of the same field.
  localparam int PAYLOAD_BITS = 224;
  localparam int DESC_BITS = 83;
  localparam int ROW_BITS = 128;
  localparam logic [1:0] DESCRIPTOR_ROW = 2'd3;

  // stage control
  logic [10:2]             stage_write;
  logic [12:2]             incoming_ray;
  logic [10:2]             incoming_write;
  logic [12:2]             stage_load;
  logic                    stage_clock [2:12];
  logic [6:0]              fresh;

  // stage data
  logic [PAYLOAD_BITS-1:0] stage_payload [2:12];
  logic [PAYLOAD_BITS-1:0] incoming_payload [2:12];
  logic                    stage_fill_ok [2:12];
  logic                    incoming_fill_ok [2:12];

  // stage 1
  logic                    entry_ray;
  logic                    entry_write;
  logic [PAYLOAD_BITS-1:0] entry_payload;
  logic [7:0]              entry_instance;
  logic                    entry_desc_hit;
  logic                    entry_desc_slot;
  logic                    entry_desc_allocate;

  // stages 2 and 3
  logic [31:0]             time_value [2:3];
  logic                    desc_hit [2:3];
  logic                    desc_slot [2:3];
  logic                    desc_fill [2:3];
  logic [31:0]             incoming_time [2:3];
  logic                    incoming_desc_hit [2:3];
  logic                    incoming_desc_slot [2:3];
  logic                    incoming_desc_fill [2:3];
  logic [DESC_BITS-1:0]    desc_hold;
  logic                    desc_hold_clock;
  logic [DESC_BITS-1:0]    desc_fresh;
  logic [DESC_BITS-1:0]    desc_value;
  logic [DESC_BITS-1:0]    slot_desc_data;
  logic                    desc_fill_now;
  logic [9:0]              desc_count;
  logic [8:0]              count_last_entry;
  logic                    single_entry;

  // stages 4 to 9
  logic [31:0]             operand_time;
  logic [31:0]             operand_scale;
  logic [31:0]             operand_offset;
  logic [31:0]             time_map_result;
  logic                    fma_busy;
  logic                    fma_clock;
  logic [8:0]              count_last [4:9];
  logic                    count_single [4:9];
  logic [8:0]              key_base [4:9];
  logic [8:0]              incoming_count_last [4:9];
  logic                    incoming_count_single [4:9];
  logic [8:0]              incoming_key_base [4:9];

  // split, stage 8
  logic                    u_nan;
  logic                    u_not_positive;
  logic                    u_below_one;
  logic                    u_large;
  logic [3:0]              u_exponent_offset;
  logic [8:0]              u_whole;
  logic [22:0]             u_fraction;
  logic                    split_zero;
  logic                    split_below_one;
  logic                    split_large;
  logic [8:0]              split_whole;
  logic [22:0]             split_fraction;
  logic [2:0]              split_group_zero;
  logic [2:0][2:0]         split_group_zeros;
  logic [31:0]             split_u;
  logic [8:0]              split_last_a;
  logic [8:0]              split_last_b;

  // split, stage 9
  logic                    at_last;
  logic [8:0]              whole_a;
  logic [8:0]              whole_b;
  logic [8:0]              base_b;
  logic [1:0]              coarse_zeros;
  logic [2:0]              fine_zeros;
  logic [4:0]              fraction_zeros;
  logic [22:0]             coarse_shifted;
  logic [22:0]             fraction_shifted;
  logic [31:0]             fraction_weight;
  logic [31:0]             weight;
  logic [8:0]              key_a_entry;
  logic [8:0]              key_b_entry;

  // stages 10 to 12
  logic [31:0]             stage_weight [10:12];
  logic [8:0]              key_a [10:12];
  logic                    pair_single [10:12];
  logic [7:0]              even_read_address;
  logic [7:0]              odd_read_address;
  logic                    pair_hit [11:12];
  logic                    pair_slot [11:12];
  logic                    pair_fill [11:12];
  logic [31:0]             incoming_weight [10:12];
  logic [8:0]              incoming_key_a [10:12];
  logic                    incoming_pair_single [10:12];
  logic                    incoming_pair_hit [11:12];
  logic                    incoming_pair_slot [11:12];
  logic                    incoming_pair_fill [11:12];

  // stage 10 lookup
  logic                    owner_present;
  logic                    owner_slot;
  logic                    owner_busy;
  logic                    owner_match;
  logic                    pair_filled_match;
  logic                    pair_hit_now;
  logic                    pair_allocate_now;
  logic                    keyframe_read;

  // stage 12
  logic [ROW_BITS-1:0]     even_hold [3];
  logic [ROW_BITS-1:0]     odd_hold [3];
  logic                    keyframe_hold_clock;
  logic [767:0]            read_rows;
  logic [767:0]            slot_rows;
  logic [ROW_BITS-1:0]     even_row [3];
  logic [ROW_BITS-1:0]     odd_row [3];
  logic [ROW_BITS-1:0]     a_row [3];
  logic [ROW_BITS-1:0]     b_row [3];
  logic                    pair_fill_now;

  // slot lookups
  logic                    desc_present;
  logic                    desc_filled;
  logic                    desc_match_slot;
  logic                    victim_slot;
  logic                    victim_free;

  // stall
  // The whole pipeline, write items included, holds while dispatch refuses a ray.
  assign dispatch_valid = stage_ray[12];
  assign advance = !stage_ray[12] || dispatch_ready;
  assign item_ready = advance;

  // A macro's read data is current in the cycle after the pipeline advanced. One copy of this
  // flag per macro (descriptor, even rows, odd rows) keeps the select fan-out of each near 130.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      fresh <= {7{advance}};
    end
  end

  // stage 1: the ingress head
  // Only keyframe writes go on past stage 1, so the payload takes the key fields for them alone.
  assign entry_ray = item_valid && !item_is_key;
  assign entry_write = item_valid && item_is_key && (item_key_address[10:9] != DESCRIPTOR_ROW);
  assign entry_instance = item_ray_data[231:224];
  assign entry_payload = entry_write ? {{(PAYLOAD_BITS - 139){1'b0}}, item_key_address, item_key_data}
                                     : {entry_instance, item_ray_data[255:232], item_ray_data[191:0]};

  assign desc_stage_key = item_valid && item_is_key;
  assign desc_stage_key_address = item_key_address;
  assign desc_stage_key_data = item_key_data;

  // descriptor lookup and read
  assign entry_desc_hit = bypass_enable && desc_present && desc_filled;
  assign entry_desc_slot = desc_present ? desc_match_slot : victim_slot;
  assign entry_desc_allocate = advance && entry_ray && !desc_present && victim_free;

  assign desc_read = advance && entry_ray && !entry_desc_hit;
  assign desc_write = key_desc_write;
  assign desc_address = item_is_key ? key_desc_address : entry_instance;
  assign desc_write_data = key_desc_data;

  // stage movement
  always_comb begin
    incoming_ray[2] = entry_ray;
    incoming_write[2] = entry_write;
    incoming_payload[2] = entry_payload;
    incoming_fill_ok[2] = 1'b1;
    for (int n = 3; n <= 12; n++) begin
      incoming_ray[n] = stage_ray[n-1];
      incoming_payload[n] = stage_payload[n-1];
      incoming_fill_ok[n] = stage_fill_ok[n-1] && !fill_cancel[n-1];
    end
    for (int n = 3; n <= 10; n++) begin
      incoming_write[n] = stage_write[n-1];
    end
    for (int n = 2; n <= 10; n++) begin
      stage_load[n] = advance && (incoming_ray[n] || incoming_write[n]);
    end
    for (int n = 11; n <= 12; n++) begin
      stage_load[n] = advance && incoming_ray[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_ray <= '0;
      stage_write <= '0;
    end else if (advance) begin
      stage_ray <= incoming_ray;
      stage_write <= incoming_write;
    end
  end

  // Each stage's data is clocked only when an item moves in.
  for (genvar n = 2; n <= 12; n++) begin : g_stage
    logic                    gated_clock;
    logic [PAYLOAD_BITS-1:0] payload_q;
    logic                    fill_ok_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[n]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      payload_q <= incoming_payload[n];
      fill_ok_q <= incoming_fill_ok[n];
    end

    assign stage_clock[n] = gated_clock;
    assign stage_payload[n] = payload_q;
    assign stage_fill_ok[n] = fill_ok_q;
  end

  // stages 2 and 3
  always_comb begin
    incoming_time[2] = item_ray_data[223:192];
    incoming_desc_hit[2] = entry_desc_hit;
    incoming_desc_slot[2] = entry_desc_slot;
    incoming_desc_fill[2] = entry_desc_allocate;
    incoming_time[3] = time_value[2];
    incoming_desc_hit[3] = desc_hit[2];
    incoming_desc_slot[3] = desc_slot[2];
    incoming_desc_fill[3] = desc_fill[2];
  end

  for (genvar n = 2; n <= 3; n++) begin : g_descriptor_stage
    logic [31:0] time_q;
    logic        hit_q;
    logic        slot_q;
    logic        fill_q;

    always_ff @(posedge stage_clock[n]) begin
      time_q <= incoming_time[n];
      hit_q <= incoming_desc_hit[n];
      slot_q <= incoming_desc_slot[n];
      fill_q <= incoming_desc_fill[n];
    end

    assign time_value[n] = time_q;
    assign desc_hit[n] = hit_q;
    assign desc_slot[n] = slot_q;
    assign desc_fill[n] = fill_q;
  end

  // descriptor data, stage 3
  // The macro's read data is current only in the first cycle of a ray in stage 3, because the
  // next ray may read in the cycle this one arrived. The hold register keeps it through a stall.
  clock_gate u_desc_hold_gate (
    .clk        (clk),
    .enable     (fresh[0] && stage_ray[3] && !desc_hit[3]),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (desc_hold_clock)
  );

  always_ff @(posedge desc_hold_clock) begin
    desc_hold <= desc_read_data[DESC_BITS-1:0];
  end

  assign desc_fresh = fresh[0] ? desc_read_data[DESC_BITS-1:0] : desc_hold;
  assign desc_value = desc_hit[3] ? slot_desc_data : desc_fresh;
  assign desc_fill_now = advance && stage_ray[3] && desc_fill[3] && stage_fill_ok[3] && !fill_cancel[3];

  // key count clamped to 1..512, kept as count - 1
  assign desc_count = desc_value[73:64];
  assign single_entry = (desc_count <= 10'd1);
  assign count_last_entry = single_entry ? 9'd0 : (desc_count > 10'd512) ? 9'd511 : 9'(desc_count - 10'd1);

  // fma operands, stage 4
  always_ff @(posedge stage_clock[4]) begin
    operand_time <= time_value[3];
    operand_scale <= desc_value[31:0];
    operand_offset <= desc_value[63:32];
  end

  // descriptor fields, stages 4 to 9
  always_comb begin
    incoming_count_last[4] = count_last_entry;
    incoming_count_single[4] = single_entry;
    incoming_key_base[4] = desc_value[82:74];
    for (int n = 5; n <= 9; n++) begin
      incoming_count_last[n] = count_last[n-1];
      incoming_count_single[n] = count_single[n-1];
      incoming_key_base[n] = key_base[n-1];
    end
  end

  for (genvar n = 4; n <= 9; n++) begin : g_count_stage
    logic [8:0] last_q;
    logic       single_q;
    logic [8:0] base_q;

    always_ff @(posedge stage_clock[n]) begin
      last_q <= incoming_count_last[n];
      single_q <= incoming_count_single[n];
      base_q <= incoming_key_base[n];
    end

    assign count_last[n] = last_q;
    assign count_single[n] = single_q;
    assign key_base[n] = base_q;
  end

  // time map, stages 4 to 7
  // The fma's stages only carry a ray's u while the ray is in stages 4 to 7, so its clock runs
  // only when the pipeline advances with a ray there. Its enable is tied high to drop the
  // load multiplexers, and what it holds outside those cycles is never read.
  assign fma_busy = advance && (|stage_ray[7:4]);

  clock_gate u_fma_gate (
    .clk        (clk),
    .enable     (fma_busy),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (fma_clock)
  );

  fma32 u_time_fma (
    .clk           (fma_clock),
    .enable        (1'b1),
    .a             (operand_time),
    .b             (operand_scale),
    .c             (operand_offset),
    .negate_product(1'b0),
    .negate_addend (1'b0),
    .result        (time_map_result)
  );

  // split, stage 8: classify u and separate its whole and fractional bits
  // For 1 <= u < 512 the exponent offset e is 0..8, the whole part is the top e + 1
  // significand bits and the fraction the 23 - e bits below them. The fraction's leading
  // zeros are counted here within each group of eight bits, and stage 9 combines the groups.
  assign u_nan = (&time_map_result[30:23]) && (|time_map_result[22:0]);
  assign u_not_positive = time_map_result[31] || (time_map_result[30:23] == 8'd0);
  assign u_below_one = time_map_result[30:23] < 8'd127;
  assign u_large = time_map_result[30:23] >= 8'd136;
  assign u_exponent_offset = time_map_result[26:23] + 4'd1;
  assign u_whole = {1'b1, time_map_result[22:15]} >> (4'd8 - u_exponent_offset);
  assign u_fraction = time_map_result[22:0] << u_exponent_offset;

  // leading zeros of a group of eight bits that is not zero
  function automatic logic [2:0] group_leading_zeros(input logic [7:0] group);
    logic [3:0] half;
    logic [1:0] quarter;
    logic [2:0] count;
    count[2] = (group[7:4] == 4'd0);
    half = count[2] ? group[3:0] : group[7:4];
    count[1] = (half[3:2] == 2'd0);
    quarter = count[1] ? half[1:0] : half[3:2];
    count[0] = !quarter[1];
    return count;
  endfunction

  // Groups of {fraction, 1}: bits 23:16, 15:8 and 7:0. The appended one ends the count.
  always_ff @(posedge stage_clock[9]) begin
    split_zero <= u_nan || u_not_positive || count_single[8];
    split_below_one <= u_below_one;
    split_large <= u_large;
    split_whole <= u_whole;
    split_fraction <= u_fraction;
    split_group_zero[2] <= (u_fraction[22:15] == 8'd0);
    split_group_zero[1] <= (u_fraction[14:7] == 8'd0);
    split_group_zero[0] <= (u_fraction[6:0] == 7'd0);
    split_group_zeros[2] <= group_leading_zeros(u_fraction[22:15]);
    split_group_zeros[1] <= group_leading_zeros(u_fraction[14:7]);
    split_group_zeros[0] <= group_leading_zeros({u_fraction[6:0], 1'b1});
    split_u <= time_map_result;
    split_last_a <= key_base[8] + count_last[8] - 9'd1;
    split_last_b <= key_base[8] + count_last[8];
  end

  // split, stage 9: clamp the index, normalize the fraction, form the pair
  // count_single is clear here whenever split_zero is, so count_last is at least 1.
  // The three candidate pairs are summed in parallel with the selection.
  assign at_last = !split_below_one && (split_large || (split_whole >= count_last[9]));
  assign whole_a = key_base[9] + split_whole;
  assign whole_b = key_base[9] + split_whole + 9'd1;
  assign base_b = key_base[9] + 9'd1;

  // normalize by whole groups, then within the group
  always_comb begin
    if (!split_group_zero[2]) begin
      coarse_zeros = 2'd0;
      fine_zeros = split_group_zeros[2];
    end else if (!split_group_zero[1]) begin
      coarse_zeros = 2'd1;
      fine_zeros = split_group_zeros[1];
    end else begin
      coarse_zeros = 2'd2;
      fine_zeros = split_group_zeros[0];
    end
  end

  assign fraction_zeros = {coarse_zeros, fine_zeros};
  assign coarse_shifted = split_fraction << {coarse_zeros, 3'd0};
  assign fraction_shifted = coarse_shifted << fine_zeros;
  assign fraction_weight = (split_group_zero[2] && split_group_zero[1] && split_group_zero[0]) ? FP_ZERO
    : {1'b0, 8'd126 - {3'd0, fraction_zeros}, fraction_shifted[21:0], 1'b0};

  always_comb begin
    if (split_zero) begin
      key_a_entry = key_base[9];
      key_b_entry = base_b;
      weight = FP_ZERO;
    end else if (at_last) begin
      key_a_entry = split_last_a;
      key_b_entry = split_last_b;
      weight = FP_ONE;
    end else if (split_below_one) begin
      key_a_entry = key_base[9];
      key_b_entry = base_b;
      weight = split_u;
    end else begin
      key_a_entry = whole_a;
      key_b_entry = whole_b;
      weight = fraction_weight;
    end
  end

  always_ff @(posedge stage_clock[10]) begin
    even_read_address <= key_b_entry[8:1];
    odd_read_address <= key_a_entry[8:1];
  end

  // pair fields, stages 10 to 12
  always_comb begin
    incoming_weight[10] = weight;
    incoming_key_a[10] = key_a_entry;
    incoming_pair_single[10] = count_single[9];
    for (int n = 11; n <= 12; n++) begin
      incoming_weight[n] = stage_weight[n-1];
      incoming_key_a[n] = key_a[n-1];
      incoming_pair_single[n] = pair_single[n-1];
    end
    incoming_pair_hit[11] = pair_hit_now;
    incoming_pair_slot[11] = owner_slot;
    incoming_pair_fill[11] = pair_allocate_now;
    incoming_pair_hit[12] = pair_hit[11];
    incoming_pair_slot[12] = pair_slot[11];
    incoming_pair_fill[12] = pair_fill[11];
  end

  for (genvar n = 10; n <= 12; n++) begin : g_pair_stage
    logic [31:0] weight_q;
    logic [8:0]  key_a_q;
    logic        single_q;

    always_ff @(posedge stage_clock[n]) begin
      weight_q <= incoming_weight[n];
      key_a_q <= incoming_key_a[n];
      single_q <= incoming_pair_single[n];
    end

    assign stage_weight[n] = weight_q;
    assign key_a[n] = key_a_q;
    assign pair_single[n] = single_q;
  end

  for (genvar n = 11; n <= 12; n++) begin : g_hit_stage
    logic hit_q;
    logic slot_q;
    logic fill_q;

    always_ff @(posedge stage_clock[n]) begin
      hit_q <= incoming_pair_hit[n];
      slot_q <= incoming_pair_slot[n];
      fill_q <= incoming_pair_fill[n];
    end

    assign pair_hit[n] = hit_q;
    assign pair_slot[n] = slot_q;
    assign pair_fill[n] = fill_q;
  end

  // pair lookup and keyframe reads, stage 10
  // For even key_a the even bank holds A, for odd key_a it holds B, and with a single keyframe
  // only the bank that holds A is read.
  assign owner_match = owner_present && !owner_busy;
  assign pair_hit_now = bypass_enable && pair_filled_match;
  assign keyframe_read = advance && stage_ray[10] && !pair_hit_now;
  assign pair_allocate_now = advance && stage_ray[10] && stage_fill_ok[10] && !fill_cancel[10]
    && owner_match && !pair_filled_match && !(entry_desc_allocate && victim_slot == owner_slot);

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      even_read[row] = keyframe_read && (!pair_single[10] || !key_a[10][0]);
      odd_read[row] = keyframe_read && (!pair_single[10] || key_a[10][0]);
      even_address[row] = stage_write[10] ? key_keyframe_address : even_read_address;
      odd_address[row] = stage_write[10] ? key_keyframe_address : odd_read_address;
      even_write_data[row] = key_keyframe_data;
      odd_write_data[row] = key_keyframe_data;
    end
  end

  assign even_write = key_even_write;
  assign odd_write = key_odd_write;

  assign keyframe_stage_key = stage_write[10];
  assign keyframe_stage_key_address = stage_payload[10][138:128];
  assign keyframe_stage_key_data = stage_payload[10][127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else begin
      bypass_hit <= advance && stage_ray[10] && pair_hit_now;
    end
  end

  // keyframe data, stage 12, held through a stall as in stage 3
  clock_gate u_keyframe_hold_gate (
    .clk        (clk),
    .enable     (fresh[1] && stage_ray[12] && !pair_hit[12]),
    .reset      (!rst_n),
    .test_enable(scan_en),
    .gated_clk  (keyframe_hold_clock)
  );

  always_ff @(posedge keyframe_hold_clock) begin
    for (int row = 0; row < 3; row++) begin
      even_hold[row] <= even_read_data[row];
      odd_hold[row] <= odd_read_data[row];
    end
  end

  // Rows as read, even rows 0..2 in 383:0 and odd rows in 767:384, which is also the slot layout.
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      read_rows[ROW_BITS*row +: ROW_BITS] = fresh[1 + row] ? even_read_data[row] : even_hold[row];
      read_rows[384 + ROW_BITS*row +: ROW_BITS] = fresh[4 + row] ? odd_read_data[row] : odd_hold[row];
    end
  end

  assign pair_fill_now = advance && stage_ray[12] && pair_fill[12] && stage_fill_ok[12] && !fill_cancel[12];

  // A and B
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      even_row[row] = pair_hit[12] ? slot_rows[ROW_BITS*row +: ROW_BITS] : read_rows[ROW_BITS*row +: ROW_BITS];
      odd_row[row] = pair_hit[12] ? slot_rows[384 + ROW_BITS*row +: ROW_BITS] : read_rows[384 + ROW_BITS*row +: ROW_BITS];
      a_row[row] = key_a[12][0] ? odd_row[row] : even_row[row];
      b_row[row] = pair_single[12] ? a_row[row] : (key_a[12][0] ? even_row[row] : odd_row[row]);
    end
  end

  // ray record
  always_comb begin
    dispatch_record[31:0] = stage_weight[12];
    dispatch_record[63:32] = {8'd0, stage_payload[12][215:192]};
    for (int element = 0; element < 12; element++) begin
      dispatch_record[32*(2 + 2*element) +: 32] = a_row[element / 4][32*(element % 4) +: 32];
      dispatch_record[32*(3 + 2*element) +: 32] = b_row[element / 4][32*(element % 4) +: 32];
    end
    dispatch_record[32*26 +: 192] = stage_payload[12][191:0];
  end

  // bypass slots
  bypass_slots u_bypass_slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .desc_lookup_instance(entry_instance),
    .desc_present        (desc_present),
    .desc_filled         (desc_filled),
    .desc_match_slot     (desc_match_slot),
    .victim_slot         (victim_slot),
    .victim_free         (victim_free),
    .desc_allocate       (entry_desc_allocate),
    .desc_fill           (desc_fill_now),
    .desc_fill_slot      (desc_slot[3]),
    .desc_fill_data      (desc_fresh),
    .desc_read_slot      (desc_slot[3]),
    .desc_read_data      (slot_desc_data),
    .pair_lookup_instance(stage_payload[10][223:216]),
    .pair_lookup_key     (key_a[10]),
    .pair_owner_present  (owner_present),
    .pair_owner_slot     (owner_slot),
    .pair_owner_busy     (owner_busy),
    .pair_filled_match   (pair_filled_match),
    .pair_allocate       (pair_allocate_now),
    .pair_allocate_single(pair_single[10]),
    .pair_fill           (pair_fill_now),
    .pair_fill_slot      (pair_slot[12]),
    .pair_fill_rows      (read_rows),
    .pair_read_slot      (pair_slot[12]),
    .pair_read_rows      (slot_rows),
    .slot_clear          (slot_clear),
    .pair_clear          (pair_clear),
    .allocated           (slot_allocated),
    .desc_ready          (slot_desc_ready),
    .slot_instance       (slot_instance),
    .pair_allocated      (slot_pair_allocated),
    .pair_ready          (slot_pair_ready),
    .pair_key            (slot_pair_key),
    .pair_single         (slot_pair_single),
    .desc_allocated_now  (slot_desc_allocate),
    .pair_allocated_now  (slot_pair_allocate)
  );

  // state for key_writer
  always_comb begin
    for (int n = 2; n <= 12; n++) begin
      stage_instance[n] = stage_payload[n][223:216];
    end
    for (int n = 11; n <= 12; n++) begin
      stage_key_a[n] = key_a[n];
      stage_single[n] = pair_single[n];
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

  // A record that dispatch refuses stays as it is, which the read data hold registers provide.
  record_held : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    dispatch_valid && !dispatch_ready |=> dispatch_valid && $stable(dispatch_record))
    else $error("feeder: ray record changed while dispatch held it off");
`endif

endmodule
