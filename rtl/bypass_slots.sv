// Bypass slots of the feeder
//
// Two slots each hold one instance's descriptor and the last keyframe pair read for it.
// A slot is tagged when a ray allocates it and receives its data when that ray's read data
// returns, so a slot with a fill pending is present but not ready, and it is given to no other
// instance or pair until the fill has landed. A new instance takes the slot claimed least recently
// and is not kept if that slot is still waiting for a fill. Key writes clear slots through
// slot_clear and pair_clear, which win over every other update in the same cycle.

module bypass_slots (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // descriptor lookup, stage 1
  input  logic [7:0]        desc_lookup_instance,
  output logic              desc_present,
  output logic              desc_filled,
  output logic              desc_match_slot,
  output logic              victim_slot,
  output logic              victim_free,

  // descriptor allocation, fill and read
  input  logic              desc_allocate,
  input  logic              desc_fill,
  input  logic              desc_fill_slot,
  input  logic [82:0]       desc_fill_data,
  input  logic              desc_read_slot,
  output logic [82:0]       desc_read_data,

  // pair lookup, stage 10
  input  logic [7:0]        pair_lookup_instance,
  input  logic [8:0]        pair_lookup_key,
  output logic              pair_owner_present,
  output logic              pair_owner_slot,
  output logic              pair_owner_busy,
  output logic              pair_filled_match,

  // pair allocation, fill and read
  input  logic              pair_allocate,
  input  logic              pair_allocate_single,
  input  logic              pair_fill,
  input  logic              pair_fill_slot,
  input  logic [767:0]      pair_fill_rows,
  input  logic              pair_read_slot,
  output logic [767:0]      pair_read_rows,

  // clears from key writes
  input  logic [1:0]        slot_clear,
  input  logic [1:0]        pair_clear,

  // slot state
  output logic [1:0]        allocated,
  output logic [1:0]        desc_ready,
  output logic [1:0][7:0]   slot_instance,
  output logic [1:0]        pair_allocated,
  output logic [1:0]        pair_ready,
  output logic [1:0][8:0]   pair_key,
  output logic [1:0]        pair_single,
  output logic [1:0]        desc_allocated_now,
  output logic [1:0]        pair_allocated_now
);

  logic              least_recent;
  logic [1:0]        desc_busy;
  logic [1:0]        pair_busy;
  logic [1:0]        desc_match;
  logic [1:0]        owner_match;
  logic [1:0]        desc_fill_now;
  logic [1:0]        pair_fill_now;
  logic [82:0]       desc_data [2];
  logic [767:0]      rows [2];

  assign desc_busy = allocated & ~desc_ready;
  assign pair_busy = pair_allocated & ~pair_ready;

  // descriptor lookup
  // At most one slot is allocated to an instance, because a present instance is never allocated again.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      desc_match[s] = allocated[s] && (slot_instance[s] == desc_lookup_instance);
    end
  end

  assign desc_present = |desc_match;
  assign desc_match_slot = desc_match[1];
  assign desc_filled = |(desc_match & desc_ready);
  assign victim_slot = least_recent;
  assign victim_free = !desc_busy[least_recent] && !pair_busy[least_recent];

  // pair lookup
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      owner_match[s] = allocated[s] && (slot_instance[s] == pair_lookup_instance);
    end
  end

  assign pair_owner_present = |owner_match;
  assign pair_owner_slot = owner_match[1];
  assign pair_owner_busy = |(owner_match & pair_busy);
  assign pair_filled_match = |(owner_match & pair_allocated & pair_ready & {pair_key[1] == pair_lookup_key, pair_key[0] == pair_lookup_key});

  // allocation and fill events by slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      desc_allocated_now[s] = desc_allocate && (victim_slot == 1'(s));
      pair_allocated_now[s] = pair_allocate && (pair_owner_slot == 1'(s));
      desc_fill_now[s] = desc_fill && (desc_fill_slot == 1'(s));
      pair_fill_now[s] = pair_fill && (pair_fill_slot == 1'(s));
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      desc_ready <= '0;
      pair_allocated <= '0;
      pair_ready <= '0;
      least_recent <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_clear[s]) begin
          allocated[s] <= 1'b0;
          desc_ready[s] <= 1'b0;
          pair_allocated[s] <= 1'b0;
          pair_ready[s] <= 1'b0;
        end else if (desc_allocated_now[s]) begin
          allocated[s] <= 1'b1;
          desc_ready[s] <= 1'b0;
          pair_allocated[s] <= 1'b0;
          pair_ready[s] <= 1'b0;
        end else begin
          if (desc_fill_now[s]) begin
            desc_ready[s] <= 1'b1;
          end
          if (pair_clear[s]) begin
            pair_allocated[s] <= 1'b0;
            pair_ready[s] <= 1'b0;
          end else if (pair_allocated_now[s]) begin
            pair_allocated[s] <= 1'b1;
            pair_ready[s] <= 1'b0;
          end else if (pair_fill_now[s]) begin
            pair_ready[s] <= 1'b1;
          end
        end
      end
      if (desc_allocate) begin
        least_recent <= !victim_slot;
      end
    end
  end

  // tags
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (desc_allocated_now[s]) begin
        slot_instance[s] <= desc_lookup_instance;
      end
      if (pair_allocated_now[s]) begin
        pair_key[s] <= pair_lookup_key;
        pair_single[s] <= pair_allocate_single;
      end
    end
  end

  // slot data, clocked only on a fill
  for (genvar s = 0; s < 2; s++) begin : g_data
    logic         desc_clock;
    logic         rows_clock;
    logic [82:0]  desc_q;
    logic [767:0] rows_q;

    clock_gate u_desc_gate (
      .clk        (clk),
      .enable     (desc_fill_now[s]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (desc_clock)
    );

    clock_gate u_rows_gate (
      .clk        (clk),
      .enable     (pair_fill_now[s]),
      .reset      (!rst_n),
      .test_enable(scan_en),
      .gated_clk  (rows_clock)
    );

    always_ff @(posedge desc_clock) begin
      desc_q <= desc_fill_data;
    end

    always_ff @(posedge rows_clock) begin
      rows_q <= pair_fill_rows;
    end

    assign desc_data[s] = desc_q;
    assign rows[s] = rows_q;
  end

  assign desc_read_data = desc_data[desc_read_slot];
  assign pair_read_rows = rows[pair_read_slot];

endmodule
