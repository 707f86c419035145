// Reference model functions of the RBF cluster testbench
package rbf_tb_pkg;

  localparam int SLICES = 8;
  localparam int CHANNELS = 4;
  localparam int CREDITS = 32;

  localparam logic [2:0] FORMAT_RAW = 3'd0;
  localparam logic [2:0] FORMAT_DELTA0 = 3'd1;
  localparam logic [2:0] FORMAT_DELTA4 = 3'd2;
  localparam logic [2:0] FORMAT_DELTA8 = 3'd3;
  localparam logic [2:0] FORMAT_DELTA12 = 3'd4;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_META_BASE = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_CTX_ID = 16'h0010;
  localparam logic [15:0] REG_CREDITS = 16'h0014;
  localparam logic [15:0] REG_FLUSHES = 16'h0018;
  localparam logic [7:0] REG_BIST_CTRL = 8'h00;
  localparam logic [7:0] REG_BIST_STATUS = 8'h04;
  localparam logic [7:0] REG_TAG_READ = 8'h08;
  localparam logic [7:0] REG_TAG_DATA = 8'h0C;
  localparam logic [7:0] REG_LINE_STATUS = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5242_4601;
  localparam logic [31:0] META_BASE_RESET = 32'h8000_0000;

  typedef struct packed {
    logic [511:0] data;
    logic [15:0]  tag;
    logic [7:0]   index;
    logic         cache;
    logic [2:0]   slice;
  } line_t;

  typedef struct packed {
    logic [25:0]  addr;
    logic [255:0] data;
    int           drive_at;
  } fill_beat_t;

  function automatic logic [15:0] slice_register(int slice, logic [7:0] offset);
    return 16'h1000 + 16'(slice) * 16'h0100 + 16'(offset);
  endfunction

  // bank that slice s reads in slot t
  function automatic int slot_bank(int slice, int slot);
    return (slice % 4 + 8 * (slice / 4) + slot) % 16;
  endfunction

  function automatic logic [24:0] line_key(logic cache, logic [15:0] tag, logic [7:0] index);
    return {cache, tag, index};
  endfunction

  function automatic logic [31:0] beat_address(logic cache, logic [15:0] tag, logic [7:0] index,
                                               logic half);
    return {1'b0, cache, tag, index, half, 5'b0};
  endfunction

  function automatic logic [31:0] record_address(logic [6:0] meta, logic cache, logic [15:0] tag,
                                                 logic [7:0] index);
    return {meta, cache, tag, index[3:0], index[7:4]};
  endfunction

  // Line compression

  function automatic bit delta_fits(logic [31:0] delta, int width);
    logic [31:0] upper;
    if (width == 0) return delta == 32'd0;
    upper = delta >> (width - 1);
    return upper == 32'd0 || upper == (32'hFFFF_FFFF >> (width - 1));
  endfunction

  function automatic logic [2:0] line_format(logic [511:0] line);
    /* verilator no_inline_task */
    logic [31:0] delta;
    int level;
    level = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < 16; i++) begin
      delta = line[32*i +: 32] - line[31:0];
      if (delta_fits(delta, 0)) continue;
      else if (delta_fits(delta, 4)) level = (level < 1) ? 1 : level;
      else if (delta_fits(delta, 8)) level = (level < 2) ? 2 : level;
      else if (delta_fits(delta, 12)) level = (level < 3) ? 3 : level;
      else level = 4;
    end
    case (level)
      0: return FORMAT_DELTA0;
      1: return FORMAT_DELTA4;
      2: return FORMAT_DELTA8;
      3: return FORMAT_DELTA12;
      default: return FORMAT_RAW;
    endcase
  endfunction

  function automatic int format_beats(logic [2:0] format);
    return (format == FORMAT_RAW) ? 2 : 1;
  endfunction

  function automatic logic [7:0] format_record(logic [2:0] format);
    return {1'b1, 3'b000, (format == FORMAT_RAW) ? 1'b1 : 1'b0, format};
  endfunction

  // beat that a compressed line is sent as
  function automatic logic [255:0] packed_beat(logic [511:0] line, logic [2:0] format);
    /* verilator no_inline_task */
    logic [255:0] beat;
    logic [31:0] delta;
    beat = '0;
    beat[31:0] = line[31:0];
    /* verilator unroll_disable */
    for (int i = 1; i < 16; i++) begin
      delta = line[32*i +: 32] - line[31:0];
      case (format)
        FORMAT_DELTA4: beat[32 + 4*(i-1) +: 4] = delta[3:0];
        FORMAT_DELTA8: beat[32 + 8*(i-1) +: 8] = delta[7:0];
        FORMAT_DELTA12: beat[32 + 12*(i-1) +: 12] = delta[11:0];
        default: ;
      endcase
    end
    return beat;
  endfunction

  function automatic logic [255:0] expected_beat(logic [511:0] line, logic [2:0] format, int beat);
    /* verilator no_inline_task */
    if (format == FORMAT_RAW) return beat == 0 ? line[255:0] : line[511:256];
    return packed_beat(line, format);
  endfunction

  // Line contents of a chosen format

  // delta that needs exactly this width (4, 8 or 12), edges included
  function automatic logic [31:0] wide_delta(int width);
    /* verilator no_inline_task */
    int limit;
    int lower;
    int magnitude;
    limit = 1 << (width - 1);
    lower = (width == 4) ? 1 : (1 << (width - 5));
    case ($urandom_range(5))
      0: return 32'(limit - 1);
      1: return 32'(-limit);
      2: return 32'(lower);
      default: begin
        magnitude = lower + int'($urandom_range(limit - 1 - lower));
        return $urandom_range(1) ? 32'(magnitude) : 32'(-magnitude - 1);
      end
    endcase
  endfunction

  function automatic logic [31:0] small_delta(int width);
    /* verilator no_inline_task */
    int limit;
    if (width == 0) return 32'd0;
    limit = 1 << (width - 1);
    return 32'(int'($urandom_range(2 * limit - 1)) - limit);
  endfunction

  function automatic logic [511:0] make_line(logic [2:0] format);
    /* verilator no_inline_task */
    logic [511:0] line;
    logic [31:0] base;
    int width;
    int forced;
    base = $urandom;
    line[31:0] = base;
    case (format)
      FORMAT_DELTA0: width = 0;
      FORMAT_DELTA4: width = 4;
      FORMAT_DELTA8: width = 8;
      FORMAT_DELTA12: width = 12;
      default: width = 32;
    endcase
    forced = 1 + int'($urandom_range(14));
    /* verilator unroll_disable */
    for (int i = 1; i < 16; i++) begin
      if (width == 32) line[32*i +: 32] = $urandom;
      else if (width > 0 && i == forced) line[32*i +: 32] = base + wide_delta(width);
      else line[32*i +: 32] = base + small_delta(width);
    end
    // a raw line keeps one delta that no width holds
    if (width == 32) line[32*forced +: 32] = base + 32'h0001_0000 + {16'd0, 4'd0, line[32*forced + 12 +: 12]};
    return line;
  endfunction

  // every delta zero but the one of word, which needs exactly this width (32: no width holds it)
  function automatic logic [511:0] single_delta_line(int word, int width);
    /* verilator no_inline_task */
    logic [511:0] line;
    logic [31:0] base;
    base = $urandom;
    line = {16{base}};
    line[32*word +: 32] = base + ((width == 32) ? 32'h0001_0000 : wide_delta(width));
    return line;
  endfunction

  // mix of every format with equal weight
  function automatic logic [2:0] random_format();
    return 3'($urandom_range(4));
  endfunction

  function automatic logic [2:0] random_packed_format();
    return 3'(1 + $urandom_range(3));
  endfunction

  function automatic logic [511:0] random_line();
    /* verilator no_inline_task */
    logic [511:0] line;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) line[32*i +: 32] = $urandom;
    return line;
  endfunction

endpackage
