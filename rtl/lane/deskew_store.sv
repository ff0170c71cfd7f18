// ============================================================================
// deskew_store.sv         Banked deskew store with write and read slots
// ============================================================================

module deskew_store (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 test_mode,
  input  logic                 lane_enable,
  input  logic                 word_valid,
  input  logic [255:0]         word_data,
  input  logic                 marker_good,
  input  logic [7:0]           marker_mfn,
  input  logic [1:0]           fetch_request,
  input  logic [1:0][7:0]      fetch_row,
  output logic                 write_slot,
  output logic [1:0]           write_pending,
  output logic [1:0][7:0]      written_row,
  output logic [1:0][255:0]    read_data,
  output logic [8:0]           record_address,
  output logic [7:0]           record_mfn,
  output logic                 record_valid
);

  localparam int EVEN = 0;
  localparam int ODD  = 1;

  // --------------------------------------------------------------------------
  // Check stage
  // --------------------------------------------------------------------------

  logic [8:0]   write_pointer;
  logic         check_valid;
  logic [8:0]   check_address;
  logic [255:0] check_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      check_valid   <= 1'b0;
      check_address <= '0;
    end else begin
      check_valid   <= word_valid & lane_enable;
      check_address <= write_pointer;
      if (word_valid & lane_enable) begin
        write_pointer <= write_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_data <= word_data;
  end

  // --------------------------------------------------------------------------
  // Last good marker
  // --------------------------------------------------------------------------

  // The record is dropped as soon as a newer word with the same address
  // enters the store, because that word overwrites the marker.
  always_ff @(posedge clk) begin
    if (!reset_n | !lane_enable) begin
      record_valid   <= 1'b0;
      record_address <= '0;
      record_mfn     <= '0;
    end else if (marker_good) begin
      record_valid   <= 1'b1;
      record_address <= check_address;
      record_mfn     <= marker_mfn;
    end else if (check_valid & (check_address == record_address)) begin
      record_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slots and holding registers
  // --------------------------------------------------------------------------

  logic [1:0]   hold_load;
  logic [1:0]   hold_write;
  logic [7:0]   hold_row_even;
  logic [7:0]   hold_row_odd;
  logic [127:0] hold_even_low;
  logic [127:0] hold_even_high;
  logic [127:0] hold_odd_low;
  logic [127:0] hold_odd_high;

  assign hold_load[EVEN]  = check_valid & ~check_address[0];
  assign hold_load[ODD]   = check_valid & check_address[0];
  assign hold_write[EVEN] = write_slot & write_pending[EVEN];
  assign hold_write[ODD]  = write_slot & write_pending[ODD];

  // write_slot is high in the cycle that ends in a write slot.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot    <= 1'b0;
      write_pending <= '0;
      written_row   <= '0;
    end else begin
      write_slot <= ~write_slot;
      for (int bank = 0; bank < 2; bank++) begin
        write_pending[bank] <= hold_load[bank] | (write_pending[bank] & ~write_slot);
        if (hold_write[bank]) begin
          written_row[bank] <= written_row[bank] + 8'd1;
        end
      end
    end
  end

  logic gated_clk_even_low;
  logic gated_clk_even_high;
  logic gated_clk_odd_low;
  logic gated_clk_odd_high;

  clock_gate u_gate_even_low (
    .clk         (clk),
    .enable      (hold_load[EVEN]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk_even_low)
  );

  clock_gate u_gate_even_high (
    .clk         (clk),
    .enable      (hold_load[EVEN]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk_even_high)
  );

  clock_gate u_gate_odd_low (
    .clk         (clk),
    .enable      (hold_load[ODD]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk_odd_low)
  );

  clock_gate u_gate_odd_high (
    .clk         (clk),
    .enable      (hold_load[ODD]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk_odd_high)
  );

  always_ff @(posedge gated_clk_even_low) begin
    hold_even_low <= check_data[127:0];
    hold_row_even <= check_address[8:1];
  end

  always_ff @(posedge gated_clk_even_high) begin
    hold_even_high <= check_data[255:128];
  end

  always_ff @(posedge gated_clk_odd_low) begin
    hold_odd_low <= check_data[127:0];
    hold_row_odd <= check_address[8:1];
  end

  always_ff @(posedge gated_clk_odd_high) begin
    hold_odd_high <= check_data[255:128];
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // test_mode comes straight from its pin and holds the macros deselected,
  // because a captured copy would shift with the scan chains.
  logic [1:0]      bank_select;
  logic [1:0][7:0] bank_address;

  assign bank_select[EVEN]  = ~test_mode & (write_slot ? write_pending[EVEN] : fetch_request[EVEN]);
  assign bank_select[ODD]   = ~test_mode & (write_slot ? write_pending[ODD] : fetch_request[ODD]);
  assign bank_address[EVEN] = write_slot ? hold_row_even : fetch_row[EVEN];
  assign bank_address[ODD]  = write_slot ? hold_row_odd : fetch_row[ODD];

  store_sram u_bank_even_low (
    .clk        (clk),
    .select     (bank_select[EVEN]),
    .write      (hold_write[EVEN]),
    .address    (bank_address[EVEN]),
    .write_data (hold_even_low),
    .read_data  (read_data[EVEN][127:0])
  );

  store_sram u_bank_odd_low (
    .clk        (clk),
    .select     (bank_select[ODD]),
    .write      (hold_write[ODD]),
    .address    (bank_address[ODD]),
    .write_data (hold_odd_low),
    .read_data  (read_data[ODD][127:0])
  );

  store_sram u_bank_even_high (
    .clk        (clk),
    .select     (bank_select[EVEN]),
    .write      (hold_write[EVEN]),
    .address    (bank_address[EVEN]),
    .write_data (hold_even_high),
    .read_data  (read_data[EVEN][255:128])
  );

  store_sram u_bank_odd_high (
    .clk        (clk),
    .select     (bank_select[ODD]),
    .write      (hold_write[ODD]),
    .address    (bank_address[ODD]),
    .write_data (hold_odd_high),
    .read_data  (read_data[ODD][255:128])
  );

endmodule
