// Bank slot schedule
//
// Slice s works on bank (s mod 4 + 8 (s div 4) + t) mod 16 in slot t. The
// slot moves on once every slice reports done for the bank it was last sent,
// to the next slot in which some slice still holds a pending line. Outside a
// flush the slot is held at 0.
module rbf_slot
  import rbf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    running,
  input  logic                    settled,

  output logic [SLICES-1:0][3:0]  slot_bank,
  input  logic [SLICES-1:0]       slot_done,
  input  logic [SLICES-1:0][3:0]  slot_done_bank,
  input  logic [SLICES-1:0][15:0] slot_pending,

  output logic [3:0]              slot
);

  function automatic logic [3:0] bank_of(int slice, logic [3:0] slot_number);
    return 4'((slice % 4) + 8 * (slice / 4)) + slot_number;
  endfunction

  logic [3:0]              slot_q;
  logic [SLICES-1:0][3:0]  bank_ahead_q;
  logic [SLICES-1:0][3:0]  bank_q;
  logic [SLICES-1:0]       done_q;
  logic [SLICES-1:0][3:0]  done_bank_q;
  logic [SLICES-1:0][15:0] pending_q;
  logic [15:0]             work_q;

  // Each slice's bank passes a stage of its own on the way to the register
  // beside the slice, because the slot register cannot reach both ends of
  // the column in one cycle. The round trip of report and bank is then six
  // cycles, which the last SLOT_LEAD lines of a bank still cover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ahead_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        bank_ahead_q[s] <= bank_of(s, slot_q);
      end
    end
  end

  // reports and banks beside the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_q <= '0;
      done_q <= '0;
      done_bank_q <= '0;
      pending_q <= '0;
    end else begin
      bank_q <= bank_ahead_q;
      done_q <= slot_done;
      done_bank_q <= slot_done_bank;
      pending_q <= slot_pending;
    end
  end

  assign slot_bank = bank_q;

  // slots with work in any slice
  logic [15:0] work;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      work[t] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        work[t] = work[t] | pending_q[s][bank_of(s, 4'(t))];
      end
    end
  end

  // Compare the echo against the bank of the current slot, not against the
  // registered bank, so the old echo cannot move the slot twice.
  logic all_done;

  always_comb begin
    all_done = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      all_done = all_done & done_q[s] & (done_bank_q[s] == bank_of(s, slot_q));
    end
  end

  // nearest slot with work after the current one, the current one last
  logic [15:0] rotated;
  logic [3:0]  step;
  logic        found;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotated[i] = work_q[4'(slot_q + 4'(i) + 4'd1)];
    end
    step = '0;
    found = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      if (rotated[i]) begin
        step = 4'(i);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_q <= '0;
      slot_q <= '0;
    end else begin
      work_q <= work;
      if (!running) begin
        slot_q <= '0;
      end else if (settled && all_done && found) begin
        slot_q <= slot_q + step + 4'd1;
      end
    end
  end

  assign slot = slot_q;

endmodule
