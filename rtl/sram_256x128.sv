// Single-port 256 x 128 SRAM with registered read data
//
// The macro drives rd_out after the clock edge of the access, and rd_out is not held.
// The wrapper copies rd_out into read_data in the cycle after each read, so the data
// of a read in cycle c is valid from cycle c+2 until the next read replaces it.

module sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         read_pending;
  logic [127:0] macro_data;

  assign chip_enable = read | write;

  fakeram_256x128 u_macro (
    .clk    (clk),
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

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

`ifndef SYNTHESIS
  // The macro has a single port, and a read with a write in one cycle is illegal.
  read_write_exclusive : assert property (@(posedge clk) !(read === 1'b1 && write === 1'b1))
    else $error("sram_256x128: read and write in the same cycle");
`endif

endmodule
