// Boundary cell: vectoring CORDIC on the pair (stored diagonal, incoming pivot).
// Micro-rotation i takes one cycle and turns by the sign of y, and that sign is
// kept as direction bit i until the next pivot reaches the same stage. The
// rotation cell reads each direction bit one stage behind the pivot, so every
// element of the row meets the directions of its own pivot.
module qra_boundary
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic start_valid,
  input  logic [ELEMENT_BITS-1:0] start_x,
  input  logic [ELEMENT_BITS-1:0] start_y,
  output logic [MICRO_ROTATIONS-1:0] directions,
  output logic end_valid,
  output logic [INTERNAL_BITS-1:0] end_x
);

  localparam int STAGES = MICRO_ROTATIONS;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][INTERNAL_BITS-1:0] stage_x;
  logic [STAGES-2:0][INTERNAL_BITS-1:0] stage_y;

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
    logic signed [INTERNAL_BITS-1:0] x;
    logic signed [INTERNAL_BITS-1:0] y;
    logic signed [INTERNAL_BITS-1:0] y_shifted;
    logic direction;
    logic direction_q;
    logic [INTERNAL_BITS-1:0] x_q;

    // elements enter as Q3.12 and continue as Q5.13
    if (i == 0) begin : g_first
      assign enable = start_valid;
      assign x = {{(INTERNAL_BITS - ELEMENT_BITS - 1){start_x[ELEMENT_BITS-1]}}, start_x, 1'b0};
      assign y = {{(INTERNAL_BITS - ELEMENT_BITS - 1){start_y[ELEMENT_BITS-1]}}, start_y, 1'b0};
    end else begin : g_next
      assign enable = stage_valid[i-1];
      assign x = stage_x[i-1];
      assign y = stage_y[i-1];
    end

    qra_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    // turn y toward zero
    assign direction = !y[INTERNAL_BITS-1];
    assign y_shifted = y >>> i;

    always_ff @(posedge stage_clk) begin
      direction_q <= direction;
      x_q <= direction ? x + y_shifted : x - y_shifted;
    end

    assign directions[i] = direction_q;
    assign stage_x[i] = x_q;

    // y after the last micro-rotation is never used
    if (i < STAGES - 1) begin : g_keep_y
      logic signed [INTERNAL_BITS-1:0] x_shifted;
      logic [INTERNAL_BITS-1:0] y_q;

      assign x_shifted = x >>> i;

      always_ff @(posedge stage_clk) begin
        y_q <= direction ? y - x_shifted : y + x_shifted;
      end

      assign stage_y[i] = y_q;
    end
  end

  assign end_valid = stage_valid[STAGES-1];
  assign end_x = stage_x[STAGES-1];

endmodule
