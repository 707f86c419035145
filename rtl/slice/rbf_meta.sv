// Metadata record groups and the record queue
//
// Two groups are open at a time, each collecting the records of one
// (cache, tag, bank). A line that fits no open group takes a free group or
// evicts the least recently used one as a record beat. A line that is the
// last of its bank closes every open group. Record beats wait in our own
// queue until the egress takes the head on a grant for its channel, which is
// bits 3:2 of the group's bank (the channel of the beat's own address).
module rbf_meta #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // completed line
  input  logic         line_valid,
  input  logic         line_cache,
  input  logic [15:0]  line_tag,
  input  logic [7:0]   line_index,
  input  logic [2:0]   line_format,
  input  logic         line_raw,
  input  logic         line_last,

  // record queue; the head leaves on the edge where record_pop is high
  output logic [1:0]      record_count,
  output logic [3:0]      record_waiting,
  output logic [2:0][1:0] record_channels,
  input  logic            record_pop,
  output logic [255:0]    record_data,
  output logic            record_cache,
  output logic [15:0]     record_tag,
  output logic [2:0]      record_bank_high,

  output logic            busy
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // open groups
  logic [1:0]            group_valid;
  logic [1:0]            group_cache;
  logic [1:0][15:0]      group_tag;
  logic [1:0][3:0]       group_bank;
  logic [1:0][15:0][3:0] group_records;
  logic [1:0][15:0]      group_written;
  logic                  lru;

  // group choice
  logic [3:0] line_bank;
  logic [3:0] line_slot;
  logic [1:0] match;
  logic       hit;
  logic       target;
  logic       evict;
  logic       closing;

  assign line_bank = line_index[3:0];
  assign line_slot = line_index[7:4];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      match[g] = group_valid[g] && group_cache[g] == line_cache && group_tag[g] == line_tag && group_bank[g] == line_bank;
    end
  end

  assign hit = |match;
  assign evict = line_valid && !hit && &group_valid;
  assign closing = line_valid && line_last;

  always_comb begin
    if (hit) begin
      target = !match[0];
    end else if (!(&group_valid)) begin
      target = group_valid[0];
    end else begin
      target = lru;
    end
  end

  // groups after this line
  logic [1:0]            next_valid;
  logic [1:0]            next_cache;
  logic [1:0][15:0]      next_tag;
  logic [1:0][3:0]       next_bank;
  logic [1:0][15:0][3:0] next_records;
  logic [1:0][15:0]      next_written;

  always_comb begin
    next_valid = group_valid;
    next_cache = group_cache;
    next_tag = group_tag;
    next_bank = group_bank;
    next_records = group_records;
    next_written = group_written;
    if (line_valid) begin
      if (!hit) begin
        next_valid[target] = 1'b1;
        next_cache[target] = line_cache;
        next_tag[target] = line_tag;
        next_bank[target] = line_bank;
        next_written[target] = '0;
      end
      next_records[target][line_slot] = {line_raw, line_format};
      next_written[target][line_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 2'b00;
      lru <= 1'b0;
    end else if (line_valid) begin
      group_valid <= closing ? 2'b00 : next_valid;
      lru <= !target;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      group_cache <= next_cache;
      group_tag <= next_tag;
      group_bank <= next_bank;
      group_records <= next_records;
      group_written <= next_written;
    end
  end

  // record sources in queue order: the evicted group, then the closed ones
  logic [2:0]            source_valid;
  logic [2:0]            source_cache;
  logic [2:0][15:0]      source_tag;
  logic [2:0][3:0]       source_bank;
  logic [2:0][15:0][3:0] source_records;
  logic [2:0][15:0]      source_written;
  logic [2:0][1:0]       source_offset;

  always_comb begin
    source_valid[0] = evict;
    source_cache[0] = group_cache[lru];
    source_tag[0] = group_tag[lru];
    source_bank[0] = group_bank[lru];
    source_records[0] = group_records[lru];
    source_written[0] = group_written[lru];
    for (int g = 0; g < 2; g++) begin
      source_valid[g + 1] = closing && next_valid[g];
      source_cache[g + 1] = next_cache[g];
      source_tag[g + 1] = next_tag[g];
      source_bank[g + 1] = next_bank[g];
      source_records[g + 1] = next_records[g];
      source_written[g + 1] = next_written[g];
    end
    source_offset[0] = 2'd0;
    source_offset[1] = {1'b0, source_valid[0]};
    source_offset[2] = {1'b0, source_valid[0]} + {1'b0, source_valid[1]};
  end

  assign record_count = {1'b0, source_valid[0]} + {1'b0, source_valid[1]} + {1'b0, source_valid[2]};

  // record queue
  logic [QUEUE_DEPTH-1:0]            queue_cache;
  logic [QUEUE_DEPTH-1:0][15:0]      queue_tag;
  logic [QUEUE_DEPTH-1:0][3:0]       queue_bank;
  logic [QUEUE_DEPTH-1:0][15:0][3:0] queue_records;
  logic [QUEUE_DEPTH-1:0][15:0]      queue_written;
  logic [POINTER_BITS-1:0]           queue_head;
  logic [POINTER_BITS-1:0]           queue_tail;
  logic [COUNT_BITS-1:0]             queue_count;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (source_valid[s]) begin
        queue_cache[queue_tail + POINTER_BITS'(source_offset[s])] <= source_cache[s];
        queue_tag[queue_tail + POINTER_BITS'(source_offset[s])] <= source_tag[s];
        queue_bank[queue_tail + POINTER_BITS'(source_offset[s])] <= source_bank[s];
        queue_records[queue_tail + POINTER_BITS'(source_offset[s])] <= source_records[s];
        queue_written[queue_tail + POINTER_BITS'(source_offset[s])] <= source_written[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_tail <= queue_tail + POINTER_BITS'(record_count);
      queue_head <= queue_head + POINTER_BITS'(record_pop);
      queue_count <= queue_count + COUNT_BITS'(record_count) - COUNT_BITS'(record_pop);
    end
  end

  // queue as it will be after this edge's pop, without this edge's records
  logic [POINTER_BITS-1:0] after_head;

  assign after_head = queue_head + POINTER_BITS'(record_pop);
  assign record_waiting = 4'(queue_count - COUNT_BITS'(record_pop));

  for (genvar k = 0; k < 3; k++) begin : g_channel
    assign record_channels[k] = queue_bank[after_head + POINTER_BITS'(k)][3:2];
  end

  // record beat of the queue head
  logic [127:0] record_bytes;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      record_bytes[8 * i +: 8] = queue_written[queue_head][i] ? {4'b1000, queue_records[queue_head][i]} : 8'h00;
    end
  end

  assign record_data = queue_bank[queue_head][0] ? {record_bytes, 128'd0} : {128'd0, record_bytes};
  assign record_cache = queue_cache[queue_head];
  assign record_tag = queue_tag[queue_head];
  assign record_bank_high = queue_bank[queue_head][3:1];

  assign busy = |group_valid || queue_count != '0;

  assert property (@(posedge clk) disable iff (!rst_n) !record_pop || queue_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n)
                   5'(queue_count) + 5'(record_count) - 5'(record_pop) <= 5'(QUEUE_DEPTH));

endmodule
