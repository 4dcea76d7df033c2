// Single-port 256 x 128 SRAM with registered read data
//
// The macro drives rd_out after the clock edge of the access, and rd_out is not held.
// The wrapper copies rd_out into read_data in the cycle after each read, so the data
// of a read in cycle c is valid from cycle c+2 until the next read replaces it. The
// macro is clocked only in cycles with an access, since its clock pin costs the same
// energy on every edge whether it is enabled or not.

module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         read_pending;
  logic [127:0] macro_data;
  logic         macro_clk;
  logic         capture_clk;

  assign chip_enable = read | write;

  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .reset      (1'b0),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (chip_enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_data)
  );

  // read data capture
  always_ff @(posedge clk) begin
    read_pending <= read;
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_pending),
    .reset      (1'b0),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

`ifndef SYNTHESIS
  // The macro has a single port, and a read with a write in one cycle is illegal.
  read_write_exclusive : assert property (@(posedge clk) !(read === 1'b1 && write === 1'b1))
    else $error("sram_256x128: read and write in the same cycle");
`endif

endmodule
