// Memory BIST controller. It runs March C- on a solid and on a checkerboard
// background, then a bit-mask element, on all eight banks at once through the
// macros' BIST ports, and keeps the first failing read for diagnosis. Starts
// from the pin and from BIST_CONTROL meet the update's start here, so that a
// test and an update never run together and every start gets an answer.
module qra_mbist
  import qra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start_reset_n,
  input  logic start_held,
  input  logic test_enable,

  // start requests, one-cycle pulses
  input  logic pin_request,
  input  logic register_request,
  input  logic update_request,
  input  logic update_busy,
  output logic update_start,

  // BIST port of every bank
  output logic bist_enable,
  output logic bist_memory_enable,
  output logic bist_write,
  output logic bist_read,
  output logic [7:0] bist_address,
  output logic bist_data,
  output logic [1:0] bist_mask,

  // compare units
  output logic compare,
  output logic compare_clear,
  output logic [1:0] expected,
  input  logic [BANKS-1:0] mismatch,
  input  logic [BANKS-1:0] failed,

  // reports
  output logic mbist_done,
  output logic mbist_fail,
  output logic running,
  output logic finish_toggle,
  output logic refuse_toggle,
  output logic result_fail,
  output logic [BANKS-1:0] result_banks,
  output logic result_valid,
  output logic [2:0] result_bank,
  output logic [7:0] result_word,
  output logic [3:0] result_element
);

  localparam logic [3:0] LAST_ELEMENT = 4'd12;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH
  } phase_t;

  logic request;
  logic update_waiting;
  logic update_pending;
  logic accept;
  logic refuse;
  logic finish;
  logic register_owed;
  logic owed_next;
  logic test_clk;

  // arbitration
  assign request = pin_request || register_request;
  assign update_pending = update_request || update_waiting;
  assign accept = request && !running && !update_busy && !update_pending;
  assign refuse = request && !running && (update_busy || update_pending);
  assign update_start = update_pending && !running;

  // An update start that comes during a test is held until the test ends.
  // The fabric reset drops it in step with the clock, since the slave no
  // longer shows it as pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_waiting <= 1'b0;
    end else begin
      update_waiting <= running && !start_held && (update_waiting || update_request);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  // pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (accept) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (refuse) begin
      mbist_done <= 1'b1;
      mbist_fail <= 1'b1;
    end else if (finish) begin
      mbist_done <= 1'b1;
      mbist_fail <= |failed;
    end
  end

  // answers to BIST_CONTROL
  // A register start is answered at the end of the test that it started or
  // found running, or at once when it is refused.
  assign owed_next = register_owed || (register_request && !refuse);

  always_ff @(posedge clk or negedge start_reset_n) begin
    if (!start_reset_n) begin
      register_owed <= 1'b0;
      finish_toggle <= 1'b0;
      refuse_toggle <= 1'b0;
    end else begin
      if (finish) begin
        register_owed <= 1'b0;
        finish_toggle <= finish_toggle ^ owed_next;
      end else begin
        register_owed <= owed_next;
      end
      if (refuse && register_request) begin
        refuse_toggle <= !refuse_toggle;
      end
    end
  end

  assign compare_clear = accept;

  // test clock, running while a test runs and in the cycle that accepts one
  qra_clock_gate u_gate (
    .clk(clk),
    .enable(running || accept),
    .test_enable(test_enable),
    .gated_clk(test_clk)
  );

  // March sequencer
  // Every data word of the test is solid or alternates bit by bit, so the bus
  // carries one data bit and the mask and expected words as their even and
  // odd bits, and each bank fans them out to its 32 pins.
  phase_t phase;
  logic [3:0] element;
  logic [7:0] address;
  logic step;
  logic [1:0] flush_count;

  logic [3:0] march;
  logic checkerboard;
  logic mask_element;
  logic down;
  logic last_step;
  logic op_write;
  logic op_value;
  logic board;
  logic [7:0] end_address;
  logic [3:0] next_march;
  logic next_down;
  logic last_op;

  always_comb begin
    checkerboard = element >= 4'd6;
    march = checkerboard ? element - 4'd6 : element;
    mask_element = element == LAST_ELEMENT;
    down = !mask_element && march >= 4'd3;
    last_step = step || (!mask_element && (march == 4'd0 || march == 4'd5));
    end_address = down ? 8'd0 : 8'd255;
    next_march = element + 4'd1 >= 4'd6 ? element - 4'd5 : element + 4'd1;
    next_down = element + 4'd1 != LAST_ELEMENT && next_march >= 4'd3;
    last_op = mask_element && step && address == 8'd255;

    // operation: write or read, and the value 0 or 1 of the element
    op_write = 1'b0;
    op_value = 1'b0;
    if (mask_element) begin
      op_write = !step;
      op_value = !step;
    end else begin
      case (march)
        4'd0: begin
          op_write = 1'b1;
          op_value = 1'b0;
        end
        4'd1, 4'd3: begin
          op_write = step;
          op_value = step;
        end
        4'd2, 4'd4: begin
          op_write = step;
          op_value = !step;
        end
        default: begin
          op_write = 1'b0;
          op_value = 1'b0;
        end
      endcase
    end

    // checkerboard: solid words, inverted on the row's lowest bit and the column
    board = checkerboard && (address[1] ^ address[0]);
  end

  assign finish = phase == FLUSH && flush_count == 2'd3;

  // read pipeline: driven, done by the macro, captured, compared
  logic drive_read;
  logic drive_bit;
  logic drive_mask;
  logic drive_odd;
  logic [3:0] drive_element;
  logic access_read;
  logic access_bit;
  logic access_mask;
  logic access_odd;
  logic [7:0] access_address;
  logic [3:0] access_element;
  logic [7:0] capture_address;
  logic [3:0] capture_element;
  logic [7:0] compared_address;
  logic [3:0] compared_element;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      flush_count <= '0;
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
      bist_mask <= '0;
      drive_read <= 1'b0;
      drive_bit <= 1'b0;
      drive_mask <= 1'b0;
      drive_odd <= 1'b0;
      drive_element <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= RUN;
            element <= '0;
            address <= '0;
            step <= 1'b0;
            bist_enable <= 1'b1;
          end
        end

        RUN: begin
          bist_memory_enable <= 1'b1;
          bist_write <= op_write;
          bist_read <= !op_write;
          bist_address <= address;
          bist_data <= op_value ^ board;
          bist_mask <= {!mask_element || address[0], !mask_element || !address[0]};
          drive_read <= !op_write;
          drive_bit <= op_value ^ board;
          drive_mask <= mask_element;
          drive_odd <= address[0];
          drive_element <= element;

          if (last_op) begin
            phase <= FLUSH;
            flush_count <= '0;
          end else if (last_step) begin
            step <= 1'b0;
            if (address == end_address) begin
              element <= element + 4'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end else begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end
          end else begin
            step <= 1'b1;
          end
        end

        FLUSH: begin
          // A_BIST_MEN falls one cycle before A_BIST_EN, which the macro asks for.
          bist_memory_enable <= 1'b0;
          bist_write <= 1'b0;
          bist_read <= 1'b0;
          drive_read <= 1'b0;
          if (flush_count == 2'd1) begin
            bist_enable <= 1'b0;
          end
          flush_count <= flush_count + 2'd1;
          if (finish) begin
            phase <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_bit <= 1'b0;
      access_mask <= 1'b0;
      access_odd <= 1'b0;
      access_address <= '0;
      access_element <= '0;
      compare <= 1'b0;
      expected <= '0;
      capture_address <= '0;
      capture_element <= '0;
      compared_address <= '0;
      compared_element <= '0;
    end else begin
      access_read <= drive_read;
      access_bit <= drive_bit;
      access_mask <= drive_mask;
      access_odd <= drive_odd;
      access_address <= bist_address;
      access_element <= drive_element;

      compare <= access_read;
      expected <= {access_bit ^ (access_mask && access_odd), access_bit ^ (access_mask && !access_odd)};
      capture_address <= access_address;
      capture_element <= access_element;

      compared_address <= capture_address;
      compared_element <= capture_element;
    end
  end

  // diagnosis of the first failing read
  logic diagnosis_valid;
  logic [2:0] diagnosis_bank;
  logic [7:0] diagnosis_word;
  logic [3:0] diagnosis_element;
  logic record;
  logic [2:0] first_bank;
  logic valid_next;
  logic [2:0] bank_next;
  logic [7:0] word_next;
  logic [3:0] element_next;

  always_comb begin
    first_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (mismatch[b]) begin
        first_bank = 3'(b);
      end
    end
  end

  assign record = !diagnosis_valid && |mismatch;
  assign valid_next = diagnosis_valid || record;
  assign bank_next = record ? first_bank : diagnosis_bank;
  assign word_next = record ? compared_address : diagnosis_word;
  assign element_next = record ? compared_element : diagnosis_element;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      diagnosis_valid <= 1'b0;
      diagnosis_bank <= '0;
      diagnosis_word <= '0;
      diagnosis_element <= '0;
    end else if (accept) begin
      diagnosis_valid <= 1'b0;
      diagnosis_bank <= '0;
      diagnosis_word <= '0;
      diagnosis_element <= '0;
    end else begin
      diagnosis_valid <= valid_next;
      diagnosis_bank <= bank_next;
      diagnosis_word <= word_next;
      diagnosis_element <= element_next;
    end
  end

  // Results change only at the end of a test, so the slave can sample them
  // at the fall of the synchronized test level. They have no reset, because
  // the slave may load them up to an hclk cycle after that fall and rst_n may
  // come in between. The slave reads them only after a test has ended.
  always_ff @(posedge test_clk) begin
    if (finish) begin
      result_fail <= |failed;
      result_banks <= failed;
      result_valid <= valid_next;
      result_bank <= bank_next;
      result_word <= word_next;
      result_element <= element_next;
    end
  end

endmodule
