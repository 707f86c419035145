// Fill port: input register, classification and the in-order fill queue
//
// A beat is classified in the cycle after its input register and then enters
// the queue, which writes its head into the macros whenever the array grants
// it. A beat to a line that waits for its flush read stays at the head until
// the walker has picked that line. Entries present at a snapshot are marked
// pre; the walker reads nothing until they are written.
module rbf_fill
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // fill port
  input  logic         fill_valid,
  input  logic [25:0]  fill_addr,
  input  logic [255:0] fill_data,
  output logic         fill_ready,

  input  logic         start_q,
  input  logic         bist_busy,

  // walker
  output logic [31:0]  lookup_slot_select,
  output logic [15:0]  lookup_bank_select,
  input  logic         lookup_dirty,
  input  logic         lookup_pending,
  output logic         mark_valid,
  output logic [8:0]   head_line,
  input  logic         head_pending,
  output logic         fill_block,
  output logic         exclude_valid,
  output logic [8:0]   exclude_line,

  // macro write
  output logic         write_valid,
  output logic         write_cache,
  output logic         write_half,
  output logic [7:0]   write_index,
  output logic [15:0]  write_tag,
  output logic [255:0] write_data,
  input  logic         write_grant,

  // status
  output logic         fill_busy,
  output logic         half_open,
  output logic         queue_empty
);

  localparam int DEPTH = 8;

  // input register
  logic         input_valid;
  logic [25:0]  input_addr;
  logic [255:0] input_data;
  logic         input_clk;

  rbf_clock_gate u_input_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_mode(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fill_valid;
    end
  end

  // the line is also held as one-hot slot {cache, index[7:4]} and bank index[3:0]
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      input_addr <= fill_addr;
      lookup_slot_select <= 32'd1 << {fill_addr[25], fill_addr[8:5]};
      lookup_bank_select <= 16'd1 << fill_addr[4:1];
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= fill_data;
  end

  // classification
  logic       input_half;
  logic [8:0] input_line;
  logic       open_valid;
  logic [8:0] open_line;
  logic       second_half;
  logic       input_wait;

  assign input_half = input_addr[0];
  assign input_line = {input_addr[25], input_addr[8:1]};
  assign second_half = input_half && open_valid && open_line == input_line;
  assign input_wait = !second_half && (lookup_pending || (start_q && lookup_dirty));
  assign mark_valid = input_valid && !second_half;

  // line whose half 0 is classified and half 1 is not yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (input_valid) begin
      open_valid <= !input_half;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && !input_half) begin
      open_line <= input_line;
    end
  end

  // queue
  logic [DEPTH-1:0]        occupied;
  logic [DEPTH-1:0]        pre;
  logic [DEPTH-1:0]        waiting;
  logic [DEPTH-1:0]        entry_cache;
  logic [DEPTH-1:0]        entry_half;
  logic [DEPTH-1:0][7:0]   entry_index;
  logic [DEPTH-1:0][15:0]  entry_tag;
  logic [DEPTH-1:0][255:0] entry_data;
  logic [2:0]              head;
  logic [2:0]              tail;
  logic [3:0]              count;
  logic                    dequeue;

  assign dequeue = write_grant;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = input_valid && tail == 3'(i);

    rbf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [255:0] data;

    always_ff @(posedge entry_clk) begin
      data <= input_data;
    end

    assign entry_data[i] = data;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_cache[i] <= input_addr[25];
        entry_tag[i] <= input_addr[24:9];
        entry_index[i] <= input_addr[8:1];
        entry_half[i] <= input_half;
        waiting[i] <= input_wait;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
        pre[i] <= 1'b0;
      end else begin
        if (entry_load) begin
          occupied[i] <= 1'b1;
        end else if (dequeue && head == 3'(i)) begin
          occupied[i] <= 1'b0;
        end
        if (entry_load) begin
          pre[i] <= 1'b0;
        end else if (start_q) begin
          pre[i] <= occupied[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (input_valid) begin
        tail <= tail + 3'd1;
      end
      if (dequeue) begin
        head <= head + 3'd1;
      end
      count <= count + {3'd0, input_valid} - {3'd0, dequeue};
    end
  end

  // head entry
  logic       head_stable;
  logic       head_checked;
  logic [8:0] lookup_head_line;
  logic       head_pending_q;
  logic       can_write;

  assign head_line = lookup_head_line;

  // The pending lookup of the head takes two registers (line, then bit) to
  // keep it and the macro inputs shallow; head_checked says that it belongs to
  // the current head. It can only be stale high (a pick cleared the bit), or
  // stale low for an entry that the snapshot has just marked pre, which never
  // waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stable <= 1'b0;
      head_checked <= 1'b0;
    end else begin
      head_stable <= occupied[head] && !dequeue;
      head_checked <= head_stable && occupied[head] && !dequeue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_head_line <= {entry_cache[head], entry_index[head]};
    head_pending_q <= head_pending;
  end

  assign can_write = occupied[head] && (!waiting[head] || pre[head] || (head_checked && !head_pending_q));

  assign write_valid = can_write;
  assign write_cache = entry_cache[head];
  assign write_half = entry_half[head];
  assign write_index = entry_index[head];
  assign write_tag = entry_tag[head];
  assign write_data = entry_data[head];

  // half-written line: half 0 in the macros, half 1 not yet
  logic       written_valid;
  logic [8:0] written_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else if (dequeue) begin
      written_valid <= !write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue && !write_half) begin
      written_line <= {entry_cache[head], entry_index[head]};
    end
  end

  // walker ordering: no read while a pre entry is unwritten, except a half 1
  // at the head that is written on this edge
  logic [DEPTH-1:0] pre_effective;
  logic [DEPTH-1:0] head_onehot;

  assign pre_effective = pre | {DEPTH{start_q}};
  assign head_onehot = DEPTH'(1) << head;
  assign fill_block = |(occupied & pre_effective & ~head_onehot) || (occupied[head] && pre_effective[head] && !(write_grant && entry_half[head]));
  assign exclude_valid = written_valid;
  assign exclude_line = written_line;

  // ready: room for every beat that the current and last four permissions can still bring
  logic [2:0] ready_history;
  logic [4:0] committed;

  always_comb begin
    committed = {1'b0, count} + {4'd0, input_valid} + {4'd0, fill_ready} + 5'd1;
    for (int j = 0; j < 3; j++) begin
      committed = committed + {4'd0, ready_history[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      ready_history <= 3'd0;
    end else begin
      fill_ready <= !bist_busy && committed <= 5'(DEPTH);
      ready_history <= {ready_history[1:0], fill_ready};
    end
  end

  assign fill_busy = input_valid || count != 4'd0;
  assign half_open = open_valid || written_valid;
  assign queue_empty = count == 4'd0;

  assert property (@(posedge clk) disable iff (!rst_n) !input_valid || count != 4'(DEPTH) || dequeue);
  assert property (@(posedge clk) disable iff (!rst_n) !write_grant || write_valid);

endmodule
