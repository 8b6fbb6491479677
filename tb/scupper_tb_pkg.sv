// Scupper-VPC testbench model

package scupper_tb_pkg;

  import scupper_pkg::*;

  typedef logic [ROW_BITS-1:0] row_t;

  localparam int BLOCK_ROWS = BLOCK_TONES * LINES;
  localparam int SYMBOL_TONES = SYMBOL_BLOCKS * BLOCK_TONES;
  localparam longint unsigned UNITY = 32768;
  localparam longint unsigned NEWTON_THREE = 196608;

  // The bench keeps its own name for the status kind, so that it also builds
  // on the release 1.1 package, which has no KIND_STATUS.
  localparam logic [1:0] STATUS_PACKET = 2'd3;

  // row profiles
  localparam int PROFILE_PRECODER = 0;
  localparam int PROFILE_WIDE = 1;
  localparam int PROFILE_MIXED = 2;

  // integer square root, rounded down
  function automatic longint unsigned floor_sqrt(longint unsigned value);
    longint unsigned root;
    longint unsigned step;
    root = 0;
    step = 64'h1 << 62;
    while (step > value) begin
      step = step >> 2;
    end
    while (step != 0) begin
      if (value >= root + step) begin
        value = value - (root + step);
        root = (root >> 1) + step;
      end else begin
        root = root >> 1;
      end
      step = step >> 2;
    end
    return root;
  endfunction

  // seed of the inverse square root, floor(65536 * sqrt(32 / (index + 1)))
  function automatic longint unsigned seed_value(int index);
    return floor_sqrt((64'h1 << 37) / (longint'(index) + 1));
  endfunction

  function automatic int leading_zeros(longint unsigned value);
    int count;
    count = 32;
    while (value != 0) begin
      value = value >> 1;
      count--;
    end
    return count;
  endfunction

  // one Newton step from the table seed; y1 / 65536 approximates 1 / sqrt(X / 16384)
  function automatic longint unsigned newton_root(longint unsigned mantissa);
    longint unsigned index;
    longint unsigned seed;
    longint unsigned first;
    longint unsigned second;
    longint unsigned correction;
    index = mantissa >> 9;
    seed = seed_value(int'(index));
    first = (mantissa * seed + 16383) >> 14;
    second = (first * seed + 65535) >> 16;
    correction = (second > NEWTON_THREE) ? 0 : NEWTON_THREE - second;
    return (seed * correction) >> 17;
  endfunction

  // per-row scale update r from a power and a mask amplitude
  function automatic longint unsigned scale_update(longint unsigned power, longint unsigned amplitude);
    int shift;
    longint unsigned normalized;
    longint unsigned mantissa;
    longint unsigned root;
    longint unsigned update;
    if (power == 0) begin
      return UNITY;
    end
    shift = leading_zeros(power) & ~1;
    normalized = (power << shift) & 64'hFFFF_FFFF;
    mantissa = (normalized + 65535) >> 16;
    root = newton_root(mantissa);
    update = ((amplitude * root) << (shift / 2)) >> 18;
    return (update > UNITY) ? UNITY : update;
  endfunction

  function automatic longint signed coefficient_part(row_t row, int column, int imaginary);
    logic signed [15:0] part;
    part = row[32 * column + 16 * imaginary +: 16];
    return longint'(part);
  endfunction

  function automatic longint unsigned magnitude(longint signed value);
    return (value < 0) ? longint'(-value) : longint'(value);
  endfunction

  // Loop bounds are members set at construction, not constants, so the
  // simulator compiles each loop once instead of unrolling the nest.
  class block_model;
    int tones;
    int lines;
    row_t rows[BLOCK_TONES][LINES];
    row_t emitted[BLOCK_TONES][LINES];
    longint unsigned amplitude[LINES];
    int count;
    longint unsigned scale[BLOCK_TONES][LINES];
    longint unsigned power[BLOCK_TONES][LINES];

    function new();
      tones = BLOCK_TONES;
      lines = LINES;
      count = 4;
    endfunction

    // power of a row under column scales, parts rounded away from zero, sum rounded up
    function longint unsigned measured_power(row_t row, longint unsigned column_scale[LINES]);
      longint unsigned total;
      longint unsigned rounded;
      total = 0;
      for (int part = 0; part < 2 * lines; part++) begin
        rounded = (magnitude(coefficient_part(row, part / 2, part % 2)) * column_scale[part / 2] + 32767) >> 15;
        total = total + rounded * rounded;
      end
      return (total + 15) >> 4;
    endfunction

    // emitted row, each part truncated toward zero
    function row_t emitted_row(row_t row, longint unsigned column_scale[LINES]);
      row_t result;
      longint signed value;
      longint unsigned truncated;
      result = '0;
      for (int part = 0; part < 2 * lines; part++) begin
        value = coefficient_part(row, part / 2, part % 2);
        truncated = (magnitude(value) * column_scale[part / 2]) >> 15;
        if (value < 0) begin
          result[16 * part +: 16] = 16'(-longint'(truncated));
        end else begin
          result[16 * part +: 16] = 16'(truncated);
        end
      end
      return result;
    endfunction

    // exact squared magnitude of a row as it stands
    function longint unsigned exact_power(row_t row);
      longint unsigned total;
      longint unsigned value;
      total = 0;
      for (int part = 0; part < 2 * lines; part++) begin
        value = magnitude(coefficient_part(row, part / 2, part % 2));
        total = total + value * value;
      end
      return total;
    endfunction

    // first part of a row that differs from the expected one
    function string row_difference(row_t actual, row_t wanted);
      for (int part = 0; part < 2 * lines; part++) begin
        if (actual[16 * part +: 16] !== wanted[16 * part +: 16]) begin
          return $sformatf("column %0d %s expected %h actual %h", part / 2, (part % 2) ? "imag" : "real",
                           wanted[16 * part +: 16], actual[16 * part +: 16]);
        end
      end
      return "no part differs";
    endfunction

    // one block through N updates and passes
    function void run();
      longint unsigned update[LINES];
      longint unsigned smallest;
      longint unsigned unity_scale[LINES];

      // measure the fill powers at unity scale
      for (int line = 0; line < lines; line++) begin
        unity_scale[line] = UNITY;
      end
      for (int tone = 0; tone < tones; tone++) begin
        for (int line = 0; line < lines; line++) begin
          scale[tone][line] = UNITY;
          power[tone][line] = measured_power(rows[tone][line], unity_scale);
        end
      end

      // run updates 1 to N, with a measure pass after each but the last
      for (int step = 1; step <= count; step++) begin
        for (int tone = 0; tone < tones; tone++) begin
          smallest = UNITY;
          for (int line = 0; line < lines; line++) begin
            update[line] = scale_update(power[tone][line], amplitude[line]);
            if (update[line] < smallest) begin
              smallest = update[line];
            end
          end
          for (int line = 0; line < lines; line++) begin
            if (step == count) begin
              scale[tone][line] = (scale[tone][line] * smallest) >> 15;
            end else begin
              scale[tone][line] = (scale[tone][line] * update[line]) >> 15;
            end
          end
        end
        if (step < count) begin
          for (int tone = 0; tone < tones; tone++) begin
            for (int line = 0; line < lines; line++) begin
              power[tone][line] = measured_power(rows[tone][line], scale[tone]);
            end
          end
        end
      end

      // emit with the final scales
      for (int tone = 0; tone < tones; tone++) begin
        for (int line = 0; line < lines; line++) begin
          emitted[tone][line] = emitted_row(rows[tone][line], scale[tone]);
        end
      end
    endfunction
  endclass

  // Random numbers and rows from one xorshift state. Each process owns its
  // source, so a run repeats exactly for a seed.
  class random_source;
    longint unsigned state;
    int parts;

    function new(longint unsigned seed);
      state = seed;
      parts = 2 * LINES;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'((value >> 11) % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function row_t bits();
      row_t value;
      for (int word = 0; word < parts / 4; word++) begin
        value[64 * word +: 64] = next();
      end
      return value;
    endfunction

    // amplitude from zero to the reset value
    function longint unsigned amplitude();
      int pick;
      longint unsigned value;
      int shift;
      pick = below(32);
      if (pick == 0) begin
        return 0;
      end
      if (pick < 4) begin
        return 16'hFFFF;
      end
      value = below(65536);
      shift = below(16);
      return value >> shift;
    endfunction

    function longint signed part(int width);
      longint signed value;
      value = longint'(below(1 << (width + 1))) - (longint'(1) << width);
      if (value > 32767) begin
        value = 32767;
      end
      return value;
    endfunction

    // strong diagonal, weak crosstalk terms
    function row_t precoder_row(int line);
      row_t row;
      int crosstalk;
      crosstalk = between(4, 11);
      for (int index = 0; index < parts; index++) begin
        if (index / 2 == line) begin
          row[16 * index +: 16] = 16'(part(14));
        end else begin
          row[16 * index +: 16] = 16'(part(crosstalk));
        end
      end
      return row;
    endfunction

    // whole range: zero rows, tiny rows, full scale and -32768
    function row_t wide_row();
      row_t row;
      int width;
      int pick;
      int place;
      row = '0;
      pick = below(32);
      if (pick == 0) begin
        return row;
      end
      if (pick == 1) begin
        place = below(parts);
        row[16 * place +: 16] = 16'(between(-2, 2));
        return row;
      end
      width = below(16);
      for (int index = 0; index < parts; index++) begin
        place = 1;
        if (pick == 2) begin
          place = below(4);
        end
        if (place == 0) begin
          row[16 * index +: 16] = 16'h8000;
        end else begin
          row[16 * index +: 16] = 16'(part(width));
        end
      end
      return row;
    endfunction

    function row_t row(int profile, int line);
      if (profile == PROFILE_PRECODER) begin
        return precoder_row(line);
      end
      if (profile == PROFILE_WIDE) begin
        return wide_row();
      end
      if (below(2) == 0) begin
        return precoder_row(line);
      end
      return wide_row();
    endfunction
  endclass

endpackage
