// Memory BIST: closing window, idle check and March C- on all ten macros
//
// A start closes the fill port for 16 cycles so that beats in flight can land.
// If the slice is then idle, the march runs on every macro in parallel, one
// operation a cycle. Read data is taken by each cache's capture register one
// edge after the read and compared beside it on the edge after that, and the
// first failing macro and address are recorded one edge later.
module rbf_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         start_q,

  // idle check
  input  logic         dirty_any,
  input  logic         pending_any,
  input  logic         half_open,
  input  logic         fill_busy,
  input  logic         flush_busy,

  // macro access
  output logic         active,
  output logic         enable,
  output logic         write,
  output logic [7:0]   address,
  output logic         pattern,

  // compare at the caches' capture registers: data macros 0 to 3, then tag
  output logic         compare,
  output logic         expected,
  input  logic [4:0]   color_mismatch,
  input  logic [4:0]   depth_mismatch,

  // status
  output logic         busy,
  output logic         done,
  output logic         pass,
  output logic         refused,
  output logic [3:0]   fail_macro,
  output logic [7:0]   fail_address
);

  typedef enum logic [1:0] {
    IDLE,
    CLOSING,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic       ctx_seen;
  logic [2:0] element;
  logic [7:0] step;
  logic       second_op;
  logic       failed;

  // march element table: elements 1 to 4 read then write
  logic two_ops;
  logic down;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_value;
  logic last_op;

  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign op_read = element == 3'd5 || (two_ops && !second_op);
  assign op_value = op_read ? read_value : write_value;
  assign last_op = element == 3'd5 && step == 8'd255;

  logic refuse;

  assign refuse = dirty_any || pending_any || half_open || fill_busy || flush_busy || ctx_seen || start_q;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      ctx_seen <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
      second_op <= 1'b0;
      enable <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
    end else begin
      enable <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLOSING;
            wait_count <= 4'd0;
            ctx_seen <= 1'b0;
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            refused <= 1'b0;
          end
        end
        CLOSING: begin
          wait_count <= wait_count + 4'd1;
          ctx_seen <= ctx_seen || start_q;
          if (wait_count == 4'd15) begin
            if (refuse) begin
              state <= IDLE;
              refused <= 1'b1;
              busy <= 1'b0;
            end else begin
              state <= RUN;
              element <= 3'd0;
              step <= 8'd0;
              second_op <= 1'b0;
            end
          end
        end
        RUN: begin
          enable <= 1'b1;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            step <= step + 8'd1;
            if (step == 8'd255) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state <= DRAIN;
            wait_count <= 4'd0;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd4) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= !failed;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation register
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      write <= !op_read;
      address <= down ? ~step : step;
      pattern <= op_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= state == RUN || (state == DRAIN && wait_count == 4'd0);
    end
  end

  // compare two edges after the read, at the capture registers
  logic       read_issued;
  logic       read_expected;
  logic [7:0] read_address;
  logic [7:0] captured_address;
  logic [9:0] mismatch;
  logic [7:0] mismatch_address;
  logic       mismatch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      compare <= 1'b0;
      mismatch_valid <= 1'b0;
    end else begin
      read_issued <= enable && !write;
      compare <= read_issued;
      mismatch_valid <= compare;
    end
  end

  always_ff @(posedge clk) begin
    read_expected <= pattern;
    read_address <= address;
    expected <= read_expected;
    captured_address <= read_address;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      mismatch_address <= captured_address;
    end
  end

  // macros 0 to 3 color data, 4 to 7 depth data, 8 color tag, 9 depth tag
  assign mismatch = {depth_mismatch[4], color_mismatch[4], depth_mismatch[3:0], color_mismatch[3:0]};

  // first failure
  logic [3:0] first_macro;

  always_comb begin
    first_macro = 4'd0;
    for (int m = 9; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_macro = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
      fail_macro <= 4'd0;
      fail_address <= 8'd0;
    end else if (state == IDLE && start) begin
      failed <= 1'b0;
      fail_macro <= 4'd0;
      fail_address <= 8'd0;
    end else if (mismatch_valid && |mismatch && !failed) begin
      failed <= 1'b1;
      fail_macro <= first_macro;
      fail_address <= mismatch_address;
    end
  end

endmodule
