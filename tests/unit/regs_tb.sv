// Unit testbench of regs and counters, with both resets and both clocks

module regs_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // clk at 1.0 GHz, and hclk near 500 MHz with a period and start that never line up with clk,
  // so that the crossings are seen at a slowly drifting phase
  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime HCLK_PERIOD = 1.9986282;
  localparam realtime HCLK_START = 0.3183099;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;

  // Oldest counter value, in clk cycles, that a read may return. Just after a reset the copies can be
  // older, because the handshake stops during the reset.
  localparam int AGE_LIMIT = 28;
  localparam int AGE_LIMIT_AFTER_RESET = 56;
  localparam int HISTORY = 4096;

  // given by the run, because every new base takes the next revision in IDENT[7:0]
  logic [31:0] IDENT_VALUE;

  // register addresses
  localparam logic [11:0] ADDRESS_IDENT = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER = 12'h010;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // resets, synchronized as at the top
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_reset_n;
  logic hreset_n;

  reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n_async(rst_n),
    .reset_n      (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk          (hclk),
    .reset_n_async(hresetn),
    .reset_n      (hreset_n)
  );

  // bus and core signals
  logic                 ahb_hsel;
  logic [11:0]          ahb_haddr;
  logic [1:0]           ahb_htrans;
  logic                 ahb_hwrite;
  logic [2:0]           ahb_hsize;
  logic                 ahb_hready;
  logic [31:0]          ahb_hwdata;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hreadyout;
  logic                 ahb_hresp;
  logic                 control_bypass_enable;
  logic                 control_count_enable;
  logic                 bypass_enable;
  logic                 core_busy = 1'b0;
  logic                 counter_request;
  logic                 counter_acknowledge;
  logic [5:0][31:0]     held_counts;
  logic [5:0]           event_bits = '0;

  regs u_regs (
    .hclk                 (hclk),
    .hreset_n             (hreset_n),
    .core_reset_n         (core_reset_n),
    .scan_en              (1'b0),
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
    .core_busy            (core_busy),
    .counter_request      (counter_request),
    .counter_acknowledge  (counter_acknowledge),
    .held_counts          (held_counts)
  );

  counters u_counters (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (1'b0),
    .fabric_reset_n       (hreset_n),
    .control_bypass_enable(control_bypass_enable),
    .control_count_enable (control_count_enable),
    .bypass_enable        (bypass_enable),
    .ray_accepted         (event_bits[0]),
    .result_delivered     (event_bits[1]),
    .key_accepted         (event_bits[2]),
    .bypass_hit           (event_bits[3]),
    .singular_delivered   (event_bits[4]),
    .ray_stalled          (event_bits[5]),
    .counter_request      (counter_request),
    .counter_acknowledge  (counter_acknowledge),
    .held_counts          (held_counts)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // core events and the reference counts
  bit               events_on = 1'b0;
  int               event_percent = 30;
  bit               expected_count_enable = 1'b1;
  logic [5:0][31:0] reference = '0;
  logic [31:0]      history [HISTORY][6];
  int               clk_cycles = 0;
  int               oldest_age_seen = 0;
  int               oldest_age_steady = 0;

  always @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      event_bits[index] <= events_on && ($urandom_range(99) < event_percent);
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (!core_reset_n) begin
        reference[index] = '0;
      end else if (expected_count_enable && event_bits[index]) begin
        reference[index] = reference[index] + 32'd1;
      end
    end
    clk_cycles = clk_cycles + 1;
    for (int index = 0; index < 6; index++) begin
      history[clk_cycles % HISTORY][index] = reference[index];
    end
  end

  // age in clk cycles, at clk cycle now, of the newest reference value equal to value, or -1
  function automatic int reference_age(input int index, input logic [31:0] value, input int now);
    for (int age = 0; age <= AGE_LIMIT_AFTER_RESET; age++) begin
      if (history[(now - age) % HISTORY][index] === value) begin
        return age;
      end
    end
    return -1;
  endfunction

  // AHB-Lite master and interconnect
  // A transfer with ours = 0 goes to a second slave, which inserts other_waits wait states, so that
  // our slave sees ahb_hready low with its next transfer waiting in the address phase.
  typedef struct {
    bit          ours;
    bit          write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [2:0]  size;
    int          other_waits;
    int          idle_before;
  } transfer_t;

  typedef struct {
    transfer_t   transfer;
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bit          shape_ok;
    bit          abandoned;
    bit          closed_in_reset;
    int          clk_cycle;
  } response_t;

  transfer_t   pending[$];
  response_t   responses[$];
  int          issued_count = 0;
  int          completed_count = 0;
  bit          master_run = 1'b0;

  logic        address_valid = 1'b0;
  transfer_t   address_transfer;
  logic        data_valid = 1'b0;
  transfer_t   data_transfer;
  int          data_waits = 0;
  int          data_error_waits = 0;
  logic        data_last_hresp = 1'b0;
  int          other_wait = 0;
  logic [63:0] noise = '0;

  logic data_ours;

  assign data_ours = data_valid && data_transfer.ours;
  assign ahb_hready = !data_valid || (data_ours ? ahb_hreadyout : other_wait == 0);

  // Between transfers the address and control lines carry junk, and hsel is sometimes high with IDLE.
  assign ahb_hsel = address_valid ? address_transfer.ours : noise[0];
  assign ahb_htrans = address_valid ? 2'b10 : {1'b0, noise[1]};
  assign ahb_haddr = address_valid ? address_transfer.address : noise[13:2];
  assign ahb_hwrite = address_valid ? address_transfer.write : noise[14];
  assign ahb_hsize = address_valid ? address_transfer.size : noise[17:15];
  assign ahb_hwdata = (data_valid && data_transfer.write) ? data_transfer.write_data : noise[63:32];

  always @(posedge hclk) begin
    noise <= {$urandom, $urandom};
    if (!master_run) begin
      // transfers in flight are dropped, as a master in reset drops them
      for (int slot = 0; slot < int'(data_valid) + int'(address_valid); slot++) begin
        response_t response;
        response = '{default: 0};
        response.transfer = (slot == 0 && data_valid) ? data_transfer : address_transfer;
        response.abandoned = 1'b1;
        responses.push_back(response);
        completed_count++;
      end
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      other_wait <= 0;
    end else begin
      if (data_valid && ahb_hready) begin
        response_t response;
        response.transfer = data_transfer;
        response.read_data = ahb_hrdata;
        response.error = data_ours ? ahb_hresp : 1'b0;
        response.waits = data_waits;
        response.abandoned = 1'b0;
        response.closed_in_reset = !hreset_n;
        response.clk_cycle = clk_cycles;
        if (response.error) begin
          response.shape_ok = data_waits >= 1 && data_last_hresp && data_error_waits == 1;
        end else begin
          response.shape_ok = data_error_waits == 0;
        end
        responses.push_back(response);
        completed_count++;
      end else if (data_valid) begin
        data_waits <= data_waits + 1;
        data_error_waits <= data_error_waits + int'(ahb_hresp && data_ours);
        data_last_hresp <= ahb_hresp;
        if (other_wait > 0) begin
          other_wait <= other_wait - 1;
        end
      end

      if (ahb_hready) begin
        data_valid <= address_valid;
        data_transfer <= address_transfer;
        data_waits <= 0;
        data_error_waits <= 0;
        data_last_hresp <= 1'b0;
        other_wait <= (address_valid && !address_transfer.ours) ? address_transfer.other_waits : 0;
        if (pending.size() > 0 && pending[0].idle_before == 0) begin
          address_valid <= 1'b1;
          address_transfer <= pending.pop_front();
        end else begin
          if (pending.size() > 0) begin
            pending[0].idle_before--;
          end
          address_valid <= 1'b0;
        end
      end
    end
  end

  // bus monitor: outside its own data phase our slave shows OKAY with hreadyout high
  int quiet_cycles = 0;
  int monitor_errors = 0;
  bit monitor_unknown = 1'b0;

  always @(posedge hclk) begin
    quiet_cycles <= master_run ? quiet_cycles + 1 : 0;
    if (master_run && quiet_cycles > 3 && !data_ours) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        monitor_errors++;
        $display("MONITOR at %0t: hreadyout %b hresp %b outside a data phase", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
    if (monitor_unknown && hreset_n && core_reset_n) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, counter_request, control_bypass_enable, control_count_enable})) begin
        monitor_errors++;
        $display("MONITOR at %0t: unknown control output on hclk", $realtime);
      end
    end
  end

  // handshake monitor: the held counts do not move while the acknowledge is high
  logic [5:0][31:0] held_before;
  logic             acknowledge_before = 1'b0;

  always @(posedge clk) begin
    if (acknowledge_before === 1'b1 && counter_acknowledge === 1'b1 && held_counts !== held_before) begin
      monitor_errors++;
      $display("MONITOR at %0t: held counts changed under the acknowledge", $realtime);
    end
    if (monitor_unknown && hreset_n && core_reset_n) begin
      if ($isunknown({counter_acknowledge, bypass_enable})) begin
        monitor_errors++;
        $display("MONITOR at %0t: unknown control output on clk", $realtime);
      end
    end
    held_before <= held_counts;
    acknowledge_before <= counter_acknowledge;
  end

  // copy monitor: the copy clock pulses once per handshake
  int copy_pulses = 0;

  always @(posedge u_regs.copy_clk) begin
    if (!u_regs.core_in_reset) begin
      copy_pulses++;
    end
  end

  always @(posedge counter_request) begin
    if (monitor_unknown && copy_pulses > 1) begin
      monitor_errors++;
      $display("MONITOR at %0t: %0d copies in one handshake", $realtime, copy_pulses);
    end
    copy_pulses = 0;
  end

  // Each reset clears its own side of the handshake at once, and the other side as soon as it has
  // passed the two synchronizer flops.
  always @(negedge core_reset_n) begin
    if (monitor_unknown) begin
      @(posedge clk);
      #0.01;
      check(counter_acknowledge === 1'b0, "acknowledge cleared one clk edge into the core reset");
      repeat (4) @(posedge hclk);
      #0.01;
      check(counter_request === 1'b0, "request cleared four hclk edges into the core reset");
    end
  end

  always @(posedge core_reset_n) begin
    if (monitor_unknown) begin
      check(counter_request === 1'b0 && counter_acknowledge === 1'b0, "handshake idle at the end of the core reset");
    end
  end

  always @(negedge hreset_n) begin
    if (monitor_unknown) begin
      @(posedge hclk);
      #0.01;
      check(counter_request === 1'b0, "request cleared one hclk edge into the fabric reset");
    end
  end

  always @(negedge hreset_n) begin
    if (monitor_unknown) begin
      repeat (3) @(posedge clk);
      #0.01;
      check(counter_acknowledge === 1'b0, "acknowledge cleared three clk edges into the fabric reset");
    end
  end

  always @(posedge hreset_n) begin
    if (monitor_unknown) begin
      check(counter_request === 1'b0 && counter_acknowledge === 1'b0, "handshake idle at the end of the fabric reset");
    end
  end

  // reset monitor: in the fabric reset our slave keeps hreadyout high, unless it holds a transfer
  // that it took while in reset
  logic transfer_taken_in_reset = 1'b0;
  int   hclk_cycles = 0;

  always @(posedge hclk) begin
    hclk_cycles <= hclk_cycles + 1;
    if (hclk_cycles > 2 && hreset_n === 1'b0 && !transfer_taken_in_reset && ahb_hreadyout !== 1'b1) begin
      monitor_errors++;
      $display("MONITOR at %0t: hreadyout low in the fabric reset", $realtime);
    end
    if (ahb_hready) begin
      transfer_taken_in_reset <= ahb_hsel && ahb_htrans[1] && !hreset_n;
    end
  end

  // bus access helpers
  task automatic queue_transfer(input bit ours, input bit write, input logic [11:0] address,
                                input logic [31:0] write_data, input logic [2:0] size = 3'd2,
                                input int other_waits = 0, input int idle_before = 0);
    transfer_t transfer;
    transfer.ours = ours;
    transfer.write = write;
    transfer.address = address;
    transfer.write_data = write_data;
    transfer.size = size;
    transfer.other_waits = other_waits;
    transfer.idle_before = idle_before;
    pending.push_back(transfer);
    issued_count++;
  endtask

  task automatic wait_all_done();
    int cycles = 0;
    while (completed_count < issued_count && cycles < 2000) begin
      @(posedge hclk);
      cycles++;
    end
    check(completed_count == issued_count, "bus transfers completed");
    completed_count = issued_count;
    pending.delete();
    #0.01;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output response_t response, input logic [2:0] size = 3'd2);
    responses.delete();
    queue_transfer(1'b1, write, address, write_data, size);
    wait_all_done();
    if (responses.size() > 0) begin
      response = responses.pop_front();
    end else begin
      response = '{default: 0};
      response.error = 1'bx;
    end
  endtask

  task automatic expect_okay(input response_t response, input string what);
    check(response.error === 1'b0 && response.shape_ok && response.waits == 0,
          $sformatf("%s: OKAY with no wait (error %b, waits %0d)", what, response.error, response.waits));
  endtask

  task automatic expect_error(input response_t response, input string what);
    check(response.error === 1'b1 && response.shape_ok,
          $sformatf("%s: two-cycle ERROR (error %b, waits %0d, shape %b)", what, response.error,
                    response.waits, response.shape_ok));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    response_t response;
    access(1'b0, address, '0, response);
    expect_okay(response, what);
    check(response.read_data === expected,
          $sformatf("%s: read %h, expected %h", what, response.read_data, expected));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
    response_t response;
    access(1'b1, address, data, response);
    expect_okay(response, what);
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return ADDRESS_COUNTER + 12'(4 * index);
  endfunction

  // A read of a counter returns one of the recent reference values.
  task automatic check_counter_response(input response_t response, input int index, input string what,
                                        input bit steady = 1'b1);
    int age;
    expect_okay(response, what);
    age = reference_age(index, response.read_data, response.clk_cycle);
    check(age >= 0 && (!steady || age <= AGE_LIMIT),
          $sformatf("%s: counter %0d read %h (age %0d), reference then %h", what, index,
                    response.read_data, age, history[response.clk_cycle % HISTORY][index]));
    if (steady && age > oldest_age_steady) begin
      oldest_age_steady = age;
    end
    if (age > oldest_age_seen) begin
      oldest_age_seen = age;
    end
  endtask

  // all six counters in one burst of back-to-back reads
  task automatic check_all_counters(input string what, input bit steady = 1'b1);
    responses.delete();
    for (int index = 0; index < 6; index++) begin
      queue_transfer(1'b1, 1'b0, counter_address(index), '0);
    end
    wait_all_done();
    check(responses.size() == 6, $sformatf("%s: six counter responses", what));
    for (int index = 0; index < 6 && responses.size() > 0; index++) begin
      check_counter_response(responses.pop_front(), index, what, steady);
    end
  endtask

  // with the events stopped, the copies settle on the reference exactly
  task automatic check_counters_settled(input string what);
    response_t response;
    events_on = 1'b0;
    repeat (AGE_LIMIT_AFTER_RESET + 4) @(posedge clk);
    for (int index = 0; index < 6; index++) begin
      access(1'b0, counter_address(index), '0, response);
      expect_okay(response, what);
      check(response.read_data === reference[index],
            $sformatf("%s: counter %0d settled at %h, reference %h", what, index, response.read_data,
                      reference[index]));
    end
  endtask

  // Transfers that ran into a reset: a counter read may answer ERROR while the core is in reset, and
  // CONTROL reads 2 before a fabric reset and 3 after it.
  task automatic check_traffic(input bit control_kept, input string what);
    int abandoned = 0;
    foreach (responses[slot]) begin
      response_t response;
      response = responses[slot];
      if (response.abandoned) begin
        abandoned++;
      end else if (response.closed_in_reset) begin
        check(response.shape_ok, $sformatf("%s: response shape in the fabric reset", what));
      end else if (response.transfer.address >= ADDRESS_COUNTER) begin
        if (response.error !== 1'b1) begin
          check_counter_response(response, int'(response.transfer.address[11:2]) - int'(ADDRESS_COUNTER[11:2]), what, 1'b0);
        end else begin
          check(response.shape_ok, $sformatf("%s: ERROR shape", what));
        end
      end else begin
        check(response.error === 1'b0 && response.shape_ok, $sformatf("%s: OKAY to %h", what, response.transfer.address));
        if (response.transfer.address == ADDRESS_IDENT) begin
          check(response.read_data === IDENT_VALUE, $sformatf("%s: IDENT value", what));
        end else begin
          check(response.read_data === 32'h2 || (!control_kept && response.read_data === 32'h3),
                $sformatf("%s: CONTROL value %h", what, response.read_data));
        end
      end
    end
    check(control_kept ? abandoned == 0 : abandoned <= 2, $sformatf("%s: %0d transfers dropped", what, abandoned));
  endtask

  task automatic wait_core_out_of_reset();
    response_t response;
    int tries = 0;
    do begin
      access(1'b0, ADDRESS_STATUS, '0, response);
      tries++;
    end while (response.read_data[0] !== 1'b0 && tries < 50);
    check(response.read_data[0] === 1'b0, "STATUS.CORE_RESET clears after the core reset");
  endtask

  // reset drivers, running beside the tests
  // A core reset starts at once and lasts core_reset_cycles clk periods. A fabric reset lasts the
  // minimum. With fabric_reset_aligned it starts and ends at hclk edges, and the master starts again
  // in the cycle in which hresetn rises, as an AHB master may. Otherwise it starts at once.
  event    core_reset_start;
  event    fabric_reset_start;
  int      core_reset_cycles = CORE_RESET_CYCLES;
  bit      fabric_reset_aligned = 1'b1;
  bit      core_reset_active = 1'b0;
  bit      fabric_reset_active = 1'b0;
  realtime fabric_reset_asserted_at = 0.0;

  always begin
    @(core_reset_start);
    rst_n = 1'b0;
    #(core_reset_cycles * CLK_PERIOD);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
  end

  always begin
    @(fabric_reset_start);
    if (fabric_reset_aligned) begin
      @(negedge hclk);
      master_run = 1'b0;
      @(posedge hclk);
      hresetn <= 1'b0;
      repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
      @(negedge hclk);
      master_run = 1'b1;
      @(posedge hclk);
      hresetn <= 1'b1;
    end else begin
      // Here the master stops up to three cycles late, as one with its own reset synchronizer would.
      fabric_reset_asserted_at = $realtime;
      hresetn = 1'b0;
      repeat ($urandom_range(0, 3)) @(posedge hclk);
      master_run = 1'b0;
      #(fabric_reset_asserted_at + FABRIC_RESET_CYCLES * HCLK_PERIOD - $realtime);
      hresetn = 1'b1;
      master_run = 1'b1;
    end
    fabric_reset_active = 1'b0;
  end

  // The core reset is started just after a clk edge, so that exactly cycles edges see it.
  task automatic start_core_reset(input int cycles);
    @(posedge clk);
    #0.1;
    core_reset_cycles = cycles;
    core_reset_active = 1'b1;
    -> core_reset_start;
  endtask

  task automatic start_fabric_reset(input bit aligned);
    fabric_reset_aligned = aligned;
    fabric_reset_active = 1'b1;
    -> fabric_reset_start;
  endtask

  task automatic fabric_reset_pulse();
    start_fabric_reset(1'b1);
    while (fabric_reset_active) begin
      @(posedge hclk);
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("FAIL: watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "regs_tb timed out");
  end

  // power-up: both resets at their minimum, from an unknown start
  task automatic test_power_up();
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    master_run = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    #(CORE_RESET_CYCLES * CLK_PERIOD + 0.1 - $realtime);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    monitor_unknown = 1'b1;
    check(!$isunknown({ahb_hreadyout, ahb_hresp, counter_request, counter_acknowledge, bypass_enable}),
          "power-up: no unknown control output after reset");
    wait_core_out_of_reset();
  endtask

  // register reads after reset
  task automatic test_register_access();
    expect_read(ADDRESS_IDENT, IDENT_VALUE, "IDENT");
    expect_read(ADDRESS_CONTROL, 32'h3, "CONTROL after reset");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS idle");
    for (int index = 0; index < 6; index++) begin
      expect_read(counter_address(index), 32'h0, $sformatf("counter %0d after reset", index));
    end
    check(bypass_enable === 1'b1, "BYPASS_EN reaches the core after reset");

    // STATUS.BUSY
    core_busy = 1'b1;
    repeat (4) @(posedge hclk);
    expect_read(ADDRESS_STATUS, 32'h2, "STATUS.BUSY set");
    core_busy = 1'b0;
    repeat (4) @(posedge hclk);
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS.BUSY clear");

    // CONTROL writes, and BYPASS_EN into the core
    for (int pattern = 0; pattern < 6; pattern++) begin
      logic [31:0] written;
      written = (pattern < 4) ? 32'(pattern) : ((pattern == 4) ? 32'hFFFF_FFFC : 32'hA5A5_A5A6);
      write_okay(ADDRESS_CONTROL, written, $sformatf("CONTROL write %h", written));
      expect_read(ADDRESS_CONTROL, {30'b0, written[1:0]}, $sformatf("CONTROL after write %h", written));
      repeat (4) @(posedge clk);
      check(bypass_enable === written[0], $sformatf("BYPASS_EN in the core after write %h", written));
    end
    write_okay(ADDRESS_CONTROL, 32'h3, "CONTROL back to default");

    // writes to read-only registers are ignored
    write_okay(ADDRESS_IDENT, 32'h0, "IDENT write");
    expect_read(ADDRESS_IDENT, IDENT_VALUE, "IDENT after write");
    write_okay(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS write");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after write");
    for (int index = 0; index < 6; index++) begin
      write_okay(counter_address(index), 32'h1234_5678, $sformatf("counter %0d write", index));
      expect_read(counter_address(index), 32'h0, $sformatf("counter %0d after write", index));
    end
  endtask

  // counting, read while the counters run
  task automatic test_counting();
    events_on = 1'b1;
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(5, 60)) @(posedge hclk);
      check_all_counters($sformatf("running counters, round %0d", round));
    end
    check_counters_settled("counters after a run");

    // COUNT_EN low stops every counter
    write_okay(ADDRESS_CONTROL, 32'h1, "COUNT_EN off");
    repeat (6) @(posedge clk);
    expected_count_enable = 1'b0;
    events_on = 1'b1;
    repeat (300) @(posedge clk);
    check_counters_settled("counters with COUNT_EN off");
    write_okay(ADDRESS_CONTROL, 32'h3, "COUNT_EN on");
    repeat (6) @(posedge clk);
    expected_count_enable = 1'b1;
    events_on = 1'b1;
    repeat (300) @(posedge clk);
    check_counters_settled("counters with COUNT_EN on again");
  endtask

  // every counter wraps at 32 bits
  task automatic test_wrap();
    @(negedge clk);
    for (int index = 0; index < 6; index++) begin
      reference[index] = 32'hFFFF_FFF0 + 32'(index);
    end
    force u_counters.counts = reference;
    @(negedge clk);
    release u_counters.counts;
    events_on = 1'b1;
    event_percent = 80;
    for (int round = 0; round < 6; round++) begin
      repeat (10) @(posedge hclk);
      check_all_counters($sformatf("counters across the wrap, round %0d", round));
    end
    check_counters_settled("counters after the wrap");
    for (int index = 0; index < 6; index++) begin
      check(reference[index] < 32'h100, $sformatf("counter %0d wrapped", index));
    end
    event_percent = 30;
  endtask

  // ERROR cases
  task automatic test_errors();
    response_t response;

    for (int address = 0; address < 12'h040; address += 1) begin
      bit mapped;
      mapped = address[1:0] == 2'b00 && (address <= 12'h008 || (address >= 12'h010 && address <= 12'h024));
      if (!mapped) begin
        access(1'b0, 12'(address), '0, response);
        expect_error(response, $sformatf("read of unmapped or misaligned %h", address));
        access(1'b1, 12'(address), 32'h0, response);
        expect_error(response, $sformatf("write of unmapped or misaligned %h", address));
      end
    end
    for (int item = 0; item < 5; item++) begin
      logic [11:0] far_address;
      far_address = (item == 0) ? 12'h100 : (item == 1) ? 12'h404 : (item == 2) ? 12'h810 : (item == 3) ? 12'hFFC : 12'hC00;
      access(1'b0, far_address, '0, response);
      expect_error(response, $sformatf("read of unmapped %h", far_address));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(1'b0, ADDRESS_IDENT, '0, response, 3'(size));
        expect_error(response, $sformatf("IDENT read with hsize %0d", size));
        access(1'b1, ADDRESS_CONTROL, 32'h0, response, 3'(size));
        expect_error(response, $sformatf("CONTROL write with hsize %0d", size));
        access(1'b0, ADDRESS_COUNTER, '0, response, 3'(size));
        expect_error(response, $sformatf("counter read with hsize %0d", size));
      end
    end
    expect_read(ADDRESS_CONTROL, 32'h3, "CONTROL unchanged by erroneous writes");

    // an ERROR followed at once by an OKAY transfer
    responses.delete();
    queue_transfer(1'b1, 1'b0, 12'h00C, '0);
    queue_transfer(1'b1, 1'b0, ADDRESS_IDENT, '0);
    queue_transfer(1'b1, 1'b1, 12'h002, 32'h0);
    queue_transfer(1'b1, 1'b1, ADDRESS_CONTROL, 32'h2);
    queue_transfer(1'b1, 1'b0, ADDRESS_CONTROL, '0);
    wait_all_done();
    check(responses.size() == 5, "back-to-back ERROR and OKAY: five responses");
    if (responses.size() == 5) begin
      expect_error(responses[0], "back-to-back: unmapped read");
      expect_okay(responses[1], "back-to-back: IDENT read");
      check(responses[1].read_data === IDENT_VALUE, "back-to-back: IDENT value");
      expect_error(responses[2], "back-to-back: misaligned write");
      expect_okay(responses[3], "back-to-back: CONTROL write");
      expect_okay(responses[4], "back-to-back: CONTROL read");
      check(responses[4].read_data === 32'h2, "back-to-back: CONTROL value");
    end
    write_okay(ADDRESS_CONTROL, 32'h3, "CONTROL back to default");
  endtask

  // wait states from another slave, with our transfers waiting in the address phase
  task automatic test_wait_states();
    events_on = 1'b1;
    for (int round = 0; round < 60; round++) begin
      int          kinds [6];
      logic [31:0] written;
      responses.delete();
      written = $urandom;
      for (int slot = 0; slot < 6; slot++) begin
        kinds[slot] = $urandom_range(0, 4);
      end
      foreach (kinds[slot]) begin
        case (kinds[slot])
          0: queue_transfer(1'b0, 1'($urandom_range(0, 1)), ADDRESS_CONTROL, 32'h0, 3'd2, $urandom_range(0, 5), $urandom_range(0, 1));
          1: queue_transfer(1'b1, 1'b0, ADDRESS_IDENT, '0, 3'd2, 0, $urandom_range(0, 1));
          2: queue_transfer(1'b1, 1'b1, ADDRESS_CONTROL, {written[31:2], 2'b11}, 3'd2, 0, $urandom_range(0, 1));
          3: queue_transfer(1'b1, 1'b0, ADDRESS_CONTROL, '0, 3'd2, 0, $urandom_range(0, 1));
          default: queue_transfer(1'b1, 1'b0, counter_address(slot), '0, 3'd2, 0, $urandom_range(0, 1));
        endcase
      end
      wait_all_done();
      check(responses.size() == 6, $sformatf("wait states round %0d: six responses", round));
      for (int slot = 0; slot < 6 && slot < responses.size(); slot++) begin
        case (kinds[slot])
          0: check(responses[slot].waits == responses[slot].transfer.other_waits,
                   $sformatf("wait states round %0d: other slave took its waits", round));
          1: begin
            expect_okay(responses[slot], $sformatf("wait states round %0d: IDENT", round));
            check(responses[slot].read_data === IDENT_VALUE, $sformatf("wait states round %0d: IDENT value", round));
          end
          2: expect_okay(responses[slot], $sformatf("wait states round %0d: CONTROL write", round));
          3: begin
            expect_okay(responses[slot], $sformatf("wait states round %0d: CONTROL read", round));
            check(responses[slot].read_data === 32'h3, $sformatf("wait states round %0d: CONTROL value %h",
                                                                 round, responses[slot].read_data));
          end
          default: check_counter_response(responses[slot], slot, $sformatf("wait states round %0d", round));
        endcase
      end
    end
    check_counters_settled("counters after the wait-state rounds");
    expect_read(ADDRESS_CONTROL, 32'h3, "CONTROL after the wait-state rounds");
  endtask

  // core reset alone: core registers answer ERROR, CONTROL is kept
  task automatic test_core_reset();
    response_t response;

    // This reset is longer than the minimum, to leave time for the accesses made during it.
    write_okay(ADDRESS_CONTROL, 32'h2, "CONTROL before the core reset");
    events_on = 1'b1;
    start_core_reset(200);
    do begin
      access(1'b0, ADDRESS_STATUS, '0, response);
    end while (response.read_data[0] !== 1'b1 && rst_n === 1'b0);
    check(response.read_data[0] === 1'b1, "STATUS.CORE_RESET set during the core reset");
    for (int index = 0; index < 6; index++) begin
      access(1'b0, counter_address(index), '0, response);
      expect_error(response, $sformatf("counter %0d read during the core reset", index));
      access(1'b1, counter_address(index), 32'h0, response);
      expect_error(response, $sformatf("counter %0d write during the core reset", index));
    end
    expect_read(ADDRESS_IDENT, IDENT_VALUE, "IDENT during the core reset");
    expect_read(ADDRESS_CONTROL, 32'h2, "CONTROL during the core reset");
    check(rst_n === 1'b0, "accesses made within the core reset");
    @(posedge rst_n);
    access(1'b0, counter_address(0), '0, response);
    expect_error(response, "counter read in the first cycle after the core reset");
    wait_core_out_of_reset();
    check_all_counters("counters after the core reset", 1'b0);
    check_counters_settled("counters settled after the core reset");
    expect_read(ADDRESS_CONTROL, 32'h2, "CONTROL kept through the core reset");
    write_okay(ADDRESS_CONTROL, 32'h3, "CONTROL back to default");
  endtask

  // fabric reset alone: CONTROL back to default, counters keep counting
  task automatic test_fabric_reset();
    logic [31:0] value;

    write_okay(ADDRESS_CONTROL, 32'h2, "CONTROL before the fabric reset");
    events_on = 1'b1;
    repeat (100) @(posedge clk);
    value = reference[0];
    @(negedge hclk);
    master_run = 1'b0;
    responses.delete();
    queue_transfer(1'b1, 1'b0, ADDRESS_CONTROL, '0);
    start_fabric_reset(1'b1);
    repeat (4) @(posedge hclk);
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "OKAY and hreadyout high during the fabric reset");
    wait_all_done();
    check(responses.size() == 1 && responses[0].error === 1'b0 && responses[0].read_data === 32'h3,
          "CONTROL read in the first cycle after the fabric reset gives the default");
    check_all_counters("counters after the fabric reset", 1'b0);
    check(reference[0] > value, "counters not cleared by the fabric reset");
    check_counters_settled("counters settled after the fabric reset");
  endtask

  // a transfer in the first cycle after hresetn rises is held, not lost
  task automatic test_first_cycle();
    for (int kind = 0; kind < 4; kind++) begin
      @(negedge hclk);
      master_run = 1'b0;
      responses.delete();
      case (kind)
        0: queue_transfer(1'b1, 1'b1, ADDRESS_CONTROL, 32'h0);
        1: queue_transfer(1'b1, 1'b1, ADDRESS_CONTROL, 32'h1);
        2: queue_transfer(1'b1, 1'b0, ADDRESS_IDENT, '0);
        default: queue_transfer(1'b1, 1'b0, 12'h00C, '0);
      endcase
      queue_transfer(1'b1, 1'b0, ADDRESS_CONTROL, '0);
      fabric_reset_pulse();
      wait_all_done();
      check(responses.size() == 2, $sformatf("first-cycle transfer %0d: two responses", kind));
      if (responses.size() == 2) begin
        check(responses[0].waits >= 1, $sformatf("first-cycle transfer %0d: held while in reset (%0d waits)",
                                                 kind, responses[0].waits));
        case (kind)
          0: check(responses[1].read_data === 32'h0, "first-cycle write of 0 to CONTROL kept");
          1: check(responses[1].read_data === 32'h1, "first-cycle write of 1 to CONTROL kept");
          2: check(responses[0].read_data === IDENT_VALUE && !responses[0].error && responses[0].shape_ok,
                   "first-cycle read of IDENT");
          default: check(responses[0].error === 1'b1 && responses[0].shape_ok, "first-cycle unmapped read answers ERROR");
        endcase
        expect_okay(responses[1], $sformatf("first-cycle transfer %0d: the next transfer", kind));
      end
    end
    write_okay(ADDRESS_CONTROL, 32'h3, "CONTROL back to default");
  endtask

  // each reset alone and both together, started at every point of a handshake
  task automatic test_reset_sweep();
    int    phase_seen [3][4];
    string reset_names [3];

    reset_names[0] = "core";
    reset_names[1] = "fabric";
    reset_names[2] = "both";

    foreach (phase_seen[kind, phase]) begin
      phase_seen[kind][phase] = 0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 36; step++) begin
        realtime offset;
        offset = step * 0.7310585;
        write_okay(ADDRESS_CONTROL, 32'h2, $sformatf("%s reset at step %0d: CONTROL before", reset_names[kind], step));
        events_on = 1'b1;
        @(posedge counter_request);

        // bus traffic running into the reset
        responses.delete();
        for (int slot = 0; slot < 12; slot++) begin
          case (slot % 3)
            0: queue_transfer(1'b1, 1'b0, ADDRESS_IDENT, '0);
            1: queue_transfer(1'b1, 1'b0, ADDRESS_CONTROL, '0);
            default: queue_transfer(1'b1, 1'b0, counter_address(slot % 6), '0);
          endcase
        end
        #(offset);
        phase_seen[kind][{counter_request, counter_acknowledge}]++;
        if (kind != 0) begin
          start_fabric_reset(1'b0);
        end
        if (kind != 1) begin
          core_reset_cycles = CORE_RESET_CYCLES;
          core_reset_active = 1'b1;
          -> core_reset_start;
        end
        while (core_reset_active || fabric_reset_active) begin
          @(posedge hclk);
        end
        wait_all_done();
        check_traffic(kind == 0, $sformatf("%s reset at step %0d: traffic", reset_names[kind], step));
        wait_core_out_of_reset();
        expect_read(ADDRESS_CONTROL, (kind == 0) ? 32'h2 : 32'h3,
                    $sformatf("%s reset at step %0d: CONTROL after", reset_names[kind], step));
        check_all_counters($sformatf("%s reset at step %0d", reset_names[kind], step), 1'b0);
        repeat (AGE_LIMIT) @(posedge clk);
        check_all_counters($sformatf("%s reset at step %0d, later", reset_names[kind], step));
      end
      check_counters_settled($sformatf("counters settled after the %s reset sweep", reset_names[kind]));
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s reset started with {request, acknowledge} = 00: %0d, 01: %0d, 10: %0d, 11: %0d",
               reset_names[kind], phase_seen[kind][0], phase_seen[kind][1], phase_seen[kind][2], phase_seen[kind][3]);
      for (int phase = 0; phase < 4; phase++) begin
        check(phase_seen[kind][phase] > 0, $sformatf("%s reset started in handshake phase %0d", reset_names[kind], phase));
      end
    end
  endtask

  // tests
  initial begin
    // read in this process, because another initial block would reseed the ones after it
    // and move the runs' random stimulus
    if (!$value$plusargs("ident=%h", IDENT_VALUE)) $fatal(1, "missing plusarg +ident=HEX, IDENT's expected value");
    test_power_up();
    test_register_access();
    test_counting();
    test_wrap();
    test_errors();
    test_wait_states();
    test_core_reset();
    test_fabric_reset();
    test_first_cycle();
    test_reset_sweep();

    check(monitor_errors == 0, $sformatf("bus and handshake monitors (%0d faults)", monitor_errors));
    $display("oldest counter value returned: %0d clk cycles in steady state, %0d just after a reset",
             oldest_age_steady, oldest_age_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

endmodule
