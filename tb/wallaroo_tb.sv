`timescale 1ns / 1ps

// Self-checking top-level testbench of the instance transform unit
//
// Loops carry unroll_disable, and each run has its own initial block: unrolled and inlined into one
// process, the bench alone took over half an hour to compile in Verilator.
module wallaroo_tb;

  // vector files
  localparam int MAX_OPS = 8192;
  localparam int MAX_RAYS = 8192;
  localparam int KEY_SPACE = 2048;
  localparam logic [7:0] OP_KEY = 8'h01;
  localparam logic [7:0] OP_RAY = 8'h02;
  localparam string CASE_DIRECTORY = "tests/cases";

  // registers
  localparam logic [11:0] ADDR_IDENT = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RAYS_IN = 12'h010;
  localparam logic [11:0] ADDR_RESULTS_OUT = 12'h014;
  localparam logic [11:0] ADDR_KEY_WRITES = 12'h018;
  localparam logic [11:0] ADDR_BYPASS_HITS = 12'h01C;
  localparam logic [11:0] ADDR_SINGULAR = 12'h020;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h024;
  // IDENT[7:0] is the revision, which every new base advances, so the run gives the expected value
  logic [31:0] IDENT_VALUE;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_0003;

  // limits of the specification
  localparam int TILES = 8;
  localparam int LATENCY_LIMIT = 120;
  localparam int TURNAROUND_LIMIT = 80;
  localparam int TILE_INTERVAL = 40;
  localparam int DISPATCH_CYCLES = 4;
  localparam real INTERVAL_LIMIT = 5.0;
  localparam real MIXED_INTERVAL_LIMIT = 5.1;

  // Two counter copies are a four-phase round trip apart, two synchronizer crossings into each clock:
  // at least four hclk and four clk cycles, six hclk cycles at the bench's clock ratio.
  localparam int COPY_SPACING_MIN = 6;
  localparam int COPY_POLLS = 96;

  // A counter read is at most a few hclk cycles old: we allow 16 hclk cycles, 32 clk cycles.
  localparam int COPY_AGE_MAX = 32;

  // Copies read a clear within 18 hclk cycles of the write's data phase (Wallaroo-ITU specification,
  // Counter clear). The specification lets the clear land on the third or fourth clk edge after the
  // write; simulation has no metastability, so it is always the third, and the bench holds it there,
  // which is what shows an event in the clear's own cycle to be counted. Ingress and collect register
  // the events they count, so port events from the second clk edge after the write on count after it.
  localparam int CLEAR_BOUND = 18;
  localparam logic [31:0] COUNT_CLEAR = 32'h0000_0004;
  localparam int CLEAR_FIRST_EVENT = 2;
  localparam int HISTORY = 4096;
  localparam int QUIET_POLLS = 24;
  localparam int BUSY_POLLS = 30;
  localparam int QUIET_SPACING = 121;

  // reset lengths and the cycles a reset needs to reach the ports
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_RESET_GRACE = 5;

  // AHB-Lite codes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] EXPECT_OKAY = 2'd0;
  localparam logic [1:0] EXPECT_ERROR = 2'd1;
  localparam logic [1:0] EXPECT_EITHER = 2'd2;

  // result_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 1.0;
  real hclk_period = 2.0;
  real hclk_phase = 0.37;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic ray_in_valid = 1'b0;
  logic ray_in_ready;
  logic [255:0] ray_in_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [223:0] result_data;
  logic key_valid;
  logic key_ready;
  logic [10:0] key_addr = '0;
  logic [127:0] key_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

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
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hready   (ahb_hready),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    if (error_count >= 20) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and resets

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_phase = 0.13 + 0.17 * (seed % 9);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Each reset is asserted by the sequencer at any time and released by its own clock's process after
  // the set number of edges, so the release lines up with the first transfer offered after it.
  int unsigned core_asserts = 1;
  int unsigned core_releases = 0;
  int unsigned fabric_asserts = 1;
  int unsigned fabric_releases = 0;
  int core_reset_length = CORE_RESET_CYCLES;
  int fabric_reset_length = FABRIC_RESET_CYCLES;

  assign rst_n = (core_asserts == core_releases);
  assign hresetn = (fabric_asserts == fabric_releases);

  // ---------------------------------------------------------------------------
  // Scenario files

  logic [263:0] scenario_ops [MAX_OPS];
  logic [223:0] scenario_results [MAX_RAYS];
  string scenario_name;
  int op_total;
  int ray_total;
  int op_ray [MAX_OPS];
  int ray_op [MAX_RAYS];

  // Segments: segment s holds the rays in ops [segment_ray_start, segment_ray_end) and the key writes
  // that follow them in [segment_ray_end, segment_key_end).
  int segment_total;
  int segment_ray_start [MAX_OPS];
  int segment_ray_end [MAX_OPS];
  int segment_key_end [MAX_OPS];

  function automatic logic is_key_op(input int index);
    return scenario_ops[index][263:256] == OP_KEY;
  endfunction

  function automatic logic [10:0] op_address(input int index);
    return scenario_ops[index][138:128];
  endfunction

  function automatic logic [127:0] op_key_data(input int index);
    return scenario_ops[index][127:0];
  endfunction

  function automatic logic [7:0] op_slot(input int index);
    return scenario_ops[index][231:224];
  endfunction

  task automatic load_scenario(input string name);
    string ops_path;
    string results_path;
    int file;
    int segment;

    scenario_name = name;
    ops_path = {CASE_DIRECTORY, "/", name, ".hex"};
    results_path = {CASE_DIRECTORY, "/", name, "_results.hex"};
    /* verilator unroll_disable */
    foreach (scenario_ops[i]) scenario_ops[i] = '0;
    /* verilator unroll_disable */
    foreach (scenario_results[i]) scenario_results[i] = '1;

    file = $fopen(ops_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", ops_path));
      return;
    end
    $fclose(file);
    file = $fopen(results_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", results_path));
      return;
    end
    $fclose(file);
    $readmemh(ops_path, scenario_ops);
    $readmemh(results_path, scenario_results);

    // operations end at the first empty line of the array
    op_total = 0;
    ray_total = 0;
    while (op_total < MAX_OPS && scenario_ops[op_total][263:256] != 8'h00) begin
      if (scenario_ops[op_total][263:256] == OP_RAY) begin
        op_ray[op_total] = ray_total;
        ray_op[ray_total] = op_total;
        ray_total++;
      end else if (scenario_ops[op_total][263:256] == OP_KEY) begin
        op_ray[op_total] = -1;
      end else begin
        fail($sformatf("%s line %0d: unknown operation %02h", ops_path, op_total, scenario_ops[op_total][263:256]));
        return;
      end
      op_total++;
    end
    if (op_total == MAX_OPS) begin
      fail($sformatf("%s holds more than %0d operations", ops_path, MAX_OPS - 1));
      return;
    end
    /* verilator unroll_disable */
    for (int i = op_total; i < MAX_OPS; i++) begin
      if (scenario_ops[i] !== '0) begin
        fail($sformatf("%s: operation %0d follows an empty one", ops_path, i));
        return;
      end
    end
    /* verilator unroll_disable */
    for (int n = 0; n < ray_total; n++) begin
      if ($isunknown(scenario_results[n]) || scenario_results[n][223:217] != 7'd0) begin
        fail($sformatf("%s: result %0d is missing or malformed", results_path, n));
        return;
      end
    end
    if (ray_total < MAX_RAYS && scenario_results[ray_total] !== '1) begin
      fail($sformatf("%s holds more results than %s has rays (%0d)", results_path, ops_path, ray_total));
      return;
    end

    segment = 0;
    segment_ray_start[0] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < op_total;) begin
      segment_ray_start[segment] = i;
      while (i < op_total && !is_key_op(i)) i++;
      segment_ray_end[segment] = i;
      while (i < op_total && is_key_op(i)) i++;
      segment_key_end[segment] = i;
      segment++;
    end
    segment_total = segment;
    note($sformatf("loaded %s: %0d operations, %0d rays, %0d segments", name, op_total, ray_total, segment_total));
  endtask

  // ---------------------------------------------------------------------------
  // Key memory as the bench has written it

  logic [127:0] shadow_data [KEY_SPACE];
  bit shadow_known [KEY_SPACE];
  int shadow_pending [KEY_SPACE];
  longint shadow_accepted [KEY_SPACE];
  logic [127:0] target_data [KEY_SPACE];
  bit target_known [KEY_SPACE];
  int written_addresses [$];

  initial begin
    /* verilator unroll_disable */
    foreach (shadow_known[a]) begin
      shadow_known[a] = 0;
      shadow_pending[a] = 0;
      shadow_accepted[a] = 0;
    end
  end

  // Descriptor rows ignore index bit 8, so both forms of a descriptor address map to one entry.
  function automatic int key_index(input logic [10:0] address);
    if (address[10:9] == 2'd3) begin
      return int'({2'b11, 1'b0, address[7:0]});
    end
    return int'(address);
  endfunction

  // ---------------------------------------------------------------------------
  // Ray and key traffic

  typedef struct packed {
    logic         is_key;
    logic         pair;
    logic         mark;
    logic [15:0]  gap;
    logic [31:0]  number;
    logic [255:0] ray;
    logic [10:0]  address;
    logic [127:0] data;
    logic [223:0] expected;
  } item_t;

  typedef struct packed {
    logic [223:0] expected;
    logic [31:0]  number;
    logic [63:0]  accepted;
  } expect_t;

  item_t offers [$];
  expect_t expects [$];

  // a marked ray and the marked write behind it record how far apart they were taken
  bit mark_next = 0;
  longint marked_ray_cycle = 0;
  int marked_delays [$];
  int pairs_together = 0;

  longint cycle = 0;
  int idle_left = 0;
  bit head_loaded = 0;
  logic key_offer = 1'b0;
  logic key_pair = 1'b0;
  bit randomize_idle_data = 1;

  // A key write offered with a ray is withheld unless the ray is taken in the same cycle, so the write
  // never overtakes the ray.
  assign key_valid = key_offer && (!key_pair || (ray_in_valid && (ray_in_ready === 1'b1)));

  // core reset state seen by the bench
  int core_low_edges = 0;
  bit core_judged = 0;
  int core_flushes = 0;
  bit ready_seen = 0;
  longint core_release_cycle = 0;

  // counters the unit should hold, since the last core reset
  bit counting = 1;
  int unsigned count_rays = 0;
  int unsigned count_results = 0;
  int unsigned count_keys = 0;
  int unsigned count_singular = 0;
  int unsigned count_stalls = 0;
  int unsigned count_stalls_after_ready = 0;
  int unsigned rays_total = 0;

  // Dispatch sends the n-th ray after a core reset to tile position n mod 8.
  int unsigned rays_since_reset = 0;
  int unsigned results_total = 0;

  // Event counts of every clk cycle, raw: a clear subtracts what the counters held before it from the
  // counts above and adds it to removed, so count + removed never jumps except at a core reset.
  localparam int MODELLED = 6;
  int unsigned removed [MODELLED];
  int unsigned history [HISTORY][MODELLED];
  int clears_taken = 0;

  function automatic int unsigned model_count(input int index);
    case (index)
      0: return count_rays;
      1: return count_results;
      2: return count_keys;
      3: return count_singular;
      4: return count_stalls;
      default: return count_stalls_after_ready;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Bypass slots as the bench can know them
  //
  // The model replays the two slots item by item in acceptance order. That is exact for an item that
  // enters an empty feeder, because every fill of the items before it has landed by the time it looks
  // up, and nothing stalls while at most eight rays are in flight. Such a ray hits at a fixed cycle after
  // its input handshake. Any closer item leaves the slots unknown until the next core reset or until the
  // bench rewrites every descriptor that they might hold, and its own hit is only possible. A pair is
  // known by the ray's time, since two rays of one instance with the same time read the same keyframes.
  localparam int SPACED_GAP = 16;
  localparam int SPACED_IN_FLIGHT = 8;
  localparam int HIT_DELAY = 10;
  localparam int PAIR_NONE = 0;
  localparam int PAIR_READY = 1;
  localparam int PAIR_MAYBE = 2;

  bit slots_known = 1;
  bit slot_held [2];
  logic [7:0] slot_owner [2];
  int slot_pair [2];
  logic [31:0] slot_time [2];
  int least_recent = 0;
  bit slot_suspects [256];
  longint last_item_cycle = -1000;

  // BYPASS_EN and COUNT_EN as the core sees them, and the windows in which either may be changing
  localparam int SWITCH_MARGIN = 4;
  bit bypass_core = 1;
  bit pending_switch = 0;
  longint switch_cycle = 0;
  logic [1:0] switch_value;
  longint unsure_until = -1000;
  logic [1:0] control_written = CONTROL_DEFAULT[1:0];

  // one entry per ray since the last core reset whose keyframe read could have hit
  typedef struct {
    longint earliest;
    longint latest;
    bit possible;
    bit sure;
    bit enabled;
    bit enable_unsure;
  } hit_t;

  hit_t hit_candidates [$];
  int hit_order [$];
  longint hit_clear_cycle = -1;

  function automatic void reset_slots();
    slots_known = 1;
    slot_held = '{0, 0};
    least_recent = 0;
    /* verilator unroll_disable */
    foreach (slot_suspects[i]) slot_suspects[i] = 0;
  endfunction

  // a change of BYPASS_EN or COUNT_EN makes every hit still in flight around it uncertain
  function automatic void enables_unsure(input longint from);
    /* verilator unroll_disable */
    for (int i = hit_candidates.size() - 1; i >= 0; i--) begin
      if (hit_candidates[i].latest >= 0 && hit_candidates[i].latest < from - SWITCH_MARGIN) break;
      hit_candidates[i].enable_unsure = 1;
    end
  endfunction

  // Returns 0 for a miss, 1 for a possible hit and 2 for a certain one, and updates the slots.
  function automatic int slot_ray(input logic [7:0] instance_slot, input logic [31:0] time_value, input bit spaced);
    int held;
    int outcome;
    slot_suspects[instance_slot] = 1;
    if (!spaced) slots_known = 0;
    if (!slots_known) return 1;
    held = -1;
    /* verilator unroll_disable */
    for (int s = 0; s < 2; s++) if (slot_held[s] && slot_owner[s] == instance_slot) held = s;
    if (held < 0) begin
      held = least_recent;
      least_recent = 1 - least_recent;
      slot_held[held] = 1;
      slot_owner[held] = instance_slot;
      slot_pair[held] = PAIR_NONE;
    end
    outcome = 0;
    if (slot_pair[held] == PAIR_READY && slot_time[held] == time_value) outcome = 2;
    else if (slot_pair[held] != PAIR_NONE) outcome = 1;
    slot_pair[held] = PAIR_READY;
    slot_time[held] = time_value;
    return outcome;
  endfunction

  // A descriptor write empties the slot of its instance. A keyframe write may or may not meet a pair,
  // since the bench does not know which keyframes a ray read.
  function automatic void slot_key(input logic [10:0] address, input bit spaced);
    if (!spaced) slots_known = 0;
    if (!slots_known) return;
    /* verilator unroll_disable */
    for (int s = 0; s < 2; s++) begin
      if (address[10:9] == 2'd3 && slot_held[s] && slot_owner[s] == address[7:0]) slot_held[s] = 0;
      else if (address[10:9] != 2'd3 && slot_held[s] && slot_pair[s] == PAIR_READY) slot_pair[s] = PAIR_MAYBE;
    end
  endfunction

  function automatic void hit_ray(input logic [255:0] ray, input bit spaced);
    hit_t entry;
    int outcome;
    outcome = slot_ray(ray[231:224], ray[223:192], spaced);
    entry.earliest = cycle + HIT_DELAY;
    entry.latest = spaced ? cycle + HIT_DELAY : -1;
    entry.possible = (outcome != 0);
    entry.sure = (outcome == 2);
    entry.enabled = bypass_core && counting;
    entry.enable_unsure = pending_switch || cycle <= unsure_until + SWITCH_MARGIN;
    hit_order.push_back(hit_candidates.size());
    hit_candidates.push_back(entry);
  endfunction

  // BYPASS_HITS that a copy read in clk cycle read_cycle may hold, with the last clear first counting
  // events of cycle from (-1: no clear since the core reset)
  function automatic void hit_bounds(input longint from, input longint read_cycle, output int unsigned lower,
                                     output int unsigned upper);
    longint latest;
    lower = 0;
    upper = 0;
    /* verilator unroll_disable */
    foreach (hit_candidates[i]) begin
      latest = hit_candidates[i].latest < 0 ? read_cycle : hit_candidates[i].latest;
      if (hit_candidates[i].possible && (hit_candidates[i].enabled || hit_candidates[i].enable_unsure) &&
          latest >= from && hit_candidates[i].earliest <= read_cycle) upper++;
      if (hit_candidates[i].sure && hit_candidates[i].enabled && !hit_candidates[i].enable_unsure &&
          hit_candidates[i].earliest >= from && latest <= read_cycle - COPY_AGE_MAX) lower++;
    end
  endfunction

  function automatic void set_model_count(input int index, input int unsigned value);
    case (index)
      0: count_rays = value;
      1: count_results = value;
      2: count_keys = value;
      3: count_singular = value;
      4: count_stalls = value;
      default: count_stalls_after_ready = value;
    endcase
  endfunction

  // result port
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int long_stall_permille = 0;
  int long_stall_min = 100;
  int long_stall_max = 400;
  int stall_left = 0;
  bit hold_pending = 0;
  logic [223:0] hold_data;
  longint last_latency = 0;
  bit record_results = 0;
  longint result_cycles [$];
  bit record_inputs = 0;
  longint input_cycles [$];
  longint watchdog_cycles = 200000;

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    /* verilator unroll_disable */
    for (int w = 0; w < 8; w++) value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  function automatic void report_result(input expect_t entry, input logic [223:0] got);
    string fields;
    string names [8];
    names = '{"origin x", "origin y", "origin z", "direction x", "direction y", "direction z", "tag", "flags"};
    fields = "";
    /* verilator unroll_disable */
    for (int w = 0; w < 6; w++) begin
      if (got[32 * w +: 32] !== entry.expected[32 * w +: 32]) begin
        fields = {fields, $sformatf(" %s %08h (expected %08h)", names[w], got[32 * w +: 32], entry.expected[32 * w +: 32])};
      end
    end
    if (got[215:192] !== entry.expected[215:192]) begin
      fields = {fields, $sformatf(" tag %06h (expected %06h)", got[215:192], entry.expected[215:192])};
    end
    if (got[223:216] !== entry.expected[223:216]) begin
      fields = {fields, $sformatf(" singular and reserved %02h (expected %02h)", got[223:216], entry.expected[223:216])};
    end
    fail($sformatf("%s ray %0d (tag %06h, accepted in cycle %0d): result differs:%s", scenario_name, entry.number,
                   entry.expected[215:192], entry.accepted, fields));
  endfunction

  // Everything on clk lives in one process, so that sampling, checking and driving keep one order.
  always @(posedge clk) begin : core_side
    logic ray_taken;
    logic key_taken;
    logic result_taken;
    logic releasing;
    item_t head;
    expect_t entry;
    int index;

    cycle = cycle + 1;
    if (pending_switch && cycle >= switch_cycle) begin
      bypass_core = switch_value[0];
      counting = switch_value[1];
      pending_switch = 0;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    // core reset
    releasing = 1'b0;
    if (rst_n == 1'b0) begin
      core_low_edges++;
      if (core_low_edges == core_reset_length) begin
        core_releases <= core_releases + 1;
        releasing = 1'b1;
        core_release_cycle = cycle;
      end
    end else begin
      core_low_edges = 0;
    end

    ray_taken = ray_in_valid && (ray_in_ready === 1'b1);
    key_taken = key_valid && (key_ready === 1'b1);
    result_taken = core_judged && (result_valid === 1'b1) && result_ready;

    if (core_judged && rst_n == 1'b1) begin
      if ($isunknown(ray_in_ready) || $isunknown(key_ready) || $isunknown(result_valid)) begin
        fail("ray_in_ready, key_ready or result_valid is unknown after reset");
      end
    end

    // handshakes
    if (ray_taken) begin
      head = offers.pop_front();
      if (head.is_key) fail("bench: a ray was taken while a key write led the queue");
      entry.expected = head.expected;
      entry.number = head.number;
      entry.accepted = cycle;
      expects.push_back(entry);
      if (head.mark) marked_ray_cycle = cycle;
      hit_ray(head.ray, cycle - last_item_cycle >= SPACED_GAP && expects.size() <= SPACED_IN_FLIGHT);
      last_item_cycle = cycle;
      head_loaded = 0;
      if (record_inputs) input_cycles.push_back(cycle);
      rays_total++;
      rays_since_reset++;
      if (counting) count_rays++;
    end
    if (key_taken) begin
      head = offers.pop_front();
      if (!head.is_key) fail("bench: a key write was taken while a ray led the queue");
      index = key_index(head.address);
      shadow_pending[index]--;
      shadow_accepted[index] = cycle;
      if (head.mark) marked_delays.push_back(int'(cycle - marked_ray_cycle));
      if (ray_taken) pairs_together++;
      slot_key(head.address, !ray_taken && cycle - last_item_cycle >= SPACED_GAP);
      last_item_cycle = cycle;
      head_loaded = 0;
      if (counting) count_keys++;
    end
    if (rst_n == 1'b1 && ray_in_valid && ray_in_ready === 1'b0) begin
      if (counting) begin
        count_stalls++;
        if (ready_seen) count_stalls_after_ready++;
      end
    end
    if (rst_n == 1'b1 && ray_in_ready === 1'b1) ready_seen = 1;

    // results
    if (result_taken) begin
      if (expects.size() == 0) begin
        fail($sformatf("result with tag %06h came out with no ray in flight", result_data[215:192]));
      end else begin
        entry = expects.pop_front();
        index = hit_order.pop_front();
        if (hit_candidates[index].latest < 0) hit_candidates[index].latest = cycle;
        if (result_data !== entry.expected) report_result(entry, result_data);
        last_latency = cycle - longint'(entry.accepted);
        if (record_results) result_cycles.push_back(cycle);
        results_total++;
        if (counting) begin
          count_results++;
          if (entry.expected[216]) count_singular++;
        end
      end
    end
    if (hold_pending && rst_n == 1'b1) begin
      if (result_valid !== 1'b1) fail("result_valid fell before result_ready took the result");
      else if (result_data !== hold_data) fail("result_data changed while result_valid waited for result_ready");
    end
    hold_pending = core_judged && rst_n == 1'b1 && (result_valid === 1'b1) && !result_ready;
    hold_data = result_data;

    // reset flush: results still handed over before the reset reached the port were checked above
    if (rst_n == 1'b0 && core_low_edges == CORE_RESET_GRACE) begin
      /* verilator unroll_disable */
      foreach (offers[i]) begin
        if (offers[i].is_key) shadow_pending[key_index(offers[i].address)]--;
      end
      offers.delete();
      expects.delete();
      head_loaded = 0;
      idle_left = 0;
      hold_pending = 0;
      ready_seen = 0;
      count_rays = 0;
      count_results = 0;
      count_keys = 0;
      count_singular = 0;
      count_stalls = 0;
      count_stalls_after_ready = 0;
      // a write still on its way may or may not have reached its macro
      /* verilator unroll_disable */
      for (int a = 0; a < KEY_SPACE; a++) begin
        if (shadow_pending[a] != 0 || cycle - shadow_accepted[a] < 200) shadow_known[a] = 0;
        shadow_pending[a] = 0;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < MODELLED; k++) removed[k] = 0;
      clears_taken = 0;
      rays_since_reset = 0;
      reset_slots();
      hit_candidates.delete();
      hit_order.delete();
      hit_clear_cycle = -1;
      core_judged = 1;
      core_flushes++;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < MODELLED; k++) history[int'(cycle % HISTORY)][k] = model_count(k) + removed[k];
    if (rst_n == 1'b0 && core_low_edges > CORE_RESET_GRACE && core_judged) begin
      if (ray_in_ready !== 1'b0 || key_ready !== 1'b0 || result_valid !== 1'b0) begin
        fail($sformatf("ray_in_ready %b, key_ready %b, result_valid %b while the core is in reset", ray_in_ready,
                       key_ready, result_valid));
      end
    end

    // next offer
    ray_in_valid <= 1'b0;
    key_offer <= 1'b0;
    key_pair <= 1'b0;
    if (randomize_idle_data) begin
      ray_in_data <= random_bits();
      key_addr <= 11'($urandom);
      key_data <= random_bits();
    end
    if ((rst_n == 1'b1 || releasing) && core_judged && offers.size() > 0) begin
      if (!head_loaded) begin
        idle_left = offers[0].pair ? 0 : int'(offers[0].gap);
        head_loaded = 1;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else if (!offers[0].is_key) begin
        ray_in_valid <= 1'b1;
        ray_in_data <= offers[0].ray;
        if (offers.size() > 1 && offers[1].is_key && offers[1].pair) begin
          key_offer <= 1'b1;
          key_pair <= 1'b1;
          key_addr <= offers[1].address;
          key_data <= offers[1].data;
        end
      end else begin
        key_offer <= 1'b1;
        key_addr <= offers[0].address;
        key_data <= offers[0].data;
      end
    end

    // result_ready
    case (ready_mode)
      READY_ALWAYS: result_ready <= 1'b1;
      READY_LOW: result_ready <= 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          result_ready <= 1'b0;
        end else if (long_stall_permille > 0 && $urandom_range(999) < long_stall_permille) begin
          stall_left = $urandom_range(long_stall_max, long_stall_min);
          result_ready <= 1'b0;
        end else begin
          result_ready <= ($urandom_range(99) < ready_percent);
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Traffic helpers

  task automatic queue_ray(input int number, input int gap);
    item_t item;
    item = '0;
    item.is_key = 1'b0;
    item.mark = mark_next;
    mark_next = 0;
    item.gap = 16'(gap);
    item.number = number;
    item.ray = scenario_ops[ray_op[number]][255:0];
    item.expected = scenario_results[number];
    offers.push_back(item);
  endtask

  task automatic queue_key(input logic [10:0] address, input logic [127:0] data, input int gap, input bit pair);
    item_t item;
    int index;
    item = '0;
    item.is_key = 1'b1;
    item.mark = mark_next;
    mark_next = 0;
    item.pair = pair;
    item.gap = 16'(gap);
    item.address = address;
    item.data = data;
    offers.push_back(item);
    index = key_index(address);
    if (!shadow_known[index]) written_addresses.push_back(index);
    shadow_data[index] = data;
    shadow_known[index] = 1;
    shadow_pending[index]++;
  endtask

  // A key write may pair with the ray before it, which the ordering rule puts first.
  task automatic queue_op(input int index, input int gap, input bit pair);
    if (is_key_op(index)) begin
      queue_key(op_address(index), op_key_data(index), gap, pair && index > 0 && !is_key_op(index - 1));
    end else begin
      queue_ray(op_ray[index], gap);
    end
  endtask

  function automatic int random_gap(input int zero_percent, input int short_max, input int long_max);
    int roll;
    roll = $urandom_range(99);
    if (roll < zero_percent) return 0;
    if (roll < zero_percent + (100 - zero_percent) * 3 / 4) return $urandom_range(short_max, 1);
    return $urandom_range(long_max, short_max);
  endfunction

  task automatic play(input int first, input int last, input int zero_percent, input int long_max,
                      input int pair_percent);
    /* verilator unroll_disable */
    for (int i = first; i < last; i++) begin
      queue_op(i, random_gap(zero_percent, 3, long_max), $urandom_range(99) < pair_percent);
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_drained(input string label, input int timeout);
    int waited;
    waited = 0;
    while (offers.size() != 0 || expects.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d operations not taken and %0d results missing after %0d cycles", label, offers.size(),
                       expects.size(), timeout));
        return;
      end
    end
  endtask

  // Memories back to the state in which the rays of a segment were generated. Addresses that the
  // scenario had not written by then are left alone, because no ray of the segment reads them.
  task automatic restore_segment(input int segment);
    int limit;
    limit = segment_ray_start[segment];
    /* verilator unroll_disable */
    foreach (target_known[a]) target_known[a] = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < limit; i++) begin
      if (is_key_op(i)) begin
        target_data[key_index(op_address(i))] = op_key_data(i);
        target_known[key_index(op_address(i))] = 1;
      end
    end
    /* verilator unroll_disable */
    for (int a = 0; a < KEY_SPACE; a++) begin
      if (target_known[a] && (!shadow_known[a] || shadow_data[a] !== target_data[a])) begin
        queue_key(11'(a), target_data[a], 0, 0);
      end
    end
  endtask

  function automatic int segment_rays(input int segment);
    return segment_ray_end[segment] - segment_ray_start[segment];
  endfunction

  function automatic int segment_ray(input int segment, input int unsigned pick);
    return op_ray[segment_ray_start[segment] + int'(pick % segment_rays(segment))];
  endfunction

  function automatic int largest_segment();
    int best;
    best = 0;
    /* verilator unroll_disable */
    for (int s = 1; s < segment_total; s++) begin
      if (segment_rays(s) > segment_rays(best)) best = s;
    end
    return best;
  endfunction

  // tile positions in dispatch order
  function automatic int next_position();
    return int'(rays_since_reset % TILES);
  endfunction

  function automatic string position_name(input int position);
    return $sformatf("%s%0d", position % 2 ? "e" : "w", position / 2);
  endfunction

  // A write that restores what a memory already holds changes no result but still clears bypass slots.
  task automatic queue_refresh(input int gap, input bit pair);
    int index;
    index = written_addresses[$urandom_range(written_addresses.size() - 1)];
    if (shadow_known[index]) queue_key(11'(index), shadow_data[index], gap, pair);
  endtask

  task automatic wait_core_ready(input string label);
    int waited;
    waited = 0;
    while (!(rst_n == 1'b1 && core_judged && ray_in_ready === 1'b1 && key_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: ray_in_ready and key_ready still low %0d cycles after reset", label, waited));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the bus that inserts wait states

  typedef struct packed {
    logic        other;
    logic        idle;
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  other_waits;
    logic [1:0]  expect_response;
    logic        allow_waits;
    logic [31:0] read_mask;
    logic [31:0] read_value;
  } transfer_t;

  typedef struct packed {
    logic        aborted;
    logic        error;
    logic [31:0] rdata;
    logic [15:0] waits;
    logic [31:0] stalls_then;
    logic [63:0] cycle_then;
    logic [63:0] hcycle_then;
  } response_t;

  transfer_t ahb_pending [$];
  response_t ahb_responses [$];
  int ahb_expected = 0;

  logic address_valid = 1'b0;
  transfer_t address_phase;
  logic [1:0] data_owner = 2'd0;
  transfer_t data_phase;
  int data_waits = 0;
  int data_error_cycles = 0;
  logic data_last_error = 1'b0;
  int other_left = 0;
  logic other_ready = 1'b1;
  int fabric_low_edges = 0;
  bit fabric_judged = 0;
  int fabric_flushes = 0;
  longint hcycle = 0;

  assign ahb_hready = (data_owner == 2'd1) ? ahb_hreadyout : ((data_owner == 2'd2) ? other_ready : 1'b1);

  function automatic string transfer_text(input transfer_t t);
    string kind;
    kind = "read";
    if (t.write) kind = "write";
    return $sformatf("%s of %03h (size %0d)", kind, t.address, t.size);
  endfunction

  function automatic void drive_address(input logic valid, input transfer_t t);
    if (valid && !t.idle) begin
      ahb_hsel <= !t.other;
      ahb_haddr <= t.address;
      ahb_htrans <= HTRANS_NONSEQ;
      ahb_hwrite <= t.write;
      ahb_hsize <= t.size;
    end else begin
      ahb_hsel <= valid && t.idle;
      ahb_haddr <= 12'($urandom);
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'd2;
    end
  endfunction

  function automatic void abort_transfer(input transfer_t t);
    response_t response;
    if (!t.other && !t.idle) begin
      response = '0;
      response.aborted = 1'b1;
      ahb_responses.push_back(response);
    end
  endfunction

  function automatic void finish_data_phase();
    response_t response;
    logic error;
    error = (ahb_hresp === 1'b1);
    if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp unknown at the end of %s", transfer_text(data_phase)));
    if (data_phase.idle) begin
      if (error || data_waits != 0) fail("an IDLE transfer got a wait state or an ERROR response");
      return;
    end
    if (error) begin
      if (data_phase.expect_response == EXPECT_OKAY) fail($sformatf("ERROR response to %s", transfer_text(data_phase)));
      if (data_error_cycles != 1 || !data_last_error) begin
        fail($sformatf("ERROR response to %s is not two cycles with ahb_hreadyout low in the first",
                       transfer_text(data_phase)));
      end
      if (!data_phase.allow_waits && data_waits != 1) begin
        fail($sformatf("ERROR response to %s took %0d wait states", transfer_text(data_phase), data_waits));
      end
    end else begin
      if (data_phase.expect_response == EXPECT_ERROR) begin
        fail($sformatf("OKAY response to %s, ERROR expected", transfer_text(data_phase)));
      end
      if (data_error_cycles != 0) fail($sformatf("ahb_hresp high in a wait state of %s", transfer_text(data_phase)));
      if (!data_phase.allow_waits && data_waits != 0) begin
        fail($sformatf("%s took %0d wait states", transfer_text(data_phase), data_waits));
      end
      if (!data_phase.write) begin
        if ($isunknown(ahb_hrdata)) begin
          fail($sformatf("ahb_hrdata unknown for %s", transfer_text(data_phase)));
        end else if (((ahb_hrdata ^ data_phase.read_value) & data_phase.read_mask) != 0) begin
          fail($sformatf("%s returned %08h, expected %08h under mask %08h", transfer_text(data_phase), ahb_hrdata,
                         data_phase.read_value, data_phase.read_mask));
        end
      end
    end
    if (!error && data_phase.write && data_phase.address == ADDR_CONTROL) begin
      pending_switch = 1;
      switch_cycle = cycle + CLEAR_FIRST_EVENT;
      switch_value = data_phase.wdata[1:0];
      if (data_phase.wdata[1:0] != control_written) begin
        enables_unsure(cycle);
        if (switch_cycle > unsure_until) unsure_until = switch_cycle;
      end
      control_written = data_phase.wdata[1:0];
    end
    response.aborted = 1'b0;
    response.error = error;
    response.rdata = ahb_hrdata;
    response.waits = 16'(data_waits);
    response.stalls_then = count_stalls;
    response.cycle_then = 64'(cycle);
    response.hcycle_then = 64'(hcycle);
    ahb_responses.push_back(response);
  endfunction

  always @(posedge hclk) begin : fabric_side
    logic ready_now;

    hcycle = hcycle + 1;
    if (hresetn == 1'b0) begin
      fabric_low_edges++;
      if (fabric_low_edges == 2) begin
        if (address_valid) abort_transfer(address_phase);
        if (data_owner == 2'd1) abort_transfer(data_phase);
        /* verilator unroll_disable */
        foreach (ahb_pending[i]) abort_transfer(ahb_pending[i]);
        ahb_pending.delete();
        address_valid = 1'b0;
        data_owner = 2'd0;
        other_ready <= 1'b1;
        drive_address(1'b0, address_phase);
        fabric_judged = 1;
        fabric_flushes++;
        // CONTROL returns to 0x3, which the core sees some cycles after the reset ends
        if (control_written != CONTROL_DEFAULT[1:0]) begin
          enables_unsure(cycle - 8);
          unsure_until = cycle + 4 * fabric_reset_length + 16;
        end
        control_written = CONTROL_DEFAULT[1:0];
        bypass_core = 1;
      end
      if (fabric_low_edges == fabric_reset_length) begin
        // the first transfer after the reset is offered in the cycle in which hresetn rises
        fabric_releases <= fabric_releases + 1;
        if (ahb_pending.size() > 0) begin
          address_phase = ahb_pending.pop_front();
          address_valid = 1'b1;
        end
        drive_address(address_valid, address_phase);
      end
    end else if (fabric_judged) begin
      fabric_low_edges = 0;
      ready_now = (ahb_hready === 1'b1);
      if (data_owner == 2'd1) begin
        if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout unknown in a data phase");
        if (ready_now) begin
          finish_data_phase();
        end else begin
          data_waits++;
          data_last_error = (ahb_hresp === 1'b1);
          if (ahb_hresp === 1'b1) data_error_cycles++;
          if (data_waits > 64) begin
            fail($sformatf("%s held for 64 cycles", transfer_text(data_phase)));
            data_owner = 2'd0;
            ahb_responses.push_back('0);
          end
        end
      end
      if (ready_now) begin
        data_owner = 2'd0;
        if (address_valid) begin
          data_phase = address_phase;
          data_owner = address_phase.other ? 2'd2 : 2'd1;
          data_waits = 0;
          data_error_cycles = 0;
          data_last_error = 1'b0;
          ahb_hwdata <= address_phase.wdata;
          if (address_phase.other) begin
            other_left = int'(address_phase.other_waits);
            other_ready <= (other_left == 0);
          end
        end else begin
          ahb_hwdata <= $urandom;
        end
        address_valid = 1'b0;
        if (ahb_pending.size() > 0) begin
          address_phase = ahb_pending.pop_front();
          address_valid = 1'b1;
        end
        drive_address(address_valid, address_phase);
      end else if (data_owner == 2'd2) begin
        other_left--;
        other_ready <= (other_left <= 0);
      end
    end
  end

  // transfer builders
  function automatic transfer_t ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                                             input logic [1:0] expect_response);
    transfer_t t;
    t = '0;
    t.address = address;
    t.write = write;
    t.size = 3'd2;
    t.wdata = wdata;
    t.expect_response = expect_response;
    return t;
  endfunction

  function automatic transfer_t other_transfer(input int waits);
    transfer_t t;
    t = '0;
    t.other = 1'b1;
    t.address = ADDR_CONTROL;
    t.write = 1'b1;
    t.size = 3'd2;
    t.wdata = 32'h0;
    t.other_waits = 8'(waits);
    return t;
  endfunction

  function automatic transfer_t idle_transfer();
    transfer_t t;
    t = '0;
    t.idle = 1'b1;
    return t;
  endfunction

  task automatic ahb_push(input transfer_t t);
    if (!t.other && !t.idle) ahb_expected++;
    ahb_pending.push_back(t);
  endtask

  task automatic ahb_wait(input string label);
    int waited;
    waited = 0;
    while (ahb_responses.size() < ahb_expected) begin
      @(posedge hclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: AHB transfers not finished", label));
        return;
      end
    end
  endtask

  task automatic ahb_begin();
    @(negedge hclk);
    ahb_responses.delete();
    ahb_expected = 0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_begin();
    ahb_push(ahb_transfer(address, 1'b0, 32'h0, EXPECT_EITHER));
    ahb_wait($sformatf("read of %03h", address));
    data = ahb_responses[0].rdata;
    error = ahb_responses[0].error;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expect_response);
    ahb_begin();
    ahb_push(ahb_transfer(address, 1'b1, value, expect_response));
    ahb_wait($sformatf("write of %03h", address));
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                           input string label);
    transfer_t t;
    ahb_begin();
    t = ahb_transfer(address, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = value;
    t.read_mask = mask;
    ahb_push(t);
    ahb_wait(label);
  endtask

  function automatic logic [11:0] unmapped_address();
    logic [11:0] address;
    do begin
      address = {12'($urandom_range(4095)) & 12'hFFC};
    end while (address <= ADDR_STATUS || (address >= ADDR_RAYS_IN && address <= ADDR_STALL_CYCLES));
    return address;
  endfunction

  // ---------------------------------------------------------------------------
  // Register checks

  task automatic set_control(input logic [31:0] value);
    ahb_write(ADDR_CONTROL, value, EXPECT_OKAY);
    hclk_cycles(8);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_read(address, value, error);
    if (error) fail($sformatf("ERROR response reading %03h", address));
  endtask

  // Counter reads follow the copy across the clocks, so they wait for the traffic to settle first.
  task automatic check_counters(input string label, input bit stalls_exact, input int hits_expected);
    logic [11:0] addresses [6];
    logic [31:0] rays;
    logic [31:0] results;
    logic [31:0] keys;
    logic [31:0] singular;
    logic [31:0] stalls;
    logic [31:0] hits;
    int unsigned hits_lower;
    int unsigned hits_upper;
    addresses = '{ADDR_RAYS_IN, ADDR_RESULTS_OUT, ADDR_KEY_WRITES, ADDR_SINGULAR, ADDR_STALL_CYCLES, ADDR_BYPASS_HITS};
    clk_cycles(40);
    hclk_cycles(12);
    ahb_begin();
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) ahb_push(ahb_transfer(addresses[i], 1'b0, 32'h0, EXPECT_OKAY));
    ahb_wait(label);
    rays = ahb_responses[0].rdata;
    results = ahb_responses[1].rdata;
    keys = ahb_responses[2].rdata;
    singular = ahb_responses[3].rdata;
    stalls = ahb_responses[4].rdata;
    hits = ahb_responses[5].rdata;
    hit_bounds(hit_clear_cycle, longint'(ahb_responses[5].cycle_then), hits_lower, hits_upper);
    if (hits_expected >= 0) begin
      hits_lower = int'(hits_expected);
      hits_upper = int'(hits_expected);
    end
    if (rays != count_rays || results != count_results || keys != count_keys || singular != count_singular ||
        (stalls_exact && stalls != count_stalls) ||
        (!stalls_exact && (stalls < count_stalls_after_ready || stalls > count_stalls)) ||
        hits < hits_lower || hits > hits_upper) begin
      fail({$sformatf("%s: RAYS_IN %0d, RESULTS_OUT %0d, KEY_WRITES %0d, SINGULAR %0d, STALL_CYCLES %0d, BYPASS_HITS %0d",
                      label, rays, results, keys, singular, stalls, hits),
            $sformatf("; expected %0d, %0d, %0d, %0d, %0d to %0d, and %0d to %0d", count_rays, count_results,
                      count_keys, count_singular, stalls_exact ? count_stalls : count_stalls_after_ready, count_stalls,
                      hits_lower, hits_upper)});
    end
    note($sformatf("%s: counters rays %0d, results %0d, keys %0d, singular %0d, stalls %0d, hits %0d (%0d to %0d)",
                   label, count_rays, count_results, count_keys, count_singular, count_stalls, hits, hits_lower,
                   hits_upper));
  endtask

  // Every descriptor that the slots might hold is written again with what it holds, spaced out, which
  // leaves both slots empty and the model exact again.
  task automatic flush_slots();
    int index;
    bit complete;
    complete = 1;
    wait_drained("slot flush", 4000);
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      if (slot_suspects[i]) begin
        index = key_index({2'b11, 1'b0, 8'(i)});
        if (shadow_known[index]) queue_key(11'(index), shadow_data[index], SPACED_GAP, 0);
        else complete = 0;
      end
    end
    wait_drained("slot flush", 20000);
    clk_cycles(SPACED_GAP);
    // with both slots empty it no longer matters which one is the least recent
    if (complete) reset_slots();
  endtask

  // fails where the model is not exact although the traffic was chosen to make it so
  task automatic expect_exact_hits(input string label);
    int unsigned lower;
    int unsigned upper;
    clk_cycles(COPY_AGE_MAX);
    hit_bounds(hit_clear_cycle, cycle, lower, upper);
    if (!slots_known || lower != upper) fail($sformatf("bench: %s: the hit model gives %0d to %0d", label, lower, upper));
  endtask

  // the last read, of BYPASS_HITS, against the model
  function automatic void check_hits_value(input logic [31:0] value, input string label);
    int unsigned lower;
    int unsigned upper;
    hit_bounds(hit_clear_cycle, longint'(ahb_responses[0].cycle_then), lower, upper);
    if (value < lower || value > upper) fail($sformatf("%s: BYPASS_HITS %0d, expected %0d to %0d", label, value, lower, upper));
  endfunction

  // Spaced repeats of rays of up to four instances in turn, so that both slots are allocated, filled and
  // replaced while the model is exact. The hits of the rotation must be exactly the model's.
  task automatic spaced_rotation(input string label);
    int pool;
    int best;
    int picks [$];
    bit seen [256];
    logic [31:0] earlier;
    logic [31:0] later;
    int unsigned lower_before;
    int unsigned upper_before;
    int unsigned lower_after;
    int unsigned upper_after;
    // the segment with rays of the most instances
    pool = 0;
    best = 0;
    /* verilator unroll_disable */
    for (int segment = 0; segment < segment_total; segment++) begin
      /* verilator unroll_disable */
      foreach (seen[i]) seen[i] = 0;
      picks.delete();
      /* verilator unroll_disable */
      for (int i = segment_ray_start[segment]; i < segment_ray_end[segment] && picks.size() < 4; i++) begin
        if (!seen[op_slot(i)]) begin
          seen[op_slot(i)] = 1;
          picks.push_back(op_ray[i]);
        end
      end
      if (picks.size() > best) begin
        best = picks.size();
        pool = segment;
      end
    end
    /* verilator unroll_disable */
    foreach (seen[i]) seen[i] = 0;
    picks.delete();
    /* verilator unroll_disable */
    for (int i = segment_ray_start[pool]; i < segment_ray_end[pool] && picks.size() < 4; i++) begin
      if (!seen[op_slot(i)]) begin
        seen[op_slot(i)] = 1;
        picks.push_back(op_ray[i]);
      end
    end
    restore_segment(pool);
    if (picks.size() < 3) begin
      fail($sformatf("bench: %s: segment %0d has rays of %0d instances, three are needed", label, pool, picks.size()));
      return;
    end
    flush_slots();
    clk_cycles(COPY_AGE_MAX);
    read_register(ADDR_BYPASS_HITS, earlier);
    hit_bounds(hit_clear_cycle, cycle, lower_before, upper_before);
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      foreach (picks[k]) begin
        /* verilator unroll_disable */
        for (int n = 0; n < 3; n++) queue_ray(picks[k], SPACED_GAP);
      end
    end
    wait_drained(label, 8000);
    clk_cycles(40);
    hclk_cycles(12);
    read_register(ADDR_BYPASS_HITS, later);
    hit_bounds(hit_clear_cycle, cycle - COPY_AGE_MAX, lower_after, upper_after);
    if (!slots_known || lower_after - lower_before != upper_after - upper_before) begin
      fail($sformatf("bench: %s: the hit model is not exact", label));
    end else if (later - earlier != lower_after - lower_before) begin
      fail($sformatf("%s: %0d hits over %0d instances in turn, expected %0d", label, later - earlier, picks.size(),
                     lower_after - lower_before));
    end
  endtask

  // The slot of the ray is cleared by rewriting its descriptor, then the ray is sent again and again with
  // room for each fill to land: the first is a miss and every later one a keyframe hit.
  task automatic bypass_probe(input int number, input int repeats, input bit enabled);
    logic [31:0] earlier;
    logic [31:0] later;
    int index;
    index = key_index({2'b11, 1'b0, scenario_ops[ray_op[number]][231:224]});
    if (!shadow_known[index]) begin
      fail($sformatf("bypass probe: descriptor of slot %0d unknown", index & 255));
      return;
    end
    flush_slots();
    clk_cycles(30);
    read_register(ADDR_BYPASS_HITS, earlier);
    check_hits_value(earlier, "bypass probe, before");
    queue_key(11'(index), shadow_data[index], 0, 0);
    /* verilator unroll_disable */
    for (int n = 0; n < repeats; n++) queue_ray(number, 24);
    wait_drained("bypass probe", 4000);
    clk_cycles(40);
    hclk_cycles(12);
    read_register(ADDR_BYPASS_HITS, later);
    check_hits_value(later, "bypass probe, after");
    if (!slots_known) fail("bench: the bypass probe left the slot model unknown");
    if (later - earlier != (enabled ? repeats - 1 : 0)) begin
      fail($sformatf("bypass probe with BYPASS_EN %0d: %0d hits for %0d spaced repeats of %s ray %0d, expected %0d",
                     enabled, later - earlier, repeats, scenario_name, number, enabled ? repeats - 1 : 0));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_core_reset(input int length);
    core_reset_length = length;
    core_asserts++;
  endtask

  task automatic assert_fabric_reset(input int length);
    fabric_reset_length = length;
    fabric_asserts++;
  endtask

  // waits until the bench has dropped the traffic of the core reset in progress
  task automatic wait_core_flush(input int flushes);
    while (core_flushes < flushes) @(posedge clk);
  endtask

  task automatic wait_fabric_flush(input int flushes);
    while (fabric_flushes < flushes) @(posedge hclk);
  endtask

  task automatic start_run();
    wait_core_flush(1);
    wait_fabric_flush(1);
    wait_core_ready("first reset");
    while (!hresetn) @(posedge hclk);
    hclk_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int first_ray;
    int worst;
    int count;
    int first;
    int last;
    real interval;

    load_scenario("workload");
    randomize_idle_data = 0;
    ready_mode = READY_ALWAYS;
    first_ray = 0;
    while (first_ray < op_total && is_key_op(first_ray)) first_ray++;
    play(0, first_ray, 100, 0, 0);
    wait_drained("workload keys", 4000);
    clk_cycles(20);

    // one ray alone to each tile position in turn
    worst = 0;
    /* verilator unroll_disable */
    for (int position = 0; position < TILES; position++) begin
      if (next_position() != position) fail($sformatf("bench: single ray meant for %s goes to %s",
                                                      position_name(position), position_name(next_position())));
      queue_op(first_ray, 0, 0);
      wait_drained("workload single ray", 2000);
      $display("FIGURE latency_%s_cycles %0d", position_name(position), last_latency);
      if (last_latency > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles to %s, the limit is %0d", last_latency, position_name(position),
                       LATENCY_LIMIT));
      end
      if (last_latency > worst) worst = int'(last_latency);
      clk_cycles(10);
    end
    $display("FIGURE latency_cycles %0d", worst);

    // sustained stream with the result port always ready
    result_cycles.delete();
    record_results = 1;
    play(first_ray + 1, op_total, 100, 0, 0);
    wait_drained("workload stream", 20000);
    record_results = 0;
    count = result_cycles.size();
    if (count < 64) begin
      fail($sformatf("workload stream of %0d results is too short to measure", count));
      return;
    end
    first = count / 4;
    last = (3 * count) / 4;
    interval = real'(result_cycles[last] - result_cycles[first]) / real'(last - first);
    $display("FIGURE ray_interval_cycles %0.3f", interval);
    if (interval > INTERVAL_LIMIT) begin
      fail($sformatf("ray interval %0.3f cycles, the limit is %0.1f", interval, INTERVAL_LIMIT));
    end
    check_counters("workload", 1, -1);
  endtask

  task automatic run_basic();
    int pool;
    int accepted;

    load_scenario("basic");

    // random gaps and pairs, random result_ready with long stalls
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    long_stall_permille = 8;
    long_stall_min = 100;
    long_stall_max = 500;
    play(0, op_total, 50, 30, 30);
    wait_drained("basic", 40000);
    check_counters("basic", 1, -1);

    // a long stall of the result port fills every buffer, and ray_in_ready must fall
    pool = largest_segment();
    ready_mode = READY_LOW;
    clk_cycles(2);
    accepted = int'(rays_total);
    /* verilator unroll_disable */
    for (int n = 0; n < 80; n++) queue_ray(segment_ray(pool, n), 0);
    clk_cycles(800);
    if (ray_in_ready !== 1'b0) fail("ray_in_ready still high after 800 cycles with result_ready low");
    note($sformatf("%0d rays taken while results were held", int'(rays_total) - accepted));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    long_stall_permille = 0;
    wait_drained("basic after the long stall", 20000);

    // result_ready toggling at random under a dense stream
    /* verilator unroll_disable */
    for (int n = 0; n < 120; n++) queue_ray(segment_ray(pool, $urandom), 0);
    wait_drained("basic dense", 20000);
    ready_mode = READY_ALWAYS;
    check_counters("basic end", 1, -1);
  endtask

  // One boundary of the ordering scenario: a ray of segment s, the writes that end s accepted `delay`
  // cycles after it (0: in the same cycle), then a stream of rays of segment s + 1.
  task automatic ordering_case(input int segment, input int delay, input bit back_pressure);
    int chosen;
    int next_first;
    restore_segment(segment);
    next_first = segment_ray_start[segment + 1];
    chosen = segment_ray_end[segment] - 1;
    /* verilator unroll_disable */
    for (int i = segment_ray_start[segment]; i < segment_ray_end[segment]; i++) begin
      if (op_slot(i) == op_slot(next_first)) chosen = i;
    end
    if (back_pressure) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) queue_ray(segment_ray(segment, $urandom), 0);
      mark_next = 1;
      queue_ray(op_ray[chosen], 0);
    end else begin
      mark_next = 1;
      queue_ray(op_ray[chosen], 6);
    end
    /* verilator unroll_disable */
    for (int i = segment_ray_end[segment]; i < segment_key_end[segment]; i++) begin
      mark_next = (i == segment_ray_end[segment]);
      if (i == segment_ray_end[segment]) queue_op(i, delay == 0 ? 0 : delay - 1, delay == 0);
      else queue_op(i, 0, 0);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) queue_ray(segment_ray(segment + 1, n), 0);
  endtask

  task automatic run_ordering();
    int boundaries [$];

    load_scenario("ordering");

    // the file as it stands, dense, writes paired with the ray before them where possible
    ready_mode = READY_ALWAYS;
    play(0, op_total, 80, 4, 50);
    wait_drained("ordering dense", 20000);
    check_counters("ordering dense", 1, -1);
    if (pairs_together == 0) fail("no ray and key write were taken in the same cycle");

    // every boundary between rays, writes and rays, with the write swept across the ray's reads
    /* verilator unroll_disable */
    for (int s = 0; s + 1 < segment_total; s++) begin
      if (segment_rays(s) > 0 && segment_key_end[s] > segment_ray_end[s] && segment_rays(s + 1) > 0) begin
        boundaries.push_back(s);
      end
    end
    note($sformatf("%0d boundaries to sweep", boundaries.size()));
    /* verilator unroll_disable */
    foreach (boundaries[b]) begin
      /* verilator unroll_disable */
      for (int delay = 0; delay < 12; delay++) ordering_case(boundaries[b], delay, 0);
      wait_drained("ordering sweep", 20000);
    end
    /* verilator unroll_disable */
    for (int delay = 0; delay < 10; delay++) begin
      bit reached;
      reached = 0;
      foreach (marked_delays[i]) reached |= (marked_delays[i] == delay);
      if (!reached) fail($sformatf("no write of the sweep was taken %0d cycles after its ray", delay));
    end

    // the same with the result port stalling, so that the feeder stops around the write
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    long_stall_permille = 20;
    long_stall_min = 20;
    long_stall_max = 80;
    /* verilator unroll_disable */
    foreach (boundaries[b]) begin
      /* verilator unroll_disable */
      for (int delay = 0; delay < 12; delay++) ordering_case(boundaries[b], delay, 1);
      wait_drained("ordering sweep with back-pressure", 20000);
    end
    ready_mode = READY_ALWAYS;
    long_stall_permille = 0;
    check_counters("ordering end", 1, -1);
  endtask

  // Workload stream with a write after about every second ray, each restoring what its memory holds.
  task automatic run_mixed();
    int first_ray;
    int count;
    int first;
    int last;
    int writes;
    real interval;

    load_scenario("workload");
    randomize_idle_data = 0;
    ready_mode = READY_ALWAYS;
    first_ray = 0;
    while (first_ray < op_total && is_key_op(first_ray)) first_ray++;
    play(0, first_ray, 100, 0, 0);
    wait_drained("mixed keys", 4000);

    result_cycles.delete();
    record_results = 1;
    writes = 0;
    /* verilator unroll_disable */
    for (int i = first_ray; i < op_total; i++) begin
      queue_op(i, 0, 0);
      if (!is_key_op(i) && $urandom_range(99) < 50) begin
        queue_refresh(0, $urandom_range(1));
        writes++;
      end
    end
    wait_drained("mixed stream", 20000);
    record_results = 0;
    count = result_cycles.size();
    first = count / 4;
    last = (3 * count) / 4;
    interval = real'(result_cycles[last] - result_cycles[first]) / real'(last - first);
    note($sformatf("ray interval %0.3f cycles with %0d writes among %0d rays", interval, writes, count));
    if (interval > MIXED_INTERVAL_LIMIT) begin
      fail($sformatf("ray interval %0.3f cycles with key writes mixed in, the limit is %0.2f", interval,
                     MIXED_INTERVAL_LIMIT));
    end

    // bursts of rays with a keyframe write in the middle, back-pressure at random
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    /* verilator unroll_disable */
    for (int burst = 0; burst < 12; burst++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) begin
        queue_ray(op_ray[first_ray + $urandom_range(op_total - first_ray - 1)], 0);
        if (n == 8) queue_refresh(0, burst % 2);
      end
    end
    wait_drained("mixed bursts", 20000);
    ready_mode = READY_ALWAYS;
    check_counters("mixed", 1, -1);
  endtask

  task automatic run_bypass();
    int pool;
    int a;
    int b;
    int c;

    // basic with the slots on, then off
    load_scenario("basic");
    play(0, op_total, 70, 12, 20);
    wait_drained("bypass basic", 20000);
    pool = largest_segment();
    bypass_probe(segment_ray(pool, 0), 6, 1);
    bypass_probe(segment_ray(pool, 1), 4, 1);
    set_control(32'h2);
    bypass_probe(segment_ray(pool, 0), 6, 0);
    /* verilator unroll_disable */
    for (int n = 0; n < 64; n++) queue_ray(segment_ray(pool, n), $urandom_range(2));
    wait_drained("bypass off", 20000);
    check_counters("bypass off", 1, -1);

    // instances repeating back to back, alternating, and three in turn over two slots
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      set_control(pass == 0 ? 32'h3 : 32'h2);
      a = segment_ray(pool, 0);
      b = segment_ray(pool, 1);
      c = segment_ray(pool, 2);
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) queue_ray(a, 0);
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) queue_ray(n % 2 ? a : b, $urandom_range(1) * 8);
      /* verilator unroll_disable */
      for (int n = 0; n < 24; n++) queue_ray(n % 3 == 0 ? a : (n % 3 == 1 ? b : c), $urandom_range(1) * 8);
      wait_drained("bypass repeats", 20000);
    end

    // the ordering scenario with the slots off
    load_scenario("ordering");
    set_control(32'h2);
    play(0, op_total, 80, 4, 50);
    wait_drained("ordering without bypass", 20000);
    set_control(32'h3);
    play(0, op_total, 60, 8, 50);
    wait_drained("ordering with bypass", 20000);
    pool = segment_total - 1;
    bypass_probe(segment_ray(pool, 0), 5, 1);
    spaced_rotation("slots in turn");
    check_counters("bypass end", 1, -1);
  endtask

  task automatic run_edges();
    int pool;
    load_scenario("edges");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    long_stall_permille = 2;
    long_stall_min = 20;
    long_stall_max = 200;
    play(0, op_total, 60, 20, 30);
    wait_drained("edges", 60000);
    check_counters("edges", 1, -1);

    // the last segment again, dense and with the slots off
    ready_mode = READY_ALWAYS;
    pool = segment_total - 1;
    set_control(32'h2);
    /* verilator unroll_disable */
    for (int n = 0; n < 3 * segment_rays(pool); n++) queue_ray(segment_ray(pool, n), 0);
    wait_drained("edges without bypass", 20000);
    set_control(32'h3);
    check_counters("edges end", 1, -1);
  endtask

  // Ray n goes to tile n mod 8, so each group of eight rays reaches every tile once; the group's span
  // sets when a ray reaches its tile after the previous start there.
  task automatic run_tiles();
    int pool;
    int span;
    int spacing [8];
    int used;
    int pick;
    int turnaround;
    int worst;

    load_scenario("basic");
    play(0, op_total, 90, 4, 0);
    wait_drained("tiles setup", 20000);
    pool = largest_segment();
    restore_segment(pool);
    wait_drained("tiles restore", 4000);
    clk_cycles(200);

    ready_mode = READY_ALWAYS;
    pick = 0;
    /* verilator unroll_disable */
    for (int group = 0; group < 64; group++) begin
      span = (group < 31) ? 30 + group : $urandom_range(60, 30);
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) spacing[k] = span / 8;
      used = 8 * (span / 8);
      while (used < span) begin
        spacing[$urandom_range(7)]++;
        used++;
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        int from;
        int to;
        from = $urandom_range(7);
        to = $urandom_range(7);
        if (spacing[from] > 1) begin
          spacing[from]--;
          spacing[to]++;
        end
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        queue_ray(segment_ray(pool, pick), spacing[k] - 1);
        pick++;
      end
    end
    wait_drained("tiles", 20000);
    check_counters("tiles", 1, -1);

    // context turnaround at every position
    worst = 0;
    /* verilator unroll_disable */
    for (int position = 0; position < TILES; position++) begin
      turnaround_burst(pool, position, turnaround);
      if (turnaround > worst) worst = turnaround;
    end
    $display("FIGURE turnaround_cycles %0d", worst);
    check_counters("tiles turnaround", 1, -1);
  endtask

  // Context turnaround of one tile position: from the first beat of a ray into a context to the first
  // beat of the next ray into the same context. A burst after a drain starts at the position, so its
  // first ray finds the tile idle. The 2 x 8 - 1 rays behind it leave dispatch every four cycles, and
  // the seventeenth waits for the first one's credit. By then ingress and the feeder are full, so each
  // dispatch lets exactly one ray in at the port, and the first gap of more than four cycles between
  // input handshakes is the wait. The burst is five rounds long because ingress and the feeder hold
  // fourteen rays, and the port must still have rays to offer when the seventeenth leaves.
  task automatic turnaround_burst(input int pool, input int position, output int turnaround);
    int refill;
    int first_full;
    longint gap;

    turnaround = -1;
    wait_drained("turnaround", 4000);
    clk_cycles(20);
    while (next_position() != position) begin
      queue_ray(segment_ray(pool, 0), 0);
      wait_drained("turnaround", 2000);
    end
    input_cycles.delete();
    result_cycles.delete();
    record_inputs = 1;
    record_results = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < 5 * TILES + 1; n++) queue_ray(segment_ray(pool, n), 0);
    wait_drained("turnaround burst", 4000);
    record_inputs = 0;
    record_results = 0;

    refill = 2 * TILES;
    first_full = -1;
    /* verilator unroll_disable */
    for (int n = 1; n < input_cycles.size() && turnaround < 0; n++) begin
      gap = input_cycles[n] - input_cycles[n - 1];
      if (gap == DISPATCH_CYCLES && first_full < 0) first_full = n;
      if (gap > DISPATCH_CYCLES && first_full >= 0) turnaround = int'(gap) + (refill - 1) * DISPATCH_CYCLES;
    end
    if (first_full < 0 || turnaround < 0) begin
      fail($sformatf("bench: the turnaround burst at %s never backed up to dispatch", position_name(position)));
      return;
    end
    if (result_cycles.size() != 5 * TILES + 1) begin
      fail($sformatf("bench: turnaround burst at %s gave %0d results", position_name(position), result_cycles.size()));
      return;
    end
    $display("FIGURE turnaround_%s_cycles %0d", position_name(position), turnaround);
    if (turnaround > TURNAROUND_LIMIT) begin
      fail($sformatf("context turnaround %0d cycles at %s, the budget is %0d", turnaround, position_name(position),
                     TURNAROUND_LIMIT));
    end

    // the refill starts two intervals after the first ray, with the other context between them
    if (result_cycles[TILES] - result_cycles[0] != TILE_INTERVAL ||
        result_cycles[refill] - result_cycles[0] != 2 * TILE_INTERVAL) begin
      fail($sformatf("at %s the second and third ray came out %0d and %0d cycles after the first, expected %0d and %0d",
                     position_name(position), result_cycles[TILES] - result_cycles[0],
                     result_cycles[refill] - result_cycles[0], TILE_INTERVAL, 2 * TILE_INTERVAL));
    end
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic error;
    logic [31:0] control;
    logic [11:0] address;
    transfer_t t;
    int pool;

    // reset values
    ahb_check(ADDR_IDENT, IDENT_VALUE, '1, "IDENT");
    ahb_check(ADDR_CONTROL, CONTROL_DEFAULT, '1, "CONTROL after reset");
    ahb_check(ADDR_STATUS, 32'h0, '1, "STATUS when idle");
    ahb_check(ADDR_RAYS_IN, 32'h0, '1, "RAYS_IN after reset");
    ahb_check(ADDR_RESULTS_OUT, 32'h0, '1, "RESULTS_OUT after reset");
    ahb_check(ADDR_KEY_WRITES, 32'h0, '1, "KEY_WRITES after reset");
    ahb_check(ADDR_BYPASS_HITS, 32'h0, '1, "BYPASS_HITS after reset");
    ahb_check(ADDR_SINGULAR, 32'h0, '1, "SINGULAR after reset");
    ahb_check(ADDR_STALL_CYCLES, 32'h0, '1, "STALL_CYCLES after reset");

    // CONTROL keeps two bits, read-only registers ignore writes
    control = CONTROL_DEFAULT;
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      value = $urandom;
      value[1] = 1'b1;
      ahb_write(ADDR_CONTROL, value, EXPECT_OKAY);
      control = value & 32'h3;
      ahb_check(ADDR_CONTROL, control, '1, "CONTROL after a write");
    end
    ahb_write(ADDR_IDENT, $urandom, EXPECT_OKAY);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF, EXPECT_OKAY);
    ahb_write(ADDR_RAYS_IN, $urandom, EXPECT_OKAY);
    ahb_write(ADDR_RESULTS_OUT, $urandom, EXPECT_OKAY);
    ahb_write(ADDR_KEY_WRITES, $urandom, EXPECT_OKAY);
    ahb_write(ADDR_BYPASS_HITS, $urandom, EXPECT_OKAY);
    ahb_write(ADDR_SINGULAR, $urandom, EXPECT_OKAY);
    ahb_write(ADDR_STALL_CYCLES, $urandom, EXPECT_OKAY);
    ahb_check(ADDR_IDENT, IDENT_VALUE, '1, "IDENT after a write");
    ahb_check(ADDR_STATUS, 32'h0, '1, "STATUS after a write");
    ahb_check(ADDR_RAYS_IN, 32'h0, '1, "RAYS_IN after a write");
    ahb_check(ADDR_STALL_CYCLES, 32'h0, '1, "STALL_CYCLES after a write");
    set_control(CONTROL_DEFAULT);
    control = CONTROL_DEFAULT;

    // ERROR for unmapped addresses, sizes other than 32 bits and misaligned addresses
    ahb_begin();
    /* verilator unroll_disable */
    for (int n = 0; n < 12; n++) begin
      address = (n < 4) ? (12'h00C + 12'(n) * 12'h01C) : unmapped_address();
      ahb_push(ahb_transfer(address, n % 2, $urandom, EXPECT_ERROR));
    end
    ahb_push(ahb_transfer(12'h00C, 1'b0, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(12'h028, 1'b1, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(12'hFFC, 1'b0, 32'h0, EXPECT_ERROR));
    /* verilator unroll_disable */
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        t = ahb_transfer(ADDR_CONTROL, 1'b1, 32'h0, EXPECT_ERROR);
        t.size = 3'(size);
        ahb_push(t);
        t = ahb_transfer(ADDR_IDENT, 1'b0, 32'h0, EXPECT_ERROR);
        t.size = 3'(size);
        ahb_push(t);
      end
    end
    /* verilator unroll_disable */
    for (int offset = 1; offset < 4; offset++) begin
      ahb_push(ahb_transfer(ADDR_CONTROL + 12'(offset), 1'b1, 32'h0, EXPECT_ERROR));
      ahb_push(ahb_transfer(ADDR_RAYS_IN + 12'(offset), 1'b0, 32'h0, EXPECT_ERROR));
    end
    ahb_wait("error responses");
    ahb_check(ADDR_CONTROL, control, '1, "CONTROL after refused writes");

    // back-to-back transfers mixed with IDLE, errors and a second slave that holds ahb_hready low
    /* verilator unroll_disable */
    for (int round = 0; round < 6; round++) begin
      ahb_begin();
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) begin
        int kind;
        kind = $urandom_range(5);
        if ($urandom_range(1)) ahb_push(other_transfer($urandom_range(4)));
        if (kind == 0) begin
          ahb_push(idle_transfer());
        end else if (kind == 1) begin
          value = $urandom;
          value[1] = 1'b1;
          ahb_push(ahb_transfer(ADDR_CONTROL, 1'b1, value, EXPECT_OKAY));
          control = value & 32'h3;
        end else if (kind == 2) begin
          t = ahb_transfer(ADDR_CONTROL, 1'b0, 32'h0, EXPECT_OKAY);
          t.read_value = control;
          t.read_mask = '1;
          ahb_push(t);
        end else if (kind == 3) begin
          ahb_push(ahb_transfer(unmapped_address(), $urandom_range(1), $urandom, EXPECT_ERROR));
        end else begin
          t = ahb_transfer(ADDR_IDENT, 1'b0, 32'h0, EXPECT_OKAY);
          t.read_value = IDENT_VALUE;
          t.read_mask = '1;
          ahb_push(t);
        end
      end
      ahb_wait("pipelined transfers");
    end
    ahb_check(ADDR_CONTROL, control, '1, "CONTROL after pipelined transfers");
    set_control(CONTROL_DEFAULT);

    // counters against the traffic, with stalls on the ray port
    load_scenario("edges");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    long_stall_permille = 5;
    long_stall_min = 50;
    long_stall_max = 300;
    play(0, op_total, 30, 10, 20);
    wait_drained("counters", 60000);
    ready_mode = READY_ALWAYS;
    check_counters("counters", 1, -1);

    // BUSY while a ray is in flight
    pool = segment_total - 1;
    queue_ray(segment_ray(pool, 0), 0);
    hclk_cycles(12);
    ahb_check(ADDR_STATUS, 32'h2, 32'h3, "STATUS with a ray in flight");
    wait_drained("busy", 2000);
    clk_cycles(20);
    ahb_check(ADDR_STATUS, 32'h0, '1, "STATUS after the ray");

    // BUSY across a hand-over: a ray taken at the same clk edge as the result of the only ray inside
    // leaves a ray inside at every moment, so every STATUS read around it returns BUSY = 1. The
    // hand-over takes both clk edges within an hclk cycle in turn.
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      int unsigned results_before;
      int unsigned rays_before;
      int waited;
      ready_mode = READY_LOW;
      queue_ray(segment_ray(pool, round), 0);
      waited = 0;
      while (result_valid !== 1'b1 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (result_valid !== 1'b1) fail($sformatf("hand-over %0d: no result to hold", round));
      ahb_begin();
      /* verilator unroll_disable */
      for (int n = 0; n < 16; n++) begin
        t = ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, EXPECT_OKAY);
        t.read_value = 32'h2;
        t.read_mask = 32'h2;
        ahb_push(t);
      end
      hclk_cycles(4);
      repeat (1 + round % 2) @(negedge clk);
      results_before = results_total;
      rays_before = rays_total;
      queue_ray(segment_ray(pool, round + 1), 0);
      ready_mode = READY_ALWAYS;
      @(negedge clk);
      @(negedge clk);
      if (results_total != results_before + 1 || rays_total != rays_before + 1) begin
        fail($sformatf("hand-over %0d: the result and the new ray were not taken at the same clk edge", round));
      end
      ahb_wait("STATUS around a hand-over");
      wait_drained("hand-over", 2000);
    end

    // COUNT_EN off freezes every counter
    set_control(32'h1);
    /* verilator unroll_disable */
    for (int n = 0; n < 16; n++) queue_ray(segment_ray(pool, n), 0);
    queue_refresh(0, 0);
    wait_drained("counting off", 4000);
    set_control(CONTROL_DEFAULT);
    check_counters("counting off", 1, -1);

    // exact keyframe hits with the slots on and off; each probe refills the least recently filled
    // slot, so the two probes with the slots on use both slots
    bypass_probe(segment_ray(pool, 0), 6, 1);
    bypass_probe(segment_ray(pool, 0), 6, 1);
    set_control(32'h2);
    bypass_probe(segment_ray(pool, 0), 6, 0);
    set_control(CONTROL_DEFAULT);

    // core registers while the core is in reset
    assert_core_reset(CORE_RESET_CYCLES + 80);
    wait_core_flush(core_flushes + 1);
    hclk_cycles(6);
    ahb_begin();
    ahb_push(ahb_transfer(ADDR_RAYS_IN, 1'b0, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(ADDR_RESULTS_OUT, 1'b0, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(ADDR_KEY_WRITES, 1'b0, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(ADDR_BYPASS_HITS, 1'b0, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(ADDR_SINGULAR, 1'b0, 32'h0, EXPECT_ERROR));
    ahb_push(ahb_transfer(ADDR_STALL_CYCLES, 1'b1, 32'h0, EXPECT_ERROR));
    t = ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = 32'h1;
    t.read_mask = 32'h1;
    ahb_push(t);
    t = ahb_transfer(ADDR_IDENT, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = IDENT_VALUE;
    t.read_mask = '1;
    ahb_push(t);
    ahb_push(ahb_transfer(ADDR_CONTROL, 1'b1, 32'h1, EXPECT_OKAY));
    t = ahb_transfer(ADDR_CONTROL, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = 32'h1;
    t.read_mask = '1;
    ahb_push(t);
    ahb_wait("accesses during a core reset");
    while (!rst_n) @(posedge clk);
    wait_core_ready("core reset");
    hclk_cycles(16);
    ahb_check(ADDR_STATUS, 32'h0, 32'h1, "STATUS after the core reset");
    set_control(CONTROL_DEFAULT);
    check_counters("after the core reset", 1, 0);

    // a write in the first cycle after a fabric reset; non-default values must not survive the reset
    set_control(32'h0);
    @(negedge hclk);
    ahb_responses.delete();
    ahb_expected = 0;
    assert_fabric_reset(FABRIC_RESET_CYCLES);
    wait_fabric_flush(fabric_flushes + 1);
    @(negedge hclk);
    t = ahb_transfer(ADDR_CONTROL, 1'b0, 32'h0, EXPECT_OKAY);
    t.allow_waits = 1'b1;
    t.read_value = CONTROL_DEFAULT;
    t.read_mask = '1;
    ahb_push(t);
    ahb_wait("read in the first cycle after hresetn");
    note($sformatf("read in the first cycle after hresetn took %0d wait states", ahb_responses[0].waits));
    counting = 1;
    hclk_cycles(4);
    @(negedge hclk);
    ahb_responses.delete();
    ahb_expected = 0;
    assert_fabric_reset(FABRIC_RESET_CYCLES);
    wait_fabric_flush(fabric_flushes + 1);
    @(negedge hclk);
    t = ahb_transfer(ADDR_CONTROL, 1'b1, 32'h2, EXPECT_OKAY);
    t.allow_waits = 1'b1;
    ahb_push(t);
    ahb_wait("write in the first cycle after hresetn");
    ahb_check(ADDR_CONTROL, 32'h2, '1, "CONTROL written in the first cycle after hresetn");
    set_control(CONTROL_DEFAULT);
    check_counters("after the fabric reset", 1, 0);
  endtask

  // Core reset alone, fabric reset alone and both, each at its minimum length in mid-traffic, each
  // followed by a transfer in the first cycle after it.
  task automatic run_reset();
    int pool;
    int flushes;
    int fabric_flushes_before;
    logic [31:0] earlier;
    logic [31:0] later;
    transfer_t t;

    load_scenario("after_reset");
    pool = segment_total - 1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    play(0, op_total, 60, 8, 30);
    wait_drained("after_reset", 20000);
    check_counters("after_reset", 1, -1);

    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      // core reset in mid-traffic, no key write in flight, then a ray in the first cycle after it
      /* verilator unroll_disable */
      for (int n = 0; n < 200; n++) queue_ray(segment_ray(pool, $urandom), random_gap(70, 3, 6));
      clk_cycles(150 + $urandom_range(200));
      #(clk_period * 0.3);
      flushes = core_flushes;
      assert_core_reset(CORE_RESET_CYCLES);
      wait_core_flush(flushes + 1);
      /* verilator unroll_disable */
      for (int n = 0; n < 40; n++) queue_ray(segment_ray(pool, $urandom), n == 0 ? 0 : random_gap(60, 3, 6));
      wait_drained("rays after a core reset", 20000);
      check_counters("after a core reset", 0, -1);

      // the whole scenario from its first write, offered in the first cycle after a core reset
      /* verilator unroll_disable */
      for (int n = 0; n < 100; n++) queue_ray(segment_ray(pool, $urandom), random_gap(70, 3, 6));
      clk_cycles(100 + $urandom_range(150));
      #(clk_period * 0.6);
      flushes = core_flushes;
      assert_core_reset(CORE_RESET_CYCLES);
      wait_core_flush(flushes + 1);
      queue_op(0, 0, 0);
      play(1, op_total, 60, 6, 30);
      wait_drained("after_reset from its first write", 20000);
      check_counters("after_reset after a core reset", 0, -1);

      // fabric reset in mid-traffic with AHB reads running, then a write in the first cycle after it
      /* verilator unroll_disable */
      for (int n = 0; n < 250; n++) queue_ray(segment_ray(pool, $urandom), random_gap(60, 3, 6));
      ahb_begin();
      /* verilator unroll_disable */
      for (int n = 0; n < 40; n++) ahb_push(ahb_transfer(ADDR_RAYS_IN, 1'b0, 32'h0, EXPECT_EITHER));
      hclk_cycles(10 + $urandom_range(20));
      #(hclk_period * 0.4);
      flushes = fabric_flushes;
      assert_fabric_reset(FABRIC_RESET_CYCLES);
      wait_fabric_flush(flushes + 1);
      ahb_wait("reads cut by a fabric reset");
      @(negedge hclk);
      ahb_responses.delete();
      ahb_expected = 0;
      t = ahb_transfer(ADDR_CONTROL, 1'b1, 32'h1, EXPECT_OKAY);
      t.allow_waits = 1'b1;
      ahb_push(t);
      ahb_wait("write in the first cycle after hresetn");
      note($sformatf("write in the first cycle after hresetn took %0d wait states", ahb_responses[0].waits));
      ahb_check(ADDR_CONTROL, 32'h1, '1, "CONTROL written in the first cycle after hresetn");
      hclk_cycles(8);
      read_register(ADDR_RAYS_IN, earlier);
      clk_cycles(200);
      read_register(ADDR_RAYS_IN, later);
      if (later != earlier) fail($sformatf("RAYS_IN moved from %0d to %0d with COUNT_EN off", earlier, later));
      wait_drained("rays across a fabric reset", 20000);
      ahb_write(ADDR_CONTROL, CONTROL_DEFAULT, EXPECT_OKAY);

      // both resets together, then a ray and an AHB write in the first cycle after each
      /* verilator unroll_disable */
      for (int n = 0; n < 150; n++) queue_ray(segment_ray(pool, $urandom), random_gap(60, 3, 6));
      clk_cycles(120 + $urandom_range(100));
      #(clk_period * 0.45);
      @(negedge hclk);
      ahb_responses.delete();
      ahb_expected = 0;
      flushes = core_flushes;
      fabric_flushes_before = fabric_flushes;
      assert_core_reset(CORE_RESET_CYCLES);
      assert_fabric_reset(FABRIC_RESET_CYCLES);
      wait_core_flush(flushes + 1);
      wait_fabric_flush(fabric_flushes_before + 1);
      @(negedge hclk);
      t = ahb_transfer(ADDR_CONTROL, 1'b1, 32'h3, EXPECT_OKAY);
      t.allow_waits = 1'b1;
      ahb_push(t);
      /* verilator unroll_disable */
      for (int n = 0; n < 40; n++) queue_ray(segment_ray(pool, $urandom), n == 0 ? 0 : random_gap(60, 3, 6));
      ahb_wait("write after both resets");
      counting = 1;
      wait_drained("rays after both resets", 20000);
      check_counters("after both resets", 0, -1);
    end
    ready_mode = READY_ALWAYS;
  endtask

  // A core reset asserted in each hclk cycle of the counter copy. A change of RAYS_IN marks the end of
  // a copy, and the reset follows it by 0 to 15 hclk cycles. Then the spacing of the copies, read under
  // a counter that moves in every cycle.
  task automatic run_handshake();
    int pool;
    logic [31:0] value;
    logic [31:0] seen;
    logic error;
    int flushes;
    bit error_seen;
    int polls;
    int rays;
    int stalled;
    int copies;
    int run;
    int shortest;
    int age;
    int youngest;
    int oldest;

    load_scenario("after_reset");
    play(0, op_total, 60, 8, 30);
    wait_drained("after_reset", 20000);
    pool = segment_total - 1;

    /* verilator unroll_disable */
    for (int offset = 0; offset < 16; offset++) begin
      // wait for a copy to land
      read_register(ADDR_RAYS_IN, seen);
      queue_ray(segment_ray(pool, offset), 0);
      polls = 0;
      do begin
        read_register(ADDR_RAYS_IN, value);
        polls++;
      end while (value == seen && polls < 100);
      if (value == seen) fail("RAYS_IN never changed after a ray was taken");

      hclk_cycles(offset);
      #(hclk_period * (0.05 + 0.06 * (offset % 8)));
      flushes = core_flushes;
      assert_core_reset(CORE_RESET_CYCLES);

      // poll a counter through the reset: old values, then ERROR, then zero, never an old value again
      error_seen = 0;
      polls = 0;
      while (!(error_seen && rst_n == 1'b1 && polls > 0 && !error)) begin
        ahb_read(ADDR_RAYS_IN, value, error);
        if (error) begin
          error_seen = 1;
        end else if (error_seen && value != 0) begin
          fail($sformatf("RAYS_IN read %0d after the core reset was seen, before any new ray", value));
        end
        polls++;
        if (polls > 200) begin
          fail("counters still refused 400 hclk cycles after a core reset");
          break;
        end
      end
      if (!error_seen) fail("no ERROR response for a counter read during a core reset");
      wait_core_ready("handshake reset");

      // the copy must work again and start from zero
      hclk_cycles(8);
      ahb_check(ADDR_RAYS_IN, 32'h0, '1, "RAYS_IN after the core reset");
      rays = 1 + offset % 3;
      /* verilator unroll_disable */
      for (int n = 0; n < rays; n++) queue_ray(segment_ray(pool, offset + n), $urandom_range(3));
      wait_drained("handshake", 4000);
      check_counters($sformatf("core reset %0d hclk cycles after a copy", offset), 1, -1);
    end

    // STALL_CYCLES moves every clk cycle while the ray port is refused, so every copy gives a new value.
    // A read in every hclk cycle then sees how far apart the copies are.
    ready_mode = READY_LOW;
    /* verilator unroll_disable */
    for (int n = 0; n < 120; n++) queue_ray(segment_ray(pool, n), 0);
    stalled = 0;
    polls = 0;
    while (stalled < 32 && polls < 2000) begin
      @(posedge clk);
      stalled = (ray_in_valid && ray_in_ready === 1'b0) ? stalled + 1 : 0;
      polls++;
    end
    if (stalled < 32) fail("ray_in_ready still high 2000 cycles after result_ready fell");
    ahb_begin();
    /* verilator unroll_disable */
    for (int n = 0; n < COPY_POLLS; n++) ahb_push(ahb_transfer(ADDR_STALL_CYCLES, 1'b0, 32'h0, EXPECT_OKAY));
    ahb_wait("copy spacing");
    if (ray_in_ready !== 1'b0 || offers.size() == 0) fail("copy spacing: the ray port stopped stalling while polled");

    copies = 0;
    run = 1;
    shortest = COPY_POLLS;
    youngest = 1000;
    oldest = 0;
    /* verilator unroll_disable */
    foreach (ahb_responses[n]) begin
      age = int'(ahb_responses[n].stalls_then - ahb_responses[n].rdata);
      if (age < youngest) youngest = age;
      if (age > oldest) oldest = age;
    end
    note($sformatf("STALL_CYCLES read %0d to %0d clk cycles behind the count", youngest, oldest));
    if (oldest > COPY_AGE_MAX) begin
      fail($sformatf("a counter read returned a value %0d clk cycles old, more than %0d", oldest, COPY_AGE_MAX));
    end
    /* verilator unroll_disable */
    for (int n = 1; n < ahb_responses.size(); n++) begin
      if (ahb_responses[n].waits != 0) fail("copy spacing: a counter read took a wait state");
      if (ahb_responses[n].rdata == ahb_responses[n - 1].rdata) begin
        run++;
      end else begin
        if (ahb_responses[n].rdata < ahb_responses[n - 1].rdata) begin
          fail($sformatf("STALL_CYCLES fell from %0d to %0d", ahb_responses[n - 1].rdata, ahb_responses[n].rdata));
        end
        // the run before the first change started before the polls did
        if (copies > 0 && run < shortest) shortest = run;
        copies++;
        run = 1;
      end
    end
    note($sformatf("%0d copies of STALL_CYCLES in %0d hclk cycles, the closest %0d hclk cycles apart", copies,
                   COPY_POLLS, shortest));
    if (copies < 4) fail($sformatf("only %0d copies of STALL_CYCLES in %0d hclk cycles", copies, COPY_POLLS));
    if (shortest < COPY_SPACING_MIN) begin
      fail($sformatf("STALL_CYCLES copied %0d hclk cycles after the copy before, a round trip takes at least %0d",
                     shortest, COPY_SPACING_MIN));
    end
    ready_mode = READY_ALWAYS;
    wait_drained("copy spacing", 4000);
    check_counters("copy spacing", 1, -1);
  endtask

  // ---------------------------------------------------------------------------
  // Counter clear

  logic [31:0] counter_values [6];
  int events_at_clear [MODELLED];
  int quiet_fastest = 1000;
  int quiet_slowest = 0;

  function automatic logic [11:0] counter_address(input int index);
    case (index % 6)
      0: return ADDR_RAYS_IN;
      1: return ADDR_RESULTS_OUT;
      2: return ADDR_KEY_WRITES;
      3: return ADDR_BYPASS_HITS;
      4: return ADDR_SINGULAR;
      default: return ADDR_STALL_CYCLES;
    endcase
  endfunction

  // model index of each counter register, -1 for BYPASS_HITS, which has a model of its own
  function automatic int counter_model(input int index);
    case (index % 6)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return -1;
      4: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int unsigned raw_count(input int index, input longint at_cycle);
    return history[int'(at_cycle % HISTORY)][index];
  endfunction

  // events that a clear written at write_cycle leaves in the counter, up to at_cycle
  function automatic int unsigned counted_since(input int index, input longint write_cycle, input longint at_cycle);
    if (at_cycle < write_cycle + CLEAR_FIRST_EVENT) return 0;
    return raw_count(index, at_cycle) - raw_count(index, write_cycle + CLEAR_FIRST_EVENT - 1);
  endfunction

  // The model takes the clear: every count restarts from the events of the clear's first cycle.
  function automatic void apply_clear(input longint write_cycle);
    int unsigned cleared;
    int unsigned raw;
    if (cycle <= write_cycle + CLEAR_FIRST_EVENT || cycle >= write_cycle + HISTORY) begin
      fail($sformatf("bench: clear of clk cycle %0d applied in cycle %0d", write_cycle, cycle));
      return;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < MODELLED; k++) begin
      cleared = raw_count(k, write_cycle + CLEAR_FIRST_EVENT - 1);
      raw = model_count(k) + removed[k];
      set_model_count(k, raw - cleared);
      removed[k] = cleared;
      if (raw_count(k, write_cycle + CLEAR_FIRST_EVENT) != cleared) events_at_clear[k]++;
    end
    hit_clear_cycle = write_cycle + CLEAR_FIRST_EVENT;
    clears_taken++;
  endfunction

  task automatic read_counters(input string label);
    ahb_begin();
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) ahb_push(ahb_transfer(counter_address(i), 1'b0, 32'h0, EXPECT_OKAY));
    ahb_wait(label);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) counter_values[i] = ahb_responses[i].rdata;
  endtask

  // The values read against the model, with the clear of write_cycle applied when write_cycle >= 0
  // BYPASS_HITS as read by read_counters, against the model with the clear of write_cycle applied when
  // write_cycle >= 0
  function automatic bit hits_agree(input longint write_cycle);
    int unsigned lower;
    int unsigned upper;
    hit_bounds(write_cycle >= 0 ? write_cycle + CLEAR_FIRST_EVENT : hit_clear_cycle,
               longint'(ahb_responses[3].cycle_then), lower, upper);
    return counter_values[3] >= lower && counter_values[3] <= upper;
  endfunction

  function automatic bit counters_agree(input longint write_cycle, input bit stalls_exact);
    int unsigned expected [MODELLED];
    /* verilator unroll_disable */
    for (int k = 0; k < MODELLED; k++) begin
      expected[k] = model_count(k);
      if (write_cycle >= 0) expected[k] = counted_since(k, write_cycle, cycle);
    end
    return counter_values[0] == expected[0] && counter_values[1] == expected[1] && counter_values[2] == expected[2] &&
           counter_values[4] == expected[3] && hits_agree(write_cycle) &&
           (stalls_exact ? counter_values[5] == expected[4]
                         : (counter_values[5] >= expected[5] && counter_values[5] <= expected[4]));
  endfunction

  function automatic string counters_text();
    return $sformatf("RAYS_IN %0d, RESULTS_OUT %0d, KEY_WRITES %0d, BYPASS_HITS %0d, SINGULAR %0d, STALL_CYCLES %0d",
                     counter_values[0], counter_values[1], counter_values[2], counter_values[3], counter_values[4],
                     counter_values[5]);
  endfunction

  // One or two COUNT_CLEAR writes in consecutive transfers, the first optionally in the first cycle after
  // a fabric reset, then a read in every hclk cycle: of RAYS_IN alone, or of each counter in turn. With
  // follow_control set, a CONTROL write without the clear comes right after the clears.
  int follow_control = -1;

  task automatic clear_and_poll(input logic [31:0] control, input int writes, input int polls, input bit rays_only,
                                input bit fabric_reset_first, input string label);
    transfer_t t;
    int flushes;
    ahb_begin();
    if (fabric_reset_first) begin
      flushes = fabric_flushes;
      assert_fabric_reset(FABRIC_RESET_CYCLES);
      wait_fabric_flush(flushes + 1);
      @(negedge hclk);
    end
    /* verilator unroll_disable */
    for (int w = 0; w < writes; w++) begin
      t = ahb_transfer(ADDR_CONTROL, 1'b1, control | COUNT_CLEAR, EXPECT_OKAY);
      t.allow_waits = fabric_reset_first && w == 0;
      ahb_push(t);
    end
    if (follow_control >= 0) ahb_push(ahb_transfer(ADDR_CONTROL, 1'b1, 32'(follow_control), EXPECT_OKAY));
    /* verilator unroll_disable */
    for (int n = 0; n < polls; n++) ahb_push(ahb_transfer(rays_only ? ADDR_RAYS_IN : counter_address(n), 1'b0, 32'h0,
                                                         EXPECT_OKAY));
    ahb_wait(label);
    if (ahb_responses.size() != writes + int'(follow_control >= 0) + polls) begin
      fail($sformatf("%s: %0d responses", label, ahb_responses.size()));
    end
    if (writes == 2 && ahb_responses[1].hcycle_then != ahb_responses[0].hcycle_then + 1) begin
      fail($sformatf("%s: the two writes were not in consecutive transfers", label));
    end
  endtask

  function automatic int since_write(input int write, input int poll);
    return int'(ahb_responses[poll].hcycle_then - ahb_responses[write].hcycle_then) - 1;
  endfunction

  // With no events, RAYS_IN reads its old value, then 0 from some read on, at the latest from the bound.
  task automatic quiet_clear(input logic [31:0] control, input int writes, input bit fabric_reset_first,
                             input string label);
    int last;
    int latency;
    last = writes - 1;
    clear_and_poll(control, writes, QUIET_POLLS, 1, fabric_reset_first, label);
    if (ahb_responses[writes].rdata == 0) fail($sformatf("%s: RAYS_IN was already 0 before the clear", label));
    latency = -1;
    /* verilator unroll_disable */
    for (int n = writes; n < writes + QUIET_POLLS; n++) begin
      if (ahb_responses[n].waits != 0) fail($sformatf("%s: a read took a wait state", label));
      if (ahb_responses[n].rdata == 0 && latency < 0) latency = since_write(last, n);
      if (latency >= 0 && ahb_responses[n].rdata != 0) begin
        fail($sformatf("%s: RAYS_IN read %0d after it had read 0", label, ahb_responses[n].rdata));
      end
    end
    if (latency < 0 || latency > CLEAR_BOUND) begin
      fail($sformatf("%s: RAYS_IN still read the old value %0d hclk cycles after the write, the bound is %0d", label,
                     latency < 0 ? QUIET_POLLS : latency, CLEAR_BOUND));
    end
    if (latency >= 0 && latency < quiet_fastest) quiet_fastest = latency;
    if (latency > quiet_slowest) quiet_slowest = latency;
    clk_cycles(4);
    /* verilator unroll_disable */
    for (int w = 0; w < writes; w++) apply_clear(longint'(ahb_responses[w].cycle_then));
    read_counters(label);
    if (counter_values[0] != 0 || counter_values[1] != 0 || counter_values[2] != 0 || counter_values[3] != 0 ||
        counter_values[4] != 0 || counter_values[5] != 0) begin
      fail($sformatf("%s: %s after a clear with no events", label, counters_text()));
    end
    note($sformatf("%s: copies read 0 %0d hclk cycles after the write", label, latency));
  endtask

  // Under traffic, every read from the bound on holds the events since the clear, up to its own cycle and
  // no older than a copy can be. The counts after the traffic are checked exactly by check_counters.
  task automatic busy_clear(input logic [31:0] control, input int writes, input bit fabric_reset_first,
                            input string label);
    int last;
    int model;
    int p;
    longint write_cycle;
    longint read_cycle;
    int unsigned upper;
    int unsigned lower;
    last = writes - 1;
    clear_and_poll(control, writes, BUSY_POLLS, 0, fabric_reset_first, label);
    write_cycle = longint'(ahb_responses[last].cycle_then);
    /* verilator unroll_disable */
    for (int n = 0; n < BUSY_POLLS; n++) begin
      p = writes + int'(follow_control >= 0) + n;
      model = counter_model(n);
      read_cycle = longint'(ahb_responses[p].cycle_then);
      if (ahb_responses[p].waits != 0) fail($sformatf("%s: a read took a wait state", label));
      if (since_write(last, p) >= CLEAR_BOUND) begin
        if (model >= 0) begin
          upper = counted_since(model, write_cycle, read_cycle);
          lower = counted_since(model, write_cycle, read_cycle - COPY_AGE_MAX);
        end else begin
          hit_bounds(write_cycle + CLEAR_FIRST_EVENT, read_cycle, lower, upper);
        end
        if (ahb_responses[p].rdata > upper || ahb_responses[p].rdata < lower) begin
          fail($sformatf("%s: %03h read %0d %0d hclk cycles after the clear, expected %0d to %0d", label,
                         counter_address(n), ahb_responses[p].rdata, since_write(last, p), lower, upper));
        end
      end
    end
    clk_cycles(4);
    /* verilator unroll_disable */
    for (int w = 0; w < writes; w++) apply_clear(longint'(ahb_responses[w].cycle_then));
  endtask

  // Quiet clears QUIET_SPACING hclk cycles apart. The spacing shares no factor with the round of the
  // copy handshake (8 hclk cycles in simulation), so the clears meet the handshake at every offset.
  task automatic quiet_sweep(input int pool, input int steps);
    longint anchor;
    anchor = hcycle;
    /* verilator unroll_disable */
    for (int step = 0; step < steps; step++) begin
      queue_ray(segment_ray(pool, step), 0);
      queue_ray(segment_ray(pool, step + 1), 0);
      wait_drained("quiet clear", 4000);
      if (hcycle > anchor + longint'(step + 1) * QUIET_SPACING) begin
        fail($sformatf("bench: quiet clear %0d started late", step));
      end
      while (hcycle < anchor + longint'(step + 1) * QUIET_SPACING) @(posedge hclk);
      quiet_clear(CONTROL_DEFAULT, 1 + int'(step % 4 == 3), 0, $sformatf("quiet clear %0d", step));
    end
    note($sformatf("quiet clears: copies read 0 %0d to %0d hclk cycles after the write, bound %0d", quiet_fastest,
                   quiet_slowest, CLEAR_BOUND));
  endtask

  task automatic queue_traffic(input int pool, input int rays, input int gap);
    /* verilator unroll_disable */
    for (int n = 0; n < rays; n++) begin
      queue_ray(segment_ray(pool, $urandom), gap);
      if (n % 2 == 1) queue_refresh(0, 1);
    end
  endtask

  // the segment with the most rays among those holding a singular one
  function automatic int singular_segment();
    int best;
    int singular;
    best = -1;
    /* verilator unroll_disable */
    for (int s = 0; s < segment_total; s++) begin
      singular = 0;
      /* verilator unroll_disable */
      for (int i = segment_ray_start[s]; i < segment_ray_end[s]; i++) singular += int'(scenario_results[op_ray[i]][216]);
      if (singular > 0 && segment_rays(s) > 1 && (best < 0 || segment_rays(s) > segment_rays(best))) best = s;
    end
    return best;
  endfunction

  task automatic run_clear();
    int pool;
    int covered;
    string names [MODELLED];

    load_scenario("edges");
    ready_mode = READY_ALWAYS;
    pool = singular_segment();
    if (pool < 0) begin
      fail("clear: no segment of edges has a singular ray");
      return;
    end
    restore_segment(pool);
    queue_traffic(pool, 60, 0);
    wait_drained("clear setup", 20000);
    check_counters("before any clear", 1, -1);

    quiet_sweep(pool, 16);

    // clears at full traffic, one or two at a time, some with the ray port refused in every cycle
    /* verilator unroll_disable */
    for (int round = 0; round < 24; round++) begin
      bit refused;
      refused = (round % 4 == 1);
      ready_mode = refused ? READY_LOW : READY_ALWAYS;
      // The last step ended on an hclk edge. Without the random start the results would keep one phase
      // against the clear's first cycle in every round.
      clk_cycles($urandom_range(3));
      queue_traffic(pool, 60, 0);
      clk_cycles((refused ? 300 : 40) + $urandom_range(120));
      busy_clear(CONTROL_DEFAULT, 1 + int'(round % 3 == 2), 0, $sformatf("busy clear %0d", round));
      ready_mode = READY_ALWAYS;
      wait_drained("busy clear", 20000);
      check_counters($sformatf("busy clear %0d", round), 1, -1);
    end
    names = '{"RAYS_IN", "RESULTS_OUT", "KEY_WRITES", "SINGULAR", "STALL_CYCLES", "STALL_CYCLES after ready"};
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      note($sformatf("%0d clears with a %s event in their first cycle", events_at_clear[k], names[k]));
      if (k != 3 && events_at_clear[k] == 0) fail($sformatf("no clear met a %s event in its first cycle", names[k]));
    end

    // COUNT_EN off: the clear still clears, and the counters stay at 0 under traffic
    set_control(32'h1);
    queue_traffic(pool, 60, 0);
    clk_cycles(80);
    busy_clear(32'h1, 1, 0, "clear with COUNT_EN off");
    wait_drained("clear with COUNT_EN off", 20000);
    check_counters("clear with COUNT_EN off", 1, 0);
    set_control(CONTROL_DEFAULT);
    queue_traffic(pool, 30, 1);
    wait_drained("counting again", 20000);
    check_counters("counting again after the clear", 1, -1);

    // A clear and a change of COUNT_EN in one write: the counters restart from the clear and count as the
    // new COUNT_EN says from the clear's own cycle on. Clear and stop leaves every counter at 0.
    queue_traffic(pool, 60, 0);
    clk_cycles(80);
    busy_clear(32'h1, 1, 0, "clear and stop");
    wait_drained("clear and stop", 20000);
    check_counters("clear and stop", 1, 0);
    queue_traffic(pool, 60, 0);
    clk_cycles(80);
    busy_clear(CONTROL_DEFAULT, 1, 0, "clear and start");
    wait_drained("clear and start", 20000);
    check_counters("clear and start", 1, -1);
    quiet_clear(32'h1, 1, 0, "quiet clear and stop");
    queue_traffic(pool, 20, 0);
    wait_drained("stopped after a quiet clear", 20000);
    check_counters("stopped after a quiet clear", 1, 0);
    set_control(CONTROL_DEFAULT);

    // CONTROL written again while a clear is on its way: the clear still takes place, and the second
    // write's COUNT_EN applies two clk cycles after the clear
    queue_traffic(pool, 60, 0);
    clk_cycles(80);
    follow_control = 32'h1;
    busy_clear(CONTROL_DEFAULT, 1, 0, "clear, then COUNT_EN off");
    follow_control = -1;
    wait_drained("clear, then COUNT_EN off", 20000);
    check_counters("clear, then COUNT_EN off", 1, -1);
    set_control(CONTROL_DEFAULT);

    // BYPASS_HITS exactly, from spaced repeats of one ray, which hit from the second on: across a quiet
    // clear, which leaves the slots alone, and with a clear among the hits
    flush_slots();
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) queue_ray(segment_ray(pool, 0), SPACED_GAP);
    wait_drained("spaced hits", 4000);
    quiet_clear(CONTROL_DEFAULT, 1, 0, "quiet clear after spaced hits");
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) queue_ray(segment_ray(pool, 0), SPACED_GAP);
    wait_drained("spaced hits after a clear", 4000);
    expect_exact_hits("spaced hits after a clear");
    check_counters("spaced hits after a clear", 1, 6);
    /* verilator unroll_disable */
    for (int n = 0; n < 12; n++) queue_ray(segment_ray(pool, 0), SPACED_GAP);
    clk_cycles(100);
    busy_clear(CONTROL_DEFAULT, 1, 0, "clear among spaced hits");
    wait_drained("clear among spaced hits", 4000);
    expect_exact_hits("clear among spaced hits");
    check_counters("clear among spaced hits", 1, -1);
    covered = clears_taken;
    note($sformatf("%0d clears taken", covered));
  endtask

  // After a core reset the bench cannot tell the stalls before ray_in_ready rose, so STALL_CYCLES is
  // held to a range there.
  task automatic run_clear_reset();
    int pool;
    int flushes;
    int quiet [3];
    int running;
    bit reset_before;
    bit reset_after;
    longint write_cycle;
    transfer_t t;

    load_scenario("after_reset");
    ready_mode = READY_ALWAYS;
    play(0, op_total, 60, 8, 30);
    wait_drained("after_reset", 20000);
    check_counters("after_reset", 1, -1);
    pool = segment_total - 1;
    quiet_sweep(pool, 12);

    // a clear in the first cycle after a fabric reset, quiet and under traffic
    queue_ray(segment_ray(pool, 0), 0);
    wait_drained("fabric reset", 4000);
    clk_cycles(20);
    quiet_clear(CONTROL_DEFAULT, 1, 1, "quiet clear after a fabric reset");

    // a fabric reset alone under traffic, with the toggle at 1, clears nothing
    queue_traffic(pool, 100, 0);
    clk_cycles(80);
    flushes = fabric_flushes;
    assert_fabric_reset(FABRIC_RESET_CYCLES);
    wait_fabric_flush(flushes + 1);
    while (!hresetn) @(posedge hclk);
    wait_drained("fabric reset with the toggle at 1", 20000);
    check_counters("fabric reset with the toggle at 1", 1, -1);
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      queue_traffic(pool, 100, 0);
      clk_cycles(60 + $urandom_range(100));
      busy_clear(CONTROL_DEFAULT, 1, 1, $sformatf("busy clear after a fabric reset %0d", round));
      wait_drained("busy clear after a fabric reset", 20000);
      check_counters($sformatf("busy clear after a fabric reset %0d", round), 1, -1);
    end

    // a clear just before a fabric reset still takes place, and the reset clears nothing
    queue_traffic(pool, 100, 0);
    clk_cycles(80);
    ahb_write(ADDR_CONTROL, CONTROL_DEFAULT | COUNT_CLEAR, EXPECT_OKAY);
    write_cycle = longint'(ahb_responses[0].cycle_then);
    flushes = fabric_flushes;
    assert_fabric_reset(FABRIC_RESET_CYCLES);
    wait_fabric_flush(flushes + 1);
    apply_clear(write_cycle);
    while (!hresetn) @(posedge hclk);
    wait_drained("clear before a fabric reset", 20000);
    check_counters("clear before a fabric reset", 1, -1);

    // a clear in the middle of a long core reset
    queue_traffic(pool, 60, 0);
    clk_cycles(100);
    flushes = core_flushes;
    assert_core_reset(CORE_RESET_CYCLES + 80);
    wait_core_flush(flushes + 1);
    hclk_cycles(8);
    ahb_begin();
    t = ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = 32'h1;
    t.read_mask = 32'h1;
    ahb_push(t);
    ahb_push(ahb_transfer(ADDR_CONTROL, 1'b1, CONTROL_DEFAULT | COUNT_CLEAR, EXPECT_OKAY));
    t = ahb_transfer(ADDR_CONTROL, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = CONTROL_DEFAULT;
    t.read_mask = '1;
    ahb_push(t);
    t = ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, EXPECT_OKAY);
    t.read_value = 32'h1;
    t.read_mask = 32'h1;
    ahb_push(t);
    ahb_wait("clear during a core reset");
    queue_traffic(pool, 40, 0);
    wait_drained("after a clear during a core reset", 20000);
    check_counters("after a clear during a core reset", 0, -1);

    // Clears around the end of a core reset, one hclk cycle later each time. While STATUS.CORE_RESET reads
    // 1 they do nothing, also once the counters run again, from the third clk edge after rst_n rises.
    quiet = '{0, 0, 0};
    running = 0;
    /* verilator unroll_disable */
    for (int step = 0; step < 10; step++) begin
      queue_traffic(pool, 60, 0);
      clk_cycles(100 + $urandom_range(100));
      flushes = core_flushes;
      assert_core_reset(CORE_RESET_CYCLES);
      wait_core_flush(flushes + 1);
      queue_traffic(pool, 40, 0);
      while (core_low_edges < CORE_RESET_CYCLES - 8) @(posedge clk);
      hclk_cycles(step);
      ahb_begin();
      ahb_push(ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, EXPECT_OKAY));
      ahb_push(ahb_transfer(ADDR_CONTROL, 1'b1, CONTROL_DEFAULT | COUNT_CLEAR, EXPECT_OKAY));
      ahb_push(ahb_transfer(ADDR_STATUS, 1'b0, 32'h0, EXPECT_OKAY));
      ahb_wait("clear at the end of a core reset");
      reset_before = ahb_responses[0].rdata[0];
      reset_after = ahb_responses[2].rdata[0];
      write_cycle = longint'(ahb_responses[1].cycle_then);
      wait_drained("clear at the end of a core reset", 20000);
      clk_cycles(40);
      hclk_cycles(12);
      read_counters("clear at the end of a core reset");
      if (reset_before && reset_after) begin
        quiet[0]++;
        if (rst_n && write_cycle >= core_release_cycle + 3) running++;
        if (!counters_agree(-1, 0)) begin
          fail($sformatf("clear %0d while STATUS.CORE_RESET read 1 took effect: %s", step, counters_text()));
        end
      end else if (!reset_before && !reset_after) begin
        quiet[2]++;
        if (!counters_agree(write_cycle, 1)) fail($sformatf("clear %0d after the core reset: %s", step, counters_text()));
        apply_clear(write_cycle);
      end else begin
        quiet[1]++;
        if (counters_agree(write_cycle, 1)) apply_clear(write_cycle);
        else if (!counters_agree(-1, 0)) fail($sformatf("clear %0d as STATUS.CORE_RESET fell: %s", step, counters_text()));
      end
    end
    note($sformatf("clears at the end of a core reset: %0d while STATUS.CORE_RESET read 1 (%0d with the counters running), %0d as it fell, %0d after",
                   quiet[0], running, quiet[1], quiet[2]));
    if (running == 0 || quiet[2] == 0) fail("the clears at the end of a core reset missed a case");

    // Core resets of the minimum length with the toggle at 1 or 0, set long before the reset or in the
    // hclk cycle before it: no clear may follow the reset.
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      queue_traffic(pool, 60, 0);
      clk_cycles(60 + $urandom_range(60));
      if (round == 0 || round == 3) busy_clear(CONTROL_DEFAULT, 1, 0, "clear before a core reset");
      if (round == 2 || round == 3) ahb_write(ADDR_CONTROL, CONTROL_DEFAULT | COUNT_CLEAR, EXPECT_OKAY);
      flushes = core_flushes;
      assert_core_reset(CORE_RESET_CYCLES);
      wait_core_flush(flushes + 1);
      queue_traffic(pool, 40, 0);
      wait_drained("core reset after a clear", 20000);
      check_counters($sformatf("core reset %0d with the toggle at %0d", round, int'(round == 0 || round == 2)), 0, -1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer

  bit run_started = 0;
  bit run_done = 0;

  initial begin : sequencer
    // read in this process, because another initial block would reseed the ones after it
    // and move the runs' random stimulus
    if (!$value$plusargs("ident=%h", IDENT_VALUE)) $fatal(1, "missing plusarg +ident=HEX, IDENT's expected value");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("clk period %0.3f ns, hclk period %0.3f ns with phase %0.2f ns", clk_period, hclk_period,
                   hclk_phase));
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "basic": watchdog_cycles = 120000;
      "ordering": watchdog_cycles = 200000;
      "mixed": watchdog_cycles = 60000;
      "bypass": watchdog_cycles = 120000;
      "edges": watchdog_cycles = 120000;
      "tiles": watchdog_cycles = 60000;
      "ahb": watchdog_cycles = 120000;
      "reset": watchdog_cycles = 200000;
      "handshake": watchdog_cycles = 200000;
      "clear": watchdog_cycles = 120000;
      "clear_reset": watchdog_cycles = 120000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    start_run();
    run_started = 1;
    while (!run_done) @(posedge clk);
    wait_drained("end of run", 20000);
    clk_cycles(20);

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // Each run has a process of its own, which keeps the simulator's code for each one apart.
  initial begin : workload_run
    while (!run_started) @(posedge clk);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin : basic_run
    while (!run_started) @(posedge clk);
    if (test_name == "basic") begin
      run_basic();
      run_done = 1;
    end
  end

  initial begin : ordering_run
    while (!run_started) @(posedge clk);
    if (test_name == "ordering") begin
      run_ordering();
      run_done = 1;
    end
  end

  initial begin : mixed_run
    while (!run_started) @(posedge clk);
    if (test_name == "mixed") begin
      run_mixed();
      run_done = 1;
    end
  end

  initial begin : bypass_run
    while (!run_started) @(posedge clk);
    if (test_name == "bypass") begin
      run_bypass();
      run_done = 1;
    end
  end

  initial begin : edges_run
    while (!run_started) @(posedge clk);
    if (test_name == "edges") begin
      run_edges();
      run_done = 1;
    end
  end

  initial begin : tiles_run
    while (!run_started) @(posedge clk);
    if (test_name == "tiles") begin
      run_tiles();
      run_done = 1;
    end
  end

  initial begin : ahb_run
    while (!run_started) @(posedge clk);
    if (test_name == "ahb") begin
      run_ahb();
      run_done = 1;
    end
  end

  initial begin : reset_run
    while (!run_started) @(posedge clk);
    if (test_name == "reset") begin
      run_reset();
      run_done = 1;
    end
  end

  initial begin : handshake_run
    while (!run_started) @(posedge clk);
    if (test_name == "handshake") begin
      run_handshake();
      run_done = 1;
    end
  end

  initial begin : clear_run
    while (!run_started) @(posedge clk);
    if (test_name == "clear") begin
      run_clear();
      run_done = 1;
    end
  end

  initial begin : clear_reset_run
    while (!run_started) @(posedge clk);
    if (test_name == "clear_reset") begin
      run_clear_reset();
      run_done = 1;
    end
  end

endmodule
