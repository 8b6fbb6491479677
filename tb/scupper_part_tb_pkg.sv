// Scupper-VPC partition testbench model

package scupper_part_tb_pkg;

  import scupper_pkg::*;
  import scupper_tb_pkg::*;

  typedef logic [63:0] word_t;

  localparam int EMIT_TONE_CYCLES = 16;
  localparam int SCALE_WORDS = 4 * BLOCK_TONES;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // pass cycles of the last output of a pass, less the slot offset
  localparam int MEASURE_LAST = PASS_LATENCY + TONE_CYCLES * (BLOCK_TONES - 1);
  localparam int EMIT_LAST = EMIT_LATENCY + EMIT_TONE_CYCLES * (BLOCK_TONES - 1) + 1;

  // The intake writes a row into its bank within this many cycles.
  localparam int INTAKE_WRITE = 9;

  // One pass as seen at the partition's ports. The rows of tone k are taken
  // from the bank when its reads may start, each scale word at its own read,
  // and the tone is closed once a write can no longer reach them. A held
  // cycle counts as the pass cycle that follows it.
  class pass_record;
    int serial;
    logic emit;
    logic bank;
    logic first;
    logic release_bank;
    longint start;
    int count;
    row_t rows[BLOCK_TONES][2];
    longint unsigned scales[BLOCK_TONES][LINES];
    bit taken[BLOCK_TONES];
    longint close[BLOCK_TONES];
    longint output_cycle[BLOCK_TONES];
    longint bank_close;
    bit finished;
    int tones;

    function new(int serial_number, logic emit_pass, logic bank_index, logic first_block, longint cycle);
      serial = serial_number;
      emit = emit_pass;
      bank = bank_index;
      first = first_block;
      release_bank = 1'b0;
      start = cycle;
      count = 0;
      finished = 1'b0;
      bank_close = NEVER;
      tones = BLOCK_TONES;
      for (int tone = 0; tone < tones; tone++) begin
        taken[tone] = 1'b0;
        close[tone] = NEVER;
        output_cycle[tone] = NEVER;
      end
    endfunction

    function int read_end();
      return emit ? EMIT_READ_END : MEASURE_READ_END;
    endfunction

    function int last_cycle(int part);
      int last;
      last = emit ? EMIT_LAST + 2 * part : MEASURE_LAST + part;
      return ((last > read_end() + 3) ? last : read_end() + 3) + 2;
    endfunction

    // every output of the pass is out
    function bit tail_done(int part);
      return count > (emit ? EMIT_LAST + 2 * part : MEASURE_LAST + part);
    endfunction

    // a pass started now keeps the output slots of this one
    function bit on_grid();
      return count % (emit ? EMIT_TONE_CYCLES : TONE_CYCLES) == 0;
    endfunction

    // A write to tone k in this cycle keeps the pacing rule of an emit pass.
    // A measure pass takes any word, since the bench follows each of its
    // scale reads to the cycle.
    function bit write_safe(int tone, longint cycle);
      if (finished || !emit || !taken[tone]) begin
        return 1'b1;
      end
      return cycle >= close[tone];
    endfunction

    // Pass cycle number reads scale word index of tone, once for both rows.
    // An emit pass reads from pass cycle 2p on.
    function bit scale_read(int number, int part, output int tone, output int index);
      int position;
      int slot;
      int spacing;
      spacing = TONE_CYCLES / 4;
      position = emit ? number - 2 * part : number;
      slot = emit ? EMIT_TONE_CYCLES : TONE_CYCLES;
      tone = position / slot;
      index = (position % slot) / spacing;
      return position >= 0 && tone < BLOCK_TONES && position % slot < TONE_CYCLES && position % spacing == 0;
    endfunction

    function bit reached(int pass_cycle);
      return finished || count >= pass_cycle;
    endfunction
  endclass

  // Scales of every update of one block, as the hub computes them from the
  // block's rows and masks.
  class hub_block extends block_model;
    longint unsigned steps[4][BLOCK_TONES][LINES];

    function void plan();
      longint unsigned update[LINES];
      longint unsigned smallest;
      longint unsigned current[BLOCK_TONES][LINES];
      longint unsigned measured[BLOCK_TONES][LINES];
      longint unsigned unity_scale[LINES];

      // fill powers
      for (int line = 0; line < lines; line++) begin
        unity_scale[line] = UNITY;
      end
      for (int tone = 0; tone < tones; tone++) begin
        for (int line = 0; line < lines; line++) begin
          current[tone][line] = UNITY;
          measured[tone][line] = measured_power(rows[tone][line], unity_scale);
        end
      end

      // updates 1 to N, each followed by a measure pass but the last
      for (int step = 1; step <= count; step++) begin
        for (int tone = 0; tone < tones; tone++) begin
          smallest = UNITY;
          for (int line = 0; line < lines; line++) begin
            update[line] = scale_update(measured[tone][line], amplitude[line]);
            if (update[line] < smallest) begin
              smallest = update[line];
            end
          end
          for (int line = 0; line < lines; line++) begin
            if (step == count) begin
              current[tone][line] = (current[tone][line] * smallest) >> 15;
            end else begin
              current[tone][line] = (current[tone][line] * update[line]) >> 15;
            end
            steps[step - 1][tone][line] = current[tone][line];
          end
          if (step < count) begin
            for (int line = 0; line < lines; line++) begin
              measured[tone][line] = measured_power(rows[tone][line], current[tone]);
            end
          end
        end
      end

      // the package's own model gives the emitted rows
      run();
    endfunction

    // the scale word of an update that the hub broadcasts
    function word_t word(int step, int tone, int index);
      word_t value;
      for (int column = 0; column < 4; column++) begin
        value[16 * column +: 16] = 16'(steps[step][tone][4 * index + column]);
      end
      return value;
    endfunction

    // the hub's final scales match the package model
    function bit consistent();
      for (int tone = 0; tone < tones; tone++) begin
        for (int line = 0; line < lines; line++) begin
          if (steps[count - 1][tone][line] != scale[tone][line]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
