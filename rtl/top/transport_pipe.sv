// ============================================================================
// transport_pipe.sv       Register pipeline for long top-level routes
// ============================================================================

module transport_pipe #(
  parameter int                       STAGES        = 2,
  parameter int                       CONTROL_WIDTH = 1,
  parameter int                       DATA_WIDTH    = 1,
  parameter logic [CONTROL_WIDTH-1:0] LOAD_MASK     = '1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // Control bits are reset and move every cycle. Data bits are not reset and
  // load only behind a control bit in LOAD_MASK, since every receiver reads
  // them only with that qualifier.
  logic [CONTROL_WIDTH-1:0] control_stage [STAGES+1];
  logic [DATA_WIDTH-1:0]    data_stage    [STAGES+1];
  logic [STAGES-1:0]        load;
  logic [STAGES-1:0]        stage_clk;

  assign control_stage[0] = control_in;
  assign data_stage[0]    = data_in;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    assign load[s] = |(control_stage[s] & LOAD_MASK);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    logic [CONTROL_WIDTH-1:0] control_q;
    logic [DATA_WIDTH-1:0]    data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        control_q <= '0;
      end else begin
        control_q <= control_stage[s];
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      data_q <= data_stage[s];
    end

    assign control_stage[s+1] = control_q;
    assign data_stage[s+1]    = data_q;

  end

  assign control_out = control_stage[STAGES];
  assign data_out    = data_stage[STAGES];

endmodule
