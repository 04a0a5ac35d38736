// Rotation cell: rotation CORDIC on the pair (stored R[j], incoming element j).
// Micro-rotation i takes one cycle and turns by direction bit i of the boundary
// cell. Beats that are only passed through (R rows and markers) travel with
// their shifted operands forced to zero, so they leave exactly as they came in.
module qra_rotator
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [MICRO_ROTATIONS-1:0] directions,
  input  logic start_valid,
  input  logic start_rotate,
  input  logic [1:0] start_kind,
  input  logic start_first,
  input  logic start_last,
  input  logic [ELEMENT_BITS-1:0] start_a,
  input  logic [ELEMENT_BITS-1:0] start_b,
  output logic end_valid,
  output logic end_rotate,
  output logic [1:0] end_kind,
  output logic end_first,
  output logic end_last,
  output logic [INTERNAL_BITS-1:0] end_a,
  output logic [INTERNAL_BITS-1:0] end_b
);

  localparam int STAGES = MICRO_ROTATIONS;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_rotate;
  logic [STAGES-1:0][1:0] stage_kind;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0][INTERNAL_BITS-1:0] stage_a;
  logic [STAGES-1:0][INTERNAL_BITS-1:0] stage_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start_valid};
    end
  end

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic enable;
    logic stage_clk;
    logic rotate;
    logic [1:0] kind;
    logic first;
    logic last;
    logic signed [INTERNAL_BITS-1:0] a;
    logic signed [INTERNAL_BITS-1:0] b;
    logic signed [INTERNAL_BITS-1:0] a_shift;
    logic signed [INTERNAL_BITS-1:0] b_shift;
    logic signed [INTERNAL_BITS-1:0] a_shifted;
    logic signed [INTERNAL_BITS-1:0] b_shifted;
    logic rotate_q;
    logic [1:0] kind_q;
    logic first_q;
    logic last_q;
    logic [INTERNAL_BITS-1:0] a_q;
    logic [INTERNAL_BITS-1:0] b_q;

    // elements enter as Q3.12 and continue as Q5.13
    if (i == 0) begin : g_first
      assign enable = start_valid;
      assign rotate = start_rotate;
      assign kind = start_kind;
      assign first = start_first;
      assign last = start_last;
      assign a = {{(INTERNAL_BITS - ELEMENT_BITS - 1){start_a[ELEMENT_BITS-1]}}, start_a, 1'b0};
      assign b = {{(INTERNAL_BITS - ELEMENT_BITS - 1){start_b[ELEMENT_BITS-1]}}, start_b, 1'b0};
    end else begin : g_next
      assign enable = stage_valid[i-1];
      assign rotate = stage_rotate[i-1];
      assign kind = stage_kind[i-1];
      assign first = stage_first[i-1];
      assign last = stage_last[i-1];
      assign a = stage_a[i-1];
      assign b = stage_b[i-1];
    end

    qra_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    // shifted operands, zero when passing through
    assign a_shift = a >>> i;
    assign b_shift = b >>> i;
    assign a_shifted = rotate ? a_shift : '0;
    assign b_shifted = rotate ? b_shift : '0;

    always_ff @(posedge stage_clk) begin
      rotate_q <= rotate;
      kind_q <= kind;
      first_q <= first;
      last_q <= last;
      a_q <= directions[i] ? a + b_shifted : a - b_shifted;
      b_q <= directions[i] ? b - a_shifted : b + a_shifted;
    end

    assign stage_rotate[i] = rotate_q;
    assign stage_kind[i] = kind_q;
    assign stage_first[i] = first_q;
    assign stage_last[i] = last_q;
    assign stage_a[i] = a_q;
    assign stage_b[i] = b_q;
  end

  assign end_valid = stage_valid[STAGES-1];
  assign end_rotate = stage_rotate[STAGES-1];
  assign end_kind = stage_kind[STAGES-1];
  assign end_first = stage_first[STAGES-1];
  assign end_last = stage_last[STAGES-1];
  assign end_a = stage_a[STAGES-1];
  assign end_b = stage_b[STAGES-1];

endmodule
