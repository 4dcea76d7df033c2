// Unit testbench of the tile: feeds rays from a vector file in four beats,
// acting as dispatch (two credits) and collect (pulls after done), checks
// every return beat bit for bit, and checks each done pulse against a cycle
// model of the start rule and the output register.
`timescale 1ns / 1ps

module tile_tb;

  parameter int FMA_PIPES = 2;
  parameter int PASSES = 2;

  localparam longint INTERVAL = 80 / longint'(FMA_PIPES);
  localparam int MAX_CASES = 4096;
  localparam int MAX_RAYS = MAX_CASES * 4;
  localparam longint SPINE_CYCLES = 7;

  // traffic phases
  localparam int PHASE_ISOLATED = 0;
  localparam int PHASE_BURST = 1;
  localparam int PHASE_SPACED = 2;
  localparam int PHASE_RANDOM = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         feed_valid = 1'b0;
  logic [255:0] feed_data = '0;
  logic         done;
  logic         pull = 1'b0;
  logic         ret_valid;
  logic [127:0] ret_data;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  always #0.5 clk = ~clk;

  tile #(.FMA_PIPES(FMA_PIPES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .feed_valid(feed_valid),
    .feed_data (feed_data),
    .done      (done),
    .pull      (pull),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The Newton steps hide most seed errors, so the seed table is also checked
  // against the formula directly, over every input and at each capture in the tile.
  logic [31:16] seed_input;
  logic [31:0]  seed_output;
  int           seed_captures = 0;
  int           seed_errors = 0;

  recip_seed u_seed_reference (
    .determinant(seed_input),
    .seed       (seed_output)
  );

  function automatic logic [31:0] formula_seed(logic [31:16] determinant);
    int  exponent;
    int  index;
    int  mantissa;
    real scaled;
    exponent = int'(determinant[30:23]);
    index = int'(determinant[22:16]);
    scaled = 256.0 * (256.0 / (128.0 + index + 0.5) - 1.0);
    mantissa = $rtoi(scaled + 0.5);
    if (mantissa > 255) mantissa = 255;
    if (exponent > 252) return 32'h0000_0000;
    return {determinant[31], 8'(253 - exponent), 8'(mantissa), 15'b0};
  endfunction

  initial begin
    for (int value = 0; value < 65536; value++) begin
      seed_input = 16'(value);
      #0.001;
      if (seed_output !== formula_seed(seed_input)) begin
        if (seed_errors < 10) begin
          $display("ERROR: seed of %h is %h, formula %h", seed_input, seed_output, formula_seed(seed_input));
        end
        seed_errors++;
      end
    end
  end

  // seed register in the tile, one cycle after each capture
  always @(posedge clk) begin
    if (dut.seed_capture === 1'b1) begin
      logic [31:0] expected;
      expected = formula_seed(dut.seed_source);
      @(negedge clk);
      seed_captures++;
      if (dut.seed !== expected) begin
        $display("ERROR: seed register %h after capture, formula %h", dut.seed, expected);
        seed_errors++;
      end
    end
  end

  // vectors
  logic [1279:0] cases [MAX_CASES];
  int            case_count;
  int            ray_total;
  string         case_file;
  int            case_fd;
  string         case_line;

  // per ray, by order of sending
  int           ray_case [MAX_RAYS];
  int           ray_phase [MAX_RAYS];
  longint       arrive_cycle [MAX_RAYS];
  longint       start_cycle [MAX_RAYS];
  longint       done_cycle [MAX_RAYS];
  longint       pull_cycle [MAX_RAYS];
  logic [127:0] got_beat0 [MAX_RAYS];
  logic [127:0] got_beat1 [MAX_RAYS];

  longint cycle = 0;
  int     failures = 0;
  int     passed = 0;

  // send side
  int     sent = 0;
  int     beat = 0;
  int     credits = 2;
  longint send_after = 0;

  // collect side
  int     dones = 0;
  int     pulls = 0;
  longint pull_after = 0;
  longint last_pull = -10;
  longint beats_seen = 0;

  // model of the start rule and output register
  longint schedule_length = -1;
  longint turnaround_max = 0;
  longint turnaround_min = 1 << 30;
  int     started_idle = 0;
  int     started_interval = 0;
  int     started_waiting = 0;
  int     output_waits = 0;

  function automatic int phase_of(int n);
    if (n < 10) return PHASE_ISOLATED;
    if (n < 70) return PHASE_BURST;
    if (n < 150) return PHASE_SPACED;
    return PHASE_RANDOM;
  endfunction

  // A start is decided in the cycle after beat 0 is on the port (the capture cycle):
  // at once when idle, or exactly one interval after the previous start if the capture
  // came by then, or else in the cycle of the previous ray's last ROM read.
  function automatic longint model_start(int n);
    longint captured;
    longint previous_end;
    captured = arrive_cycle[n] + 1;
    if (n == 0) return captured;
    previous_end = start_cycle[n - 1] + schedule_length;
    if (captured <= start_cycle[n - 1] + INTERVAL) return start_cycle[n - 1] + INTERVAL;
    return (captured > previous_end) ? captured : previous_end;
  endfunction

  // done follows the last ROM read by three cycles unless the output register is busy
  function automatic longint model_done(int n);
    longint move;
    move = start_cycle[n] + schedule_length + 2;
    if (n > 0 && pull_cycle[n - 1] + 1 > move) move = pull_cycle[n - 1] + 1;
    return move + 1;
  endfunction

  // earliest beat 0 of ray n, decided when ray n - 1 is sent
  function automatic longint send_time(int n);
    longint offset;
    case (phase_of(n))
      PHASE_BURST: return 0;
      PHASE_SPACED: begin
        // beat 0 from 30 to 60 cycles after the previous ray's start, both sides of the interval
        if (n % 8 == 0) offset = INTERVAL - 1;
        else if (n % 8 == 1) offset = INTERVAL;
        else offset = INTERVAL - 10 + longint'($urandom_range(0, 30));
        return start_cycle[n - 1] + offset;
      end
      default: return cycle + 4 + (($urandom_range(0, 3) == 0) ? 0 : longint'($urandom_range(0, 90)));
    endcase
  endfunction

  function automatic longint pull_delay_for(int n);
    case (phase_of(n))
      PHASE_ISOLATED, PHASE_BURST, PHASE_SPACED: return 0;
      default: begin
        if ($urandom_range(0, 9) == 0) return longint'($urandom_range(50, 200));
        return longint'($urandom_range(0, 20));
      end
    endcase
  endfunction

  // load vectors
  initial begin
    if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/tile.hex";
    case_count = 0;
    case_fd = $fopen(case_file, "r");
    if (case_fd != 0) begin
      while (case_count < MAX_CASES && $fgets(case_line, case_fd) > 0) begin
        if (case_line.len() >= 320 && case_line.substr(0, 1) != "//") begin
          if ($sscanf(case_line, "%h", cases[case_count]) == 1) case_count++;
        end
      end
      $fclose(case_fd);
    end
    if (case_count == 0) begin
      $display("ERROR: no vectors in %s", case_file);
      $display("0 passed, 1 failed");
      $error("tile testbench has no vectors");
      $finish;
    end
    ray_total = case_count * PASSES;
    $display("%0d vectors from %s, %0d rays, FMA_PIPES = %0d", case_count, case_file, ray_total, FMA_PIPES);
  end

  // reset
  initial begin
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // dispatch, collect and checks, all sampled at the clock edge
  always @(posedge clk) begin
    cycle++;

    if (rst_n) begin
      // credits come back on done, one cycle later
      if (done) begin
        if (dones >= sent) begin
          $display("ERROR: done without a ray in flight at cycle %0d", cycle - 1);
          failures++;
        end else begin
          done_cycle[dones] = cycle - 1;
          dones++;
          credits++;
          pull_after = cycle + pull_delay_for(dones - 1);
        end
      end

      // feed: an isolated ray waits for every earlier result and twenty idle cycles
      feed_valid <= 1'b0;
      feed_data <= 'x;
      if (beat > 0) begin
        feed_valid <= 1'b1;
        feed_data <= cases[ray_case[sent - 1]][256 + 256 * beat +: 256];
        beat = (beat == 3) ? 0 : beat + 1;
      end else if (sent < ray_total && credits > 0 && cycle >= send_after
                   && (phase_of(sent) != PHASE_ISOLATED || (pulls == sent && cycle >= last_pull + 20))) begin
        ray_case[sent] = sent % case_count;
        ray_phase[sent] = phase_of(sent);
        arrive_cycle[sent] = cycle;
        feed_valid <= 1'b1;
        feed_data <= cases[ray_case[sent]][256 +: 256];
        credits--;
        beat = 1;
        if (schedule_length >= 0) start_cycle[sent] = model_start(sent);
        sent++;
        if (sent < ray_total) send_after = send_time(sent);
      end

      // collect: one pull per result, never during a return
      pull <= 1'b0;
      if (pulls < dones && cycle >= pull_after && cycle >= last_pull + 2) begin
        pull <= 1'b1;
        pull_cycle[pulls] = cycle;
        last_pull = cycle;
        pulls++;
      end

      // return bus
      if (ret_valid) begin
        int n;
        n = int'(beats_seen / 2);
        if (cycle - 1 != pull_cycle[n] + 1 + (beats_seen % 2)) begin
          $display("ERROR: ray %0d: return beat %0d in cycle %0d, pull was in cycle %0d",
                   n, beats_seen % 2, cycle - 1, pull_cycle[n]);
          failures++;
        end
        if (beats_seen % 2 == 0) got_beat0[n] = ret_data;
        else got_beat1[n] = ret_data;
        beats_seen++;
        if (beats_seen % 2 == 0) check_ray(n);
      end else if (ret_data !== '0) begin
        $display("ERROR: return data %h without ret_valid in cycle %0d", ret_data, cycle - 1);
        failures++;
      end

      if (sent == ray_total && beats_seen == 2 * ray_total && beat == 0) finish_run();
    end
  end

  task automatic check_ray(int n);
    logic [255:0] expected;
    longint       expected_done;
    bit           ok;
    expected = cases[ray_case[n]][255:0];
    ok = 1'b1;
    if ({got_beat1[n], got_beat0[n]} !== expected) begin
      $display("ERROR: ray %0d (vector %0d): got %h %h, expected %h %h", n, ray_case[n],
             got_beat1[n], got_beat0[n], expected[255:128], expected[127:0]);
      ok = 1'b0;
    end

    // the first ray calibrates the schedule length, the model checks the rest
    if (n == 0) begin
      schedule_length = done_cycle[0] - arrive_cycle[0] - 4;
      start_cycle[0] = arrive_cycle[0] + 1;
      for (int k = 1; k < sent; k++) start_cycle[k] = model_start(k);
      $display("schedule length %0d cycles, done %0d cycles after beat 0", schedule_length,
               done_cycle[0] - arrive_cycle[0]);
    end
    expected_done = model_done(n);
    if (done_cycle[n] != expected_done) begin
      $display("ERROR: ray %0d (phase %0d): done in cycle %0d, model %0d (beat 0 in %0d, start %0d)", n,
             ray_phase[n], done_cycle[n], expected_done, arrive_cycle[n], start_cycle[n]);
      ok = 1'b0;
    end
    if (start_cycle[n] == arrive_cycle[n] + 1) started_idle++;
    else if (n > 0 && start_cycle[n] == start_cycle[n - 1] + INTERVAL) started_interval++;
    else started_waiting++;
    if (expected_done != start_cycle[n] + schedule_length + 3) output_waits++;
    if (expected_done == start_cycle[n] + schedule_length + 3 && start_cycle[n] == arrive_cycle[n] + 1) begin
      longint turnaround;
      turnaround = done_cycle[n] - arrive_cycle[n];
      if (turnaround > turnaround_max) turnaround_max = turnaround;
      if (turnaround < turnaround_min) turnaround_min = turnaround;
    end
    if (ok) passed++;
    else failures++;
  endtask

  task automatic finish_run();
    longint burst_first;
    longint burst_last;
    longint burst_count;
    burst_first = -1;
    burst_count = 0;
    for (int n = 20; n < 70 && n < ray_total; n++) begin
      if (burst_first < 0) burst_first = done_cycle[n];
      burst_last = done_cycle[n];
      burst_count++;
    end
    if (burst_count < 2) begin
      $display("ERROR: too few rays for the burst measurement");
      failures++;
    end else begin
      $display("burst: %0d rays, done every %.2f cycles", burst_count,
               real'(burst_last - burst_first) / real'(burst_count - 1));
      if ((burst_last - burst_first) != INTERVAL * (burst_count - 1)) begin
        $display("ERROR: burst does not sustain one ray per %0d cycles", INTERVAL);
        failures++;
      end
    end
    $display("starts: %0d on arrival, %0d one interval after the previous start, %0d after waiting for idle",
             started_idle, started_interval, started_waiting);
    $display("results that waited for the output register: %0d", output_waits);
    if (seed_errors > 0 || seed_captures == 0) begin
      $display("ERROR: %0d seed mismatches, %0d captures checked", seed_errors, seed_captures);
      failures++;
    end else begin
      $display("seed table: 65536 inputs and %0d captures match the formula", seed_captures);
      passed++;
    end
    if (turnaround_max == 0) begin
      $display("ERROR: no ray started on arrival with a free output register, so no turnaround was measured");
      failures++;
    end
    $display("context turnaround: done %0d to %0d cycles after beat 0", turnaround_min, turnaround_max);
    $display("context reusable %0d cycles after beat 0 with %0d spine cycles", turnaround_max + SPINE_CYCLES,
             SPINE_CYCLES);
    if (FMA_PIPES == 2 && turnaround_max + SPINE_CYCLES > 2 * INTERVAL) begin
      $display("ERROR: context reuse of %0d cycles exceeds %0d", turnaround_max + SPINE_CYCLES, 2 * INTERVAL);
      failures++;
    end
    $display("%0d passed, %0d failed", passed, failures);
    if (failures > 0) $error("tile testbench failed");
    $finish;
  endtask

  // watchdog
  initial begin
    #(1_000_000);
    $display("ERROR: timeout: %0d of %0d rays returned", beats_seen / 2, ray_total);
    $display("%0d passed, %0d failed", passed, longint'(failures) + longint'(ray_total) - beats_seen / 2);
    $error("tile testbench timed out");
    $finish;
  end

endmodule
