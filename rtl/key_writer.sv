// Key writes of the feeder
//
// A key write travels down the feeder in order with rays and is performed here at the stage
// where rays read the same memory: a descriptor (row 3) in stage 1 and a keyframe row in stage 10.
// The write clears every bypass slot that holds what it writes, and it cancels the slot fill of
// every older ray still in flight whose fill would hold the written address, so a slot never
// receives data older than a landed write.

module key_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,

  // key item in the descriptor stage
  input  logic              desc_stage_key,
  input  logic [10:0]       desc_stage_key_address,
  input  logic [127:0]      desc_stage_key_data,

  // key item in the keyframe stage
  input  logic              keyframe_stage_key,
  input  logic [10:0]       keyframe_stage_key_address,
  input  logic [127:0]      keyframe_stage_key_data,

  // rays behind the descriptor stage, and the pairs of those past the keyframe reads
  input  logic [12:2]       stage_ray,
  input  logic [12:2][7:0]  stage_instance,
  input  logic [12:11][8:0] stage_key_a,
  input  logic [12:11]      stage_single,

  // bypass slots
  input  logic [1:0]        slot_allocated,
  input  logic [1:0]        slot_desc_ready,
  input  logic [1:0][7:0]   slot_instance,
  input  logic [1:0]        slot_pair_allocated,
  input  logic [1:0]        slot_pair_ready,
  input  logic [1:0][8:0]   slot_pair_key,
  input  logic [1:0]        slot_pair_single,
  input  logic [1:0]        slot_desc_allocate,
  input  logic [1:0]        slot_pair_allocate,

  // macro reads, for the exclusion check
  input  logic              desc_read,
  input  logic [2:0]        even_read,
  input  logic [2:0]        odd_read,

  // writes
  output logic              desc_write,
  output logic [7:0]        desc_write_address,
  output logic [127:0]      desc_write_data,
  output logic [2:0]        even_write,
  output logic [2:0]        odd_write,
  output logic [7:0]        keyframe_write_address,
  output logic [127:0]      keyframe_write_data,

  // slot clears and fill cancels
  output logic [1:0]        slot_clear,
  output logic [1:0]        pair_clear,
  output logic [12:2]       fill_cancel
);

  localparam logic [1:0] DESCRIPTOR_ROW = 2'd3;

  logic       desc_landing;
  logic [1:0] keyframe_row;
  logic [8:0] keyframe_index;
  logic [8:0] keyframe_index_before;
  logic       keyframe_landing;
  logic       keyframe_write;

  // descriptor write, stage 1
  // A stalled write performs its macro write once, when the pipeline advances. Its clears and
  // cancels act from the cycle it arrives, which is safe because nothing fills a slot during
  // a stall, and it keeps the pipeline's enable out of these compares.
  assign desc_landing = desc_stage_key && (desc_stage_key_address[10:9] == DESCRIPTOR_ROW);
  assign desc_write = advance && desc_landing;
  assign desc_write_address = desc_stage_key_address[7:0];
  assign desc_write_data = desc_stage_key_data;

  // keyframe write, stage 10
  // Only keyframe rows reach stage 10, because descriptor writes leave the feeder after stage 1.
  assign keyframe_row = keyframe_stage_key_address[10:9];
  assign keyframe_index = keyframe_stage_key_address[8:0];
  assign keyframe_index_before = keyframe_index - 9'd1;
  assign keyframe_landing = keyframe_stage_key;
  assign keyframe_write = advance && keyframe_landing;
  assign keyframe_write_address = keyframe_index[8:1];
  assign keyframe_write_data = keyframe_stage_key_data;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      even_write[row] = keyframe_write && (keyframe_row == 2'(row)) && !keyframe_index[0];
      odd_write[row] = keyframe_write && (keyframe_row == 2'(row)) && keyframe_index[0];
    end
  end

  // slot clears
  // A slot's pair covers key_a and, unless the instance has a single keyframe, key_a + 1.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_clear[s] = desc_landing && slot_allocated[s] && (slot_instance[s] == desc_write_address);
      pair_clear[s] = keyframe_landing && slot_pair_allocated[s]
        && ((slot_pair_key[s] == keyframe_index) || (!slot_pair_single[s] && (slot_pair_key[s] == keyframe_index_before)));
    end
  end

  // fill cancels
  // A descriptor write stops every later fill of older rays of its instance, the pair fills
  // included, since their pairs were chosen with the old descriptor. A keyframe write can only
  // meet pair fills still pending in stages 11 and 12.
  always_comb begin
    for (int n = 2; n <= 12; n++) begin
      fill_cancel[n] = desc_landing && stage_ray[n] && (stage_instance[n] == desc_write_address);
    end
    for (int n = 11; n <= 12; n++) begin
      if (keyframe_landing && stage_ray[n]
          && ((stage_key_a[n] == keyframe_index) || (!stage_single[n] && (stage_key_a[n] == keyframe_index_before)))) begin
        fill_cancel[n] = 1'b1;
      end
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

  // Staleness shadow: a slot that a landed write matched is stale until it is allocated again,
  // and a stale slot must never be ready. The match is taken against the slot as it stands
  // when the write lands, so a fill that lands after the write is caught too.
  logic [1:0] desc_stale;
  logic [1:0] pair_stale;
  logic [1:0] desc_landing_match;
  logic [1:0] pair_landing_match;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      desc_landing_match[s] = desc_write && (slot_allocated[s] || slot_desc_ready[s])
        && (slot_instance[s] == desc_stage_key_address[7:0]);
      pair_landing_match[s] = keyframe_write && (slot_pair_allocated[s] || slot_pair_ready[s])
        && (keyframe_index == slot_pair_key[s] || (keyframe_index == slot_pair_key[s] + 9'd1 && !slot_pair_single[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_stale <= '0;
      pair_stale <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (desc_landing_match[s]) begin
          desc_stale[s] <= 1'b1;
        end else if (slot_desc_allocate[s]) begin
          desc_stale[s] <= 1'b0;
        end
        if (pair_landing_match[s] || desc_landing_match[s]) begin
          pair_stale[s] <= 1'b1;
        end else if (slot_pair_allocate[s]) begin
          pair_stale[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot_check
    slot_descriptor_current : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(slot_desc_ready[s] && desc_stale[s]))
      else $error("key_writer: bypass slot %0d holds a descriptor older than a landed write", s);

    slot_pair_current : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(slot_pair_ready[s] && pair_stale[s]))
      else $error("key_writer: bypass slot %0d holds a keyframe pair older than a landed write", s);
  end

  // Each macro has one port, so a read and a write must never meet on it.
  desc_read_write_exclusive : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(desc_read && desc_write))
    else $error("key_writer: descriptor read and write in one cycle");

  for (genvar row = 0; row < 3; row++) begin : g_row_check
    even_read_write_exclusive : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(even_read[row] && even_write[row]))
      else $error("key_writer: even row %0d read and write in one cycle", row);

    odd_read_write_exclusive : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(odd_read[row] && odd_write[row]))
      else $error("key_writer: odd row %0d read and write in one cycle", row);
  end
`endif

endmodule
