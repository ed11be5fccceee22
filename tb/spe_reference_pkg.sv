// Arjuno-SPE reference arithmetic for the testbench
package spe_reference_pkg;

  localparam int COLUMNS = 12;
  localparam int ROWS = 9;
  localparam int TILES = 108;
  localparam int BANDS = 16;
  localparam int CHANNELS = 3;
  localparam int COEFFICIENTS = 48;

  // pixel generator step
  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // reciprocal of a tile size
  function automatic int reciprocal(int size);
    return (1 << 19) / size;
  endfunction

  // lower tile index and Q0.10 weight along one axis
  function automatic void axis_weight(input int position, input int size, input int last,
                                      output int index, output int weight);
    int twice;
    int offset;
    twice = 2 * position + 1 - size;
    if (twice < 0) begin
      index = 0;
      weight = 0;
      return;
    end
    index = twice / (2 * size);
    offset = twice - 2 * size * index;
    weight = (offset * reciprocal(size)) >> 10;
    if (index >= last) begin
      index = last;
      weight = 0;
    end
  endfunction

  function automatic int lerp(int first, int second, int weight);
    int product;
    product = weight * (second - first);
    return first + (product >>> 10);
  endfunction

  function automatic int saturate_signed16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int channel_output(longint sum);
    longint rounded;
    rounded = (sum + 128) >>> 8;
    if (rounded < 0) return 0;
    if (rounded > 65535) return 65535;
    return int'(rounded);
  endfunction

  // temporal blend, increment rounded away from zero
  function automatic int blend(int previous, int target, int alpha);
    int difference;
    int product;
    difference = target - previous;
    product = difference * alpha;
    if (difference > 0) return previous + ((product + 255) >>> 8);
    if (difference < 0) return previous - ((-product + 255) >>> 8);
    return previous;
  endfunction

  function automatic int unsigned fnv_step(int unsigned hash, int value);
    return (hash ^ int'(value)) * 32'h0100_0193;
  endfunction

  function automatic int band(logic [191:0] bands, int index);
    return int'(bands[12 * index +: 12]);
  endfunction

  function automatic int channel(logic [47:0] pixel, int index);
    return int'(pixel[16 * index +: 16]);
  endfunction

endpackage
