// Flop FIFO with registered full and empty flags
module qra_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push_valid,
  output logic push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic pop_valid,
  input  logic pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  // The pointers wrap at DEPTH, which must be a power of two.
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic push;
  logic pop;

  assign push = push_valid && push_ready;
  assign pop = pop_valid && pop_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      push_ready <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      push_ready <= count_next != FULL;
      pop_valid <= count_next != '0;
    end
  end

  // The free entry at the write pointer takes the input whenever there is
  // room, so push_valid only moves the pointer and stays off the data enables.
  always_ff @(posedge clk) begin
    if (push_ready) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign pop_data = entries[read_pointer];

endmodule
