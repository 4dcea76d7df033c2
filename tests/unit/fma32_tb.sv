// Unit testbench of fma32 against the reference vectors

module fma32_tb;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int STAGES = 4;
  localparam int SHOW_MISMATCHES = 20;

  logic         clk;
  logic         enable;
  logic [31:0]  a;
  logic [31:0]  b;
  logic [31:0]  c;
  logic         negate_product;
  logic         negate_addend;
  logic [31:0]  result;

  fma32 dut (
    .clk            (clk),
    .enable         (enable),
    .a              (a),
    .b              (b),
    .c              (c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .result         (result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Vectors: {a, b, c, 2'b0, negate_product, negate_addend, expected}
  logic [131:0] vectors [MAX_VECTORS];
  int           vector_count;
  string        vector_file;

  // Unused entries keep the sentinel, which no vector can hold because its
  // expected field is a NaN other than the one result NaN.
  initial begin
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fma32.hex";
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1) begin
      vector_count++;
    end
  end

  // Operations in flight, one slot per stage
  int   slot_index [STAGES];
  logic slot_valid [STAGES];
  int   passed;
  int   failed;
  int   shown;

  task automatic report_mismatch(input int index, input string what);
    if (shown < SHOW_MISMATCHES) begin
      $display("MISMATCH %s vector %0d: a=%08h b=%08h c=%08h negate_product=%0d negate_addend=%0d expected=%08h got=%08h",
               what, index, vectors[index][131:100], vectors[index][99:68], vectors[index][67:36],
               vectors[index][33], vectors[index][32], vectors[index][31:0], result);
      shown++;
    end
  endtask

  // One pass drives every vector, and an enable_percent below 100 holds the
  // pipeline on random cycles, with random operands on the inputs. A result
  // is checked on the first cycle it is visible and must then stay put while
  // the pipeline holds.
  task automatic run_pass(input int enable_percent);
    int          issued;
    logic        checked_last;
    logic [31:0] held_result;

    issued = 0;
    checked_last = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      slot_valid[s] = 1'b0;
    end

    while (issued < vector_count || slot_valid[0] || slot_valid[1] || slot_valid[2] || slot_valid[3]) begin
      enable = ($urandom_range(99) < enable_percent);
      if (enable && issued < vector_count) begin
        a = vectors[issued][131:100];
        b = vectors[issued][99:68];
        c = vectors[issued][67:36];
        negate_product = vectors[issued][33];
        negate_addend = vectors[issued][32];
      end else begin
        a = 32'($urandom);
        b = 32'($urandom);
        c = 32'($urandom);
        negate_product = 1'($urandom);
        negate_addend = 1'($urandom);
      end
      @(posedge clk);
      #1;

      if (enable) begin
        for (int s = STAGES - 1; s > 0; s--) begin
          slot_valid[s] = slot_valid[s-1];
          slot_index[s] = slot_index[s-1];
        end
        slot_valid[0] = (issued < vector_count);
        slot_index[0] = issued;
        if (issued < vector_count) begin
          issued++;
        end
        checked_last = 1'b0;
      end

      if (slot_valid[STAGES-1] && !checked_last) begin
        if (result === vectors[slot_index[STAGES-1]][31:0]) begin
          passed++;
        end else begin
          failed++;
          report_mismatch(slot_index[STAGES-1], "result");
        end
        held_result = result;
        checked_last = 1'b1;
      end else if (checked_last && result !== held_result) begin
        failed++;
        report_mismatch(slot_index[STAGES-1], "hold");
      end
    end
  endtask

  initial begin
    enable = 1'b0;
    a = '0;
    b = '0;
    c = '0;
    negate_product = 1'b0;
    negate_addend = 1'b0;
    passed = 0;
    failed = 0;
    shown = 0;
    #2;
    $display("%0d vectors from %s", vector_count, vector_file);
    if (vector_count == 0) begin
      $error("no vectors read");
      failed = 1;
    end
    if (vector_count == MAX_VECTORS) begin
      $error("vector file may hold more than %0d vectors", MAX_VECTORS);
      failed = 1;
    end

    // full rate
    run_pass(100);

    // random holds
    run_pass(60);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fma32 mismatches");
    end
    $finish;
  end

endmodule
