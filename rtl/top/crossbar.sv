// ============================================================================
// crossbar.sv             Member to logical position crossbar
// ============================================================================

module crossbar
  import caliban_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [MAX_MEMBERS-1:0]                word_valid,
  input  logic [MAX_MEMBERS-1:0]                word_frame_start,
  input  logic [MAX_MEMBERS-1:0]                word_marker,
  input  logic [MAX_MEMBERS-1:0][WORD_BITS-1:0] word_data,
  input  logic [MAX_MEMBERS-1:0][2:0]           map_member,
  input  logic [2*MAX_MEMBERS-1:0]              map_slice_enable,
  output logic [MAX_MEMBERS*WORD_BITS-1:0]      slice_data,
  output logic                                  slice_valid,
  output logic                                  slice_frame_start,
  output logic                                  slice_marker,
  output logic [2*MAX_MEMBERS-1:0]              slice_enable
);

  localparam int SLICES     = 2 * MAX_MEMBERS;
  localparam int SLICE_BITS = WORD_BITS / 2;

  // ==========================================================================
  // Select registers
  // ==========================================================================

  logic [MAX_MEMBERS-1:0][2:0] select_member;
  logic [SLICES-1:0]           select_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_member <= '0;
      select_enable <= '0;
    end else begin
      select_member <= map_member;
      select_enable <= map_slice_enable;
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic                              next_valid;
  logic                              next_frame_start;
  logic                              next_marker;
  logic [SLICES-1:0]                 slice_load;
  logic [SLICES-1:0][SLICE_BITS-1:0] next_slice;

  // Position 0 qualifies the whole bus, because every active member is
  // strobed in the same cycle.
  assign next_valid       = word_valid[select_member[0]] & select_enable[0] & ~reset;
  assign next_frame_start = word_frame_start[select_member[0]] & next_valid;
  assign next_marker      = word_marker[select_member[0]] & next_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_load[s] = select_enable[s] & next_valid;
    assign next_slice[s] = word_data[select_member[s/2]][SLICE_BITS*(s%2) +: SLICE_BITS] & {SLICE_BITS{slice_load[s]}};
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The data registers also load in the cycle after the last valid word, so
  // that slice_data returns to zero whenever slice_valid is low.
  logic                   output_load;
  logic [MAX_MEMBERS-1:0] position_clk;

  assign output_load = next_valid | slice_valid | reset;

  for (genvar p = 0; p < MAX_MEMBERS; p++) begin : g_position

    clock_gate u_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (position_clk[p])
    );

    logic [WORD_BITS-1:0] position_data;

    always_ff @(posedge position_clk[p]) begin
      position_data <= {next_slice[2*p+1], next_slice[2*p]};
    end

    assign slice_data[WORD_BITS*p +: WORD_BITS] = position_data;

  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid       <= 1'b0;
      slice_frame_start <= 1'b0;
      slice_marker      <= 1'b0;
      slice_enable      <= '0;
    end else begin
      slice_valid       <= next_valid;
      slice_frame_start <= next_frame_start;
      slice_marker      <= next_marker;
      slice_enable      <= select_enable;
    end
  end

endmodule
