// Feed and return side of a tile. Incoming beats are counted 0 to 3 and
// captured with their context, which alternates per ray, and the capture
// register writes its eight lanes into that context's scratch in the next
// cycle. Finished results move in ray order into the single output register,
// which is checked for a singular determinant on the way, and a pull sends it
// back as two 128-bit beats from the return register.
module tile_port (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // feed
  input  logic                feed_valid,
  input  logic [255:0]        feed_data,
  output logic [1:0][3:0]     beat_write,
  output logic [7:0][31:0]    beat_lane,

  // results
  input  logic [1:0]          complete,
  output logic                move,
  output logic                move_context,
  output logic [6:0]          read_context,
  input  logic [5:0][31:0]    result_value,
  input  logic [1:0][7:0]     determinant_exponent,
  input  logic [23:0]         tag,
  output logic                done,
  input  logic                pull,
  output logic                ret_valid,
  output logic [127:0]        ret_data
);

  // reset, registered again on entry to keep the port's fan-out to one flop
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // beat count and context alternation
  logic [1:0] beat_count;
  logic       fill_context;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      beat_count <= 2'd0;
      fill_context <= 1'b0;
    end else if (feed_valid) begin
      beat_count <= beat_count + 2'd1;
      if (beat_count == 2'd3) begin
        fill_context <= ~fill_context;
      end
    end
  end

  // capture register
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (feed_valid),
    .reset      (~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_lane <= feed_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      beat_write <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 4; b++) begin
          beat_write[c][b] <= feed_valid & (fill_context == 1'(c)) & (beat_count == 2'(b));
        end
      end
    end
  end

  // move into the output register, oldest context first
  logic             out_full;
  logic             second_beat;
  logic             move_singular;
  logic [5:0][31:0] out_value;
  logic [23:0]      out_tag;
  logic             out_singular;
  logic             out_clk;

  // The flag of the context that moves next is registered every cycle. Its
  // determinant is written long before the context completes, and a move is
  // never followed by another in the next cycle, so the flag is always current.
  always_ff @(posedge clk) begin
    move_singular <= (determinant_exponent[move_context] == 8'h00)
                     | (determinant_exponent[move_context] == 8'hFF);
  end

  assign move = complete[move_context] & (~out_full | second_beat);

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (move),
    .reset      (~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < 6; i++) begin
      out_value[i] <= result_value[i] & {32{~move_singular}};
    end
    out_tag <= tag;
    out_singular <= move_singular;
  end

  // read_context copies move_context, one per result word and the tag,
  // because each drives a 32-bit read mux
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      move_context <= 1'b0;
      read_context <= '0;
      out_full <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= move;
      if (move) begin
        move_context <= ~move_context;
        read_context <= ~read_context;
        out_full <= 1'b1;
      end else if (second_beat) begin
        out_full <= 1'b0;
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
    if (local_rst_n !== 1'b0) begin
      checks_armed_count <= '0;
    end else if (checks_armed_count != 4'd8) begin
      checks_armed_count <= checks_armed_count + 4'd1;
    end
    if (checks_armed_count == 4'd8) begin
      checks_armed <= 1'b1;
    end
  end

  no_back_to_back_moves: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || local_rst_n !== 1'b1)
    move |=> !move);
`endif

  // return beats, one and two cycles after the pull
  logic [127:0] first_beat_data;
  logic [127:0] second_beat_data;

  assign first_beat_data = {out_value[3], out_value[2], out_value[1], out_value[0]};
  assign second_beat_data = {32'b0, 7'b0, out_singular, out_tag, out_value[5], out_value[4]};

  // The return buses of all tiles are ORed, so the return register is reset
  // and loads zero whenever no beat is due. Its gate opens for the two beats
  // and for the cycle after them, which clears it, and it holds zero between.
  logic return_clk;

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (pull | ret_valid),
    .reset      (~local_rst_n),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      second_beat <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      second_beat <= pull;
      ret_valid <= pull | second_beat;
    end
  end

  always_ff @(posedge return_clk) begin
    if (!local_rst_n) begin
      ret_data <= '0;
    end else begin
      if (pull) begin
        ret_data <= first_beat_data;
      end else if (second_beat) begin
        ret_data <= second_beat_data;
      end else begin
        ret_data <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  pull_when_full: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1 || local_rst_n !== 1'b1)
    pull |-> out_full && !second_beat);
`endif

endmodule
