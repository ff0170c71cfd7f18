// ============================================================================
// read_staging.sv         Prefetch, staging and out_ registers
// ============================================================================

module read_staging
  import caliban_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 lane_enable,
  input  logic [11:0]          frame_last,
  input  logic [4:0]           multiframe_last,
  input  logic                 strobe,
  input  logic [1:0]           command,
  input  logic [7:0]           command_mfn,
  input  logic [8:0]           record_address,
  input  logic [7:0]           record_mfn,
  input  logic                 record_valid,
  input  logic                 write_slot,
  input  logic [1:0]           write_pending,
  input  logic [1:0][7:0]      written_row,
  input  logic [1:0][255:0]    read_data,
  output logic [1:0]           fetch_request,
  output logic [1:0][7:0]      fetch_row,
  output logic [255:0]         out_data,
  output logic                 out_valid,
  output logic                 out_frame_start,
  output logic                 out_marker,
  output logic                 sts_release_error
);

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic release_command;
  logic release_match;
  logic flush;

  assign release_command = (command == COMMAND_RELEASE);
  assign release_match   = release_command & record_valid & (record_mfn == command_mfn);
  assign flush           = release_command | (command == COMMAND_STOP) | ~lane_enable;

  // --------------------------------------------------------------------------
  // Read side state
  // --------------------------------------------------------------------------

  logic            running;
  logic [1:0]      landing;
  logic [1:0][1:0] reserved;
  logic [1:0][1:0] filled;
  logic [1:0]      write_index;
  logic [1:0]      read_index;
  logic            read_bank;

  logic       pop;
  logic [1:0] pop_bank;
  logic [1:0] load_bank;
  logic [1:0] available;
  logic [1:0] request;
  logic       staged;

  assign pop      = strobe & running;
  assign staged   = filled[read_bank][read_index[read_bank]];

  // A word can be fetched in the read slot right after the write slot that
  // stores it, so a row being written in this cycle already counts.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      pop_bank[bank]  = pop & (read_bank == bank[0]);
      load_bank[bank] = landing[bank] & ~flush;
      available[bank] = (fetch_row[bank] != written_row[bank]) | write_pending[bank];
      request[bank]   = write_slot & running & ~flush & available[bank] & ((reserved[bank] != 2'd2) | pop_bank[bank]);
    end
  end

  // A release starts the even bank at the first even word at or after the
  // marker, which is the next row when the marker is odd.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running       <= 1'b0;
      fetch_request <= '0;
      landing       <= '0;
      fetch_row     <= '0;
      reserved      <= '0;
      filled        <= '0;
      write_index   <= '0;
      read_index    <= '0;
      read_bank     <= 1'b0;
    end else if (flush) begin
      running       <= release_match & lane_enable;
      fetch_request <= '0;
      landing       <= '0;
      fetch_row[0]  <= record_address[8:1] + {7'd0, record_address[0]};
      fetch_row[1]  <= record_address[8:1];
      reserved      <= '0;
      filled        <= '0;
      write_index   <= '0;
      read_index    <= '0;
      read_bank     <= record_address[0];
    end else begin
      fetch_request <= request;
      landing       <= fetch_request;
      for (int bank = 0; bank < 2; bank++) begin
        if (fetch_request[bank]) begin
          fetch_row[bank] <= fetch_row[bank] + 8'd1;
        end
        reserved[bank] <= reserved[bank] + {1'b0, request[bank]} - {1'b0, pop_bank[bank]};
        if (load_bank[bank]) begin
          filled[bank][write_index[bank]] <= 1'b1;
          write_index[bank]               <= ~write_index[bank];
        end
        if (pop_bank[bank]) begin
          filled[bank][read_index[bank]] <= 1'b0;
          read_index[bank]               <= ~read_index[bank];
        end
      end
      if (pop) begin
        read_bank <= ~read_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging entries
  // --------------------------------------------------------------------------

  logic [255:0] entry [2][2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
      logic         load;
      logic         gated_clk_low;
      logic         gated_clk_high;
      logic [127:0] word_low;
      logic [127:0] word_high;

      assign load = load_bank[bank] & (write_index[bank] == slot[0]);

      clock_gate u_gate_low (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_low)
      );

      clock_gate u_gate_high (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (gated_clk_high)
      );

      always_ff @(posedge gated_clk_low) begin
        word_low <= read_data[bank][127:0];
      end

      always_ff @(posedge gated_clk_high) begin
        word_high <= read_data[bank][255:128];
      end

      assign entry[bank][slot] = {word_high, word_low};
    end
  end

  // --------------------------------------------------------------------------
  // Position of the next word
  // --------------------------------------------------------------------------

  logic [11:0] frame_word;
  logic [4:0]  multiframe_frame;
  logic        at_frame_start;
  logic        at_marker;

  always_ff @(posedge clk) begin
    if (!reset_n | flush) begin
      frame_word       <= '0;
      multiframe_frame <= '0;
      at_frame_start   <= 1'b1;
      at_marker        <= 1'b1;
    end else if (pop) begin
      if (frame_word == frame_last) begin
        frame_word     <= '0;
        at_frame_start <= 1'b1;
        if (multiframe_frame == multiframe_last) begin
          multiframe_frame <= '0;
          at_marker        <= 1'b1;
        end else begin
          multiframe_frame <= multiframe_frame + 5'd1;
          at_marker        <= 1'b0;
        end
      end else begin
        frame_word     <= frame_word + 12'd1;
        at_frame_start <= 1'b0;
        at_marker      <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // out_ registers
  // --------------------------------------------------------------------------

  logic [255:0] head_even;
  logic [255:0] head_odd;
  logic [127:0] out_low;
  logic [127:0] out_high;
  logic         gated_clk_out_low;
  logic         gated_clk_out_high;

  assign head_even = entry[0][read_index[0]];
  assign head_odd  = entry[1][read_index[1]];

  clock_gate u_gate_out_low (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (gated_clk_out_low)
  );

  clock_gate u_gate_out_high (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (gated_clk_out_high)
  );

  always_ff @(posedge gated_clk_out_low) begin
    out_low <= read_bank ? head_odd[127:0] : head_even[127:0];
  end

  always_ff @(posedge gated_clk_out_high) begin
    out_high <= read_bank ? head_odd[255:128] : head_even[255:128];
  end

  assign out_data = {out_high, out_low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid         <= 1'b0;
      out_frame_start   <= 1'b0;
      out_marker        <= 1'b0;
      sts_release_error <= 1'b0;
    end else begin
      out_valid         <= pop;
      out_frame_start   <= pop & at_frame_start;
      out_marker        <= pop & at_marker;
      sts_release_error <= release_command & ~release_match & lane_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The check waits for the first reset. Registers can start at any value,
  // and the reset takes several cycles to reach the partition, so before it
  // arrives a strobe can meet an empty staging entry.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen & reset_n & pop) begin
      staging_holds_word: assert (staged);
    end
  end

endmodule
