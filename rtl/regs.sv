// AHB-Lite register file of the fabric side, on hclk
//
// A transfer is taken into the address-phase registers in every cycle that ahb_hready is high, and is
// answered in the next cycle with no wait state, or with the two-cycle ERROR response. A transfer taken
// while the fabric reset is still asserted, after hresetn has risen and before its synchronizer has
// released the fabric logic, waits with ahb_hreadyout low until the reset has been released, and then
// completes normally (Wallaroo-ITU interface, section AHB-Lite behaviour, gives which transfers wait and
// for how long). The counter registers read local copies, which a four-phase request/acknowledge
// handshake refreshes from the core.
// CONTROL.COUNT_CLEAR is not stored: each write of 1 flips a toggle that the core turns into a clear.

module regs (
  input  logic             hclk,
  input  logic             hreset_n,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic             ahb_hready,
  input  logic [31:0]      ahb_hwdata,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  output logic             control_bypass_enable,
  output logic             control_count_enable,
  output logic             count_clear_toggle,
  input  logic             core_busy,

  output logic             counter_request,
  input  logic             counter_acknowledge,
  input  logic [5:0][31:0] held_counts
);

  localparam logic [23:0] IDENT_PREFIX = 24'h49_5455;
  localparam logic [1:0] CONTROL_DEFAULT = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // register addresses
  localparam logic [11:0] ADDRESS_IDENT = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_FIRST_COUNTER = 12'h010;
  localparam logic [11:0] ADDRESS_LAST_COUNTER = 12'h024;

  // resets and status from the core
  logic fabric_reset;
  logic core_reset_fabric_n;
  logic core_in_reset;
  logic handshake_reset;
  logic busy;

  assign fabric_reset = !hreset_n;

  sync_2ff u_core_reset_sync (
    .clk     (hclk),
    .data_in (core_reset_n),
    .data_out(core_reset_fabric_n)
  );

  sync_2ff u_busy_sync (
    .clk     (hclk),
    .data_in (core_busy),
    .data_out(busy)
  );

  assign core_in_reset = !core_reset_fabric_n;
  assign handshake_reset = fabric_reset | core_in_reset;

  // address phase
  // These registers have no reset and also capture while the fabric reset is asserted. A transfer
  // started in the first cycle after hresetn rises is therefore seen, and held until the reset ends.
  logic        transfer_valid;
  logic        transfer_write;
  logic [11:0] transfer_address;
  logic [2:0]  transfer_size;
  logic        captured_in_reset;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      transfer_valid <= ahb_hsel & ahb_htrans[1];
      transfer_write <= ahb_hwrite;
      transfer_address <= ahb_haddr;
      transfer_size <= ahb_hsize;
      captured_in_reset <= fabric_reset;
    end
  end

  // address decode
  logic       select_ident;
  logic       select_control;
  logic       select_status;
  logic       select_counter;
  logic [2:0] counter_index;
  logic       transfer_error;

  assign select_ident = transfer_address == ADDRESS_IDENT;
  assign select_control = transfer_address == ADDRESS_CONTROL;
  assign select_status = transfer_address == ADDRESS_STATUS;
  assign select_counter = transfer_address[1:0] == 2'b00
                        && transfer_address >= ADDRESS_FIRST_COUNTER
                        && transfer_address <= ADDRESS_LAST_COUNTER;
  assign counter_index = 3'(transfer_address[5:2] - ADDRESS_FIRST_COUNTER[5:2]);

  assign transfer_error = transfer_size != SIZE_WORD
                        || !(select_ident || select_control || select_status || select_counter)
                        || (select_counter && core_in_reset);

  // data phase
  // A transfer that was pending when the fabric reset arrived is closed at once with OKAY and no
  // effect, because the master has abandoned it. Holding it would carry it across the reset.
  logic reset_hold;
  logic data_phase;
  logic error_first;
  logic error_second;
  logic transfer_done;

  assign reset_hold = transfer_valid & fabric_reset & captured_in_reset;
  assign data_phase = transfer_valid & !fabric_reset & !error_second;
  assign error_first = data_phase & transfer_error;
  assign transfer_done = data_phase & !transfer_error;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !(reset_hold | error_first);
  assign ahb_hresp = error_first | error_second;

  // CONTROL
  logic       control_write;
  logic       control_clk;
  logic [1:0] control;

  assign control_write = transfer_done & transfer_write & select_control;

  clock_gate u_control_gate (
    .clk        (hclk),
    .enable     (control_write),
    .reset      (fabric_reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (fabric_reset) begin
      control <= CONTROL_DEFAULT;
    end else if (control_write) begin
      control <= ahb_hwdata[1:0];
    end
  end

  assign control_bypass_enable = control[0];
  assign control_count_enable = control[1];

  // counter clear
  // The core reset as the fabric sees it holds the toggle at 0, and the fabric reset leaves it alone, so
  // a fabric reset cannot cancel a clear on its way to the core.
  logic count_clear_write;

  assign count_clear_write = control_write & ahb_hwdata[2];

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      count_clear_toggle <= 1'b0;
    end else if (count_clear_write) begin
      count_clear_toggle <= !count_clear_toggle;
    end
  end

  // counter handshake
  logic acknowledge;

  sync_2ff u_acknowledge_sync (
    .clk     (hclk),
    .data_in (counter_acknowledge),
    .data_out(acknowledge)
  );

  always_ff @(posedge hclk) begin
    if (handshake_reset) begin
      counter_request <= 1'b0;
    end else if (!counter_request && !acknowledge) begin
      counter_request <= 1'b1;
    end else if (counter_request && acknowledge) begin
      counter_request <= 1'b0;
    end
  end

  // counter copies
  // The copies follow the counters and are cleared with them by the core reset. They keep their
  // values through a fabric reset, because the core goes on counting.
  logic            copy_strobe;
  logic            copy_clk;
  logic [5:0][31:0] counts;

  assign copy_strobe = counter_request & acknowledge & !handshake_reset;

  clock_gate u_copy_gate (
    .clk        (hclk),
    .enable     (copy_strobe),
    .reset      (core_in_reset),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (core_in_reset) begin
      counts <= '0;
    end else if (copy_strobe) begin
      counts <= held_counts;
    end
  end

  // layout revision, IDENT[7:0]
  logic [7:0] revision_value;

  revision u_revision (
    .value(revision_value)
  );

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (select_ident) begin
      read_data = {IDENT_PREFIX, revision_value};
    end
    if (select_control) begin
      read_data[1:0] = control;
    end
    if (select_status) begin
      read_data[1:0] = {busy, core_in_reset};
    end
    for (int index = 0; index < 6; index++) begin
      if (select_counter && counter_index == 3'(index)) begin
        read_data = counts[index];
      end
    end
  end

  assign ahb_hrdata = (transfer_done && !transfer_write) ? read_data : '0;

endmodule
