// Scupper-VPC partition testbench

module scupper_part_tb;

  import scupper_pkg::*;
  import scupper_tb_pkg::*;
  import scupper_part_tb_pkg::*;

  // bench limits, in cycles
  localparam int STALL_LIMIT = 6000;
  localparam int SETTLE_CYCLES = 40;

  // The partition registers rst_n once, so its logic leaves reset one cycle
  // after rst_n rises. Valid and command inputs stay low until then.
  localparam int RELEASE_CYCLES = 1;

  // broadcast gates
  localparam int GATE_NONE = 0;
  localparam int GATE_CYCLE = 1;
  localparam int GATE_OUTPUT = 2;

  typedef struct {
    logic [3:0] line;
    logic [4:0] tone;
    logic bank;
    row_t data;
    int block;
    int idle;
    int reset_after;
    logic drop;
  } fill_item_t;

  typedef struct {
    int serial;
    logic emit;
    logic bank;
    logic first;
    logic release_bank;
    int after_word;
    int word_gap;
    int gap;
    int block;
    int start_hold;
    longint ready_at;
  } pass_item_t;

  typedef struct {
    int serial;
    logic [6:0] address;
    word_t data;
    int gate_pass;
    int gate_kind;
    int gate_value;
    int delay;
    int block_ready;
  } word_item_t;

  typedef struct {
    int pass;
    int at;
    int length;
  } hold_item_t;

  typedef struct {
    int pass;
    int at;
    logic [6:0] address;
    word_t data;
  } probe_item_t;

  typedef struct {
    int bank;
    int tone;
    int half;
    row_t previous;
    bit known;
    longint written;
    longint cycle;
  } row_write_t;

  typedef struct {
    logic valid;
    logic first;
    row_t data;
    int pass;
    int tone;
    int line;
  } row_expect_t;

  typedef struct {
    logic valid;
    logic [2:0] part;
    logic [4:0] tone;
    word_t data;
    int pass;
  } power_expect_t;

  // ports
  logic clk;
  logic rst_n;
  logic [2:0] part_id;
  logic ri_valid;
  logic ri_drop;
  logic [3:0] ri_line;
  logic [4:0] ri_tone;
  logic ri_bank;
  row_t ri_data;
  logic sb_valid;
  logic [6:0] sb_addr;
  word_t sb_data;
  logic sq_start;
  logic sq_emit;
  logic sq_bank;
  logic sq_first;
  logic sq_hold;
  logic ro_valid;
  logic ro_first;
  row_t ro_data;
  logic pn_valid;
  logic [2:0] pn_part;
  logic [4:0] pn_tone;
  word_t pn_data;
  logic fn_valid;
  logic [2:0] fn_part;
  logic [4:0] fn_tone;
  word_t fn_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scupper_part dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .part_id  (part_id),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid),
    .ro_first (ro_first),
    .ro_data  (ro_data),
    .pn_valid (pn_valid),
    .pn_part  (pn_part),
    .pn_tone  (pn_tone),
    .pn_data  (pn_data),
    .fn_valid (fn_valid),
    .fn_part  (fn_part),
    .fn_tone  (fn_tone),
    .fn_data  (fn_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // input rules, as the interface numbers them
  localparam int INPUT_RULES = 13;

  logic [INPUT_RULES-1:0] broken;
  string rule_names[INPUT_RULES] = '{
    "rst_n low for fewer than RESET_MIN_CYCLES cycles",
    "valid or command input in reset or in the cycle after it",
    "part_id changed",
    "scan_en high",
    "ri_drop with ri_valid",
    "rows not in pairs of lines 2p and 2p + 1",
    "row sooner than 15 cycles after the row of line 2p + 1",
    "ri_drop sooner than DROP_WAIT cycles after ri_valid",
    "broadcast words in consecutive cycles",
    "broadcast word of tone k in pass cycles 16k to 16k + EMIT_SCALE_READ_LAST + 3 of an emit pass",
    "sq_start before the read end of the running pass",
    "row into a bank that a pass reads",
    "sq_start sooner than FILL_LATENCY cycles after a row of its bank"
  };

  partition_input_rules rules (
    .clk      (clk),
    .rst_n    (rst_n),
    .part_id  (part_id),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_hold  (sq_hold),
    .scan_en  (scan_en),
    .broken   (broken)
  );

  // run selection
  string test_name;
  int seed;
  int max_failures;
  logic verbose;
  real period_ns;
  longint max_cycles;

  random_source stimulus_random;
  random_source driver_random;
  block_model arithmetic;

  // Blocks of random rows and scales use this empty model. The simulator
  // may read a member before it tests the handle, so it is never null.
  hub_block no_model;

  // stimulus plans
  fill_item_t fills[$];
  pass_item_t pass_plan[$];
  word_item_t words[$];
  hold_item_t holds[$];
  probe_item_t probes[$];
  longint forced_word_cycle;
  logic [6:0] forced_address;
  word_t forced_data;
  longint hold_cycle;
  int pass_serials;
  int word_serials;
  int last_planned_pass;
  logic last_planned_emit;
  longint word_sent[int];
  int rows_left[int];
  longint block_ready[int];
  int bank_owner[2];
  longint own_rows[$];
  longint odd_row_cycle;
  longint last_bank_row[2];
  longint last_valid_cycle;
  longint last_word_cycle;
  int hold_left;
  int hold_percent;
  int hold_longest;
  logic junk;
  logic held_starts;
  logic break_gap;
  int presented_pass;
  logic presented_release;
  longint reset_from;
  longint reset_until;
  int reset_length;
  int resets_started;
  longint first_row_after_reset;
  longint first_start_after_reset;
  longint releases[$];
  logic release_banks[$];

  // partition model
  longint cycle;
  logic rst_previous;
  logic armed;
  longint first_reset;
  logic pending;
  row_t pending_row;
  logic [4:0] pending_tone;
  logic pending_bank;
  row_t bank_rows[2][BLOCK_TONES][2];
  bit bank_known[2][BLOCK_TONES][2];
  longint bank_written[2][BLOCK_TONES];
  row_write_t row_writes[$];
  word_t scale_words[SCALE_WORDS];
  bit [SCALE_WORDS-1:0] scale_known;
  pass_record passes[$];
  pass_record pass_by_serial[int];
  hub_block pass_model[int];
  row_expect_t ro_expect[longint];
  power_expect_t pn_expect[longint];
  power_expect_t fn_expect[longint];
  longint unsigned unity_scale[LINES];

  // statistics
  int failures;
  int rows_checked;
  int powers_checked;
  int fills_checked;
  int cycles_checked;
  int rows_in;
  int drops_sent;
  int words_sent;
  int passes_started;
  int holds_sent;
  longint first_row_cycle;
  longint last_output_cycle;
  int starts_at_read_end;
  int starts_after_fill;
  int rows_at_bank_free;
  int words_at_pacing;
  int words_at_power;
  int words_at_read;
  int words_held_before_read;
  int words_after_read;
  int words_written_in_reset;
  int words_lost_in_reset;
  longint bank_free_cycle[2];
  longint last_row_cycle[2];

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void bench_error(string message);
    fail({"stimulus that the bench cannot predict: ", message});
  endfunction

  function automatic void finish_run();
    $display("bench: %0d cycles checked, %0d rows, %0d pass powers, %0d fill powers", cycles_checked, rows_checked,
             powers_checked, fills_checked);
    $display("bench: %0d rows in, %0d drops, %0d scale words, %0d passes, %0d held cycles, %0d resets", rows_in,
             drops_sent, words_sent, passes_started, holds_sent, resets_started);
    $display("bench: at the shortest gaps, %0d starts at the read end, %0d starts FILL_LATENCY after a row, %0d rows %s",
             starts_at_read_end, starts_after_fill, rows_at_bank_free, "into a bank as it is freed");
    $display("bench: %0d scale words at the pacing limit, %0d at the power word of their tone", words_at_pacing,
             words_at_power);
    $display("bench: scale words at their read in a measure pass, %0d in its cycle, %0d in a held cycle after it, %0d %s",
             words_at_read, words_held_before_read, words_after_read, "in the next pass cycle");
    $display("bench: scale words in the first cycle of a reset, %0d written, %0d lost", words_written_in_reset,
             words_lost_in_reset);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endfunction

  // clock from the period plusarg
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Partition model. It takes the inputs as the partition does and places
  // every output in its cycle.

  function automatic int own_part();
    return int'(part_id);
  endfunction

  function automatic void enter_reset(longint now);
    longint keys[$];
    row_write_t write;
    logic lost;
    int tone;
    int index;

    // A scale word in the first cycle of the reset is written, unless a
    // scale read of the running pass takes the next cycle.
    if (armed && sb_valid === 1'b1) begin
      lost = 1'b0;
      foreach (passes[pass]) begin
        if (sq_hold !== 1'b1 && passes[pass].scale_read(passes[pass].count - 1, own_part(), tone, index)) begin
          lost = 1'b1;
        end
      end
      if (lost) begin
        $display("  scale word %0d of tone %0d in the first cycle of the reset: lost", sb_addr[1:0], sb_addr[6:2]);
        words_lost_in_reset++;
      end else begin
        $display("  scale word %0d of tone %0d in the first cycle of the reset: written", sb_addr[1:0], sb_addr[6:2]);
        words_written_in_reset++;
        scale_words[sb_addr] = sb_data;
        scale_known[sb_addr] = 1'b1;
      end
    end
    foreach (ro_expect[key]) begin
      if (key >= now + 2) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      ro_expect.delete(keys[index]);
    end
    keys.delete();
    foreach (pn_expect[key]) begin
      if (key >= now + 2) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      pn_expect.delete(keys[index]);
    end
    keys.delete();
    foreach (fn_expect[key]) begin
      if (key >= now + 2) begin
        keys.push_back(key);
      end
    end
    foreach (keys[index]) begin
      fn_expect.delete(keys[index]);
    end
    foreach (passes[index]) begin
      passes[index].finished = 1'b1;
    end
    passes.delete();
    pending = 1'b0;

    // Rows from the cycle before reset on are never written, and those of
    // the 8 cycles before may be written in part. Undo the newest first.
    while (row_writes.size() > 0) begin
      write = row_writes.pop_back();
      if (write.cycle >= now - 1) begin
        bank_rows[write.bank][write.tone][write.half] = write.previous;
        bank_known[write.bank][write.tone][write.half] = write.known;
        bank_written[write.bank][write.tone] = write.written;
      end else if (write.cycle >= now - INTAKE_WRITE) begin
        bank_known[write.bank][write.tone][write.half] = 1'b0;
      end
    end

    if (!armed) begin
      armed = 1'b1;
      first_reset = now;
      for (int address = 0; address < SCALE_WORDS; address++) begin
        scale_known[address] = 1'b0;
      end
      for (int bank = 0; bank < 2; bank++) begin
        for (int tone = 0; tone < BLOCK_TONES; tone++) begin
          bank_known[bank][tone] = '{1'b0, 1'b0};
        end
      end
    end
  endfunction

  function automatic void expect_row(longint when, row_expect_t entry);
    if (ro_expect.exists(when)) begin
      bench_error($sformatf("two rows due on ro_ in cycle %0d", when));
      return;
    end
    ro_expect[when] = entry;
  endfunction

  function automatic void expect_power(longint when, power_expect_t entry, logic fill);
    if (fill) begin
      if (fn_expect.exists(when)) begin
        bench_error($sformatf("two fill powers due in cycle %0d", when));
        return;
      end
      fn_expect[when] = entry;
    end else begin
      if (pn_expect.exists(when)) begin
        bench_error($sformatf("two pass powers due in cycle %0d", when));
        return;
      end
      pn_expect[when] = entry;
    end
  endfunction

  // A word for an address that a measure pass reads at pass cycle n, in
  // cycle n, in a held cycle after it, or in cycle n + 1. Only the last
  // misses the read.
  function automatic void count_word_at_read(pass_record pass, int address);
    int read_cycle;
    read_cycle = TONE_CYCLES * (address / 4) + (TONE_CYCLES / 4) * (address % 4);
    if (pass.count == read_cycle && sq_hold !== 1'b1) begin
      words_at_read++;
    end else if (pass.count == read_cycle + 1 && sq_hold === 1'b1) begin
      words_held_before_read++;
    end else if (pass.count == read_cycle + 1) begin
      words_after_read++;
    end
  endfunction

  // a scale word from the broadcast
  function automatic void observe_broadcast(longint now);
    int tone;
    if (sb_valid !== 1'b1) begin
      return;
    end
    tone = int'(sb_addr[6:2]);
    foreach (passes[index]) begin
      if (passes[index].emit && passes[index].count == EMIT_TONE_CYCLES * tone + EMIT_SCALE_READ_LAST + 4) begin
        words_at_pacing++;
      end
      if (!passes[index].emit && passes[index].output_cycle[tone] == now) begin
        words_at_power++;
      end
      if (!passes[index].write_safe(tone, now)) begin
        bench_error($sformatf("scale word %0d of tone %0d during the reads of pass %0d", sb_addr[1:0], tone,
                              passes[index].serial));
      end
      if (!passes[index].emit && !passes[index].finished) begin
        count_word_at_read(passes[index], int'(sb_addr));
      end
    end
    scale_words[sb_addr] = sb_data;
    scale_known[sb_addr] = 1'b1;
  endfunction

  // a row or drop marker on the ingress bus
  function automatic void observe_ingress(longint now);
    power_expect_t entry;
    row_write_t write;
    int tone;
    int bank;
    int half;
    if (ri_drop === 1'b1) begin
      pending = 1'b0;
    end
    if (ri_valid !== 1'b1 || int'(ri_line[3:1]) != own_part()) begin
      return;
    end
    tone = int'(ri_tone);
    bank = int'(ri_bank);
    half = int'(ri_line[0]);
    foreach (passes[index]) begin
      if (passes[index].bank == ri_bank && now < passes[index].bank_close) begin
        bench_error($sformatf("row of bank %0d tone %0d while pass %0d reads that bank", bank, tone,
                              passes[index].serial));
      end
    end

    if (now == bank_free_cycle[bank]) begin
      rows_at_bank_free++;
    end
    last_row_cycle[bank] = now;

    // every row is written, a lone row of line 2p too
    write = '{bank: bank, tone: tone, half: half, previous: bank_rows[bank][tone][half],
              known: bank_known[bank][tone][half], written: bank_written[bank][tone], cycle: now};
    row_writes.push_back(write);
    if (row_writes.size() > 2 * INTAKE_WRITE) begin
      void'(row_writes.pop_front());
    end
    bank_rows[bank][tone][half] = ri_data;
    bank_known[bank][tone][half] = 1'b1;
    bank_written[bank][tone] = now;

    // fill powers of a pair
    if (half == 0) begin
      if (pending) begin
        bench_error("second row of line 2p without a drop marker");
      end
      pending = 1'b1;
      pending_row = ri_data;
      pending_tone = ri_tone;
      pending_bank = ri_bank;
      return;
    end
    if (!pending || pending_tone != ri_tone || pending_bank != ri_bank) begin
      bench_error("row of line 2p + 1 without its row of line 2p");
      pending = 1'b0;
      return;
    end
    pending = 1'b0;
    entry.valid = 1'b1;
    entry.part = part_id;
    entry.tone = ri_tone;
    entry.data = {32'(arithmetic.measured_power(ri_data, unity_scale)),
                  32'(arithmetic.measured_power(pending_row, unity_scale))};
    entry.pass = -1;
    expect_power(now + FILL_LATENCY, entry, 1'b1);
  endfunction

  // take the rows of tone k of a pass from its bank
  function automatic void take_tone(pass_record pass, int tone, longint now);
    if (tone >= BLOCK_TONES || pass.taken[tone]) begin
      return;
    end
    if (!bank_known[pass.bank][tone][0] || !bank_known[pass.bank][tone][1]) begin
      bench_error($sformatf("pass %0d reads bank %0d tone %0d, whose rows are unknown", pass.serial, pass.bank, tone));
    end
    if (bank_written[pass.bank][tone] > now - INTAKE_WRITE) begin
      bench_error($sformatf("pass %0d reads bank %0d tone %0d before its rows are written", pass.serial, pass.bank,
                            tone));
    end
    pass.rows[tone][0] = bank_rows[pass.bank][tone][0];
    pass.rows[tone][1] = bank_rows[pass.bank][tone][1];
    pass.taken[tone] = 1'b1;
  endfunction

  // The scale read of pass cycle n takes the memory in the cycle after pass
  // cycle n + 1, so it sees every word that came before pass cycle n + 1.
  // Called in each pass cycle before its word is taken.
  function automatic void read_scales(longint now);
    int tone;
    int index;
    foreach (passes[pass]) begin
      if (!passes[pass].scale_read(passes[pass].count - 1, own_part(), tone, index)) begin
        continue;
      end
      if (!scale_known[4 * tone + index]) begin
        bench_error($sformatf("pass %0d reads scale word %0d of tone %0d, which is unknown", passes[pass].serial, index,
                              tone));
      end
      for (int column = 0; column < 4; column++) begin
        passes[pass].scales[tone][4 * index + column] = longint'(scale_words[4 * tone + index][16 * column +: 16]);
      end
    end
  endfunction

  function automatic void free_bank(pass_record pass, longint when);
    pass.bank_close = when;
    bank_free_cycle[pass.bank] = when;
    if (pass.release_bank) begin
      releases.push_back(when);
      release_banks.push_back(pass.bank);
    end
  endfunction

  // one pass cycle: reads, closes and the outputs due two cycles later
  function automatic void advance_pass(pass_record pass, longint now);
    int number;
    int slot;
    int tone;
    int half;
    longint unsigned scales[LINES];
    row_expect_t row;
    power_expect_t power;
    hub_block model;
    number = pass.count;

    // reads that start in this cycle or the next
    if (!pass.emit && number % TONE_CYCLES == 0) begin
      take_tone(pass, number / TONE_CYCLES, now);
    end
    if (pass.emit && (number + 1) % EMIT_TONE_CYCLES == 0) begin
      take_tone(pass, (number + 1) / EMIT_TONE_CYCLES, now);
    end

    // tones of the emit pass closed by the pacing rule, and the bank
    if (pass.emit) begin
      slot = number + 1 - EMIT_SCALE_READ_LAST - 4;
      if (slot >= 0 && slot % EMIT_TONE_CYCLES == 0 && slot / EMIT_TONE_CYCLES < BLOCK_TONES) begin
        tone = slot / EMIT_TONE_CYCLES;
        if (now + 1 < pass.close[tone]) begin
          pass.close[tone] = now + 1;
        end
      end
    end
    if (number == pass.read_end() + 3) begin
      free_bank(pass, now + 1);
    end

    // outputs
    number = number + 2;
    if (!pass.emit) begin
      slot = number - PASS_LATENCY - own_part();
      if (slot >= 0 && slot % TONE_CYCLES == 0 && slot / TONE_CYCLES < BLOCK_TONES) begin
        tone = slot / TONE_CYCLES;
        for (int line = 0; line < LINES; line++) begin
          scales[line] = pass.scales[tone][line];
        end
        power.valid = 1'b1;
        power.part = part_id;
        power.tone = 5'(tone);
        power.data = {32'(arithmetic.measured_power(pass.rows[tone][1], scales)),
                      32'(arithmetic.measured_power(pass.rows[tone][0], scales))};
        power.pass = pass.serial;
        expect_power(now + 2, power, 1'b0);
        pass.output_cycle[tone] = now + 2;
        pass.close[tone] = now + 2;
      end
    end else begin
      slot = number - EMIT_LATENCY - 2 * own_part();
      if (slot >= 0 && slot % EMIT_TONE_CYCLES < 2 && slot / EMIT_TONE_CYCLES < BLOCK_TONES) begin
        tone = slot / EMIT_TONE_CYCLES;
        half = slot % EMIT_TONE_CYCLES;
        for (int line = 0; line < LINES; line++) begin
          scales[line] = pass.scales[tone][line];
        end
        row.valid = 1'b1;
        row.first = pass.first && tone == 0 && half == 0 && own_part() == 0;
        row.data = arithmetic.emitted_row(pass.rows[tone][half], scales);
        row.pass = pass.serial;
        row.tone = tone;
        row.line = 2 * own_part() + half;
        if (pass_model.exists(pass.serial)) begin
          model = pass_model[pass.serial];
          if (row.data !== model.emitted[tone][row.line]) begin
            bench_error($sformatf("pass %0d tone %0d line %0d: the scales sent differ from the hub's, %s", pass.serial,
                                  tone, row.line, arithmetic.row_difference(row.data, model.emitted[tone][row.line])));
          end
        end
        expect_row(now + 2, row);
        if (half == 1) begin
          pass.output_cycle[tone] = now + 2;
          if (now + 2 < pass.close[tone]) begin
            pass.close[tone] = now + 2;
          end
        end
      end
    end
    pass.count++;
  endfunction

  // every input of one cycle, as the partition takes it
  function automatic void observe_inputs(longint now);
    pass_record pass;
    if (rst_n !== 1'b1) begin
      if (rst_previous) begin
        enter_reset(now);
      end
      rst_previous = 1'b0;
      return;
    end
    if (!rst_previous) begin
      rst_previous = 1'b1;
      return;
    end
    if (!armed) begin
      return;
    end

    // pass start, with tone 0 of an emit pass read from this cycle on
    if (sq_start === 1'b1) begin
      foreach (passes[index]) begin
        if (passes[index].count < passes[index].read_end()) begin
          bench_error($sformatf("sq_start at pass cycle %0d of pass %0d", passes[index].count, passes[index].serial));
        end
        if (passes[index].count == passes[index].read_end()) begin
          starts_at_read_end++;
        end
      end
      if (now == last_row_cycle[sq_bank] + FILL_LATENCY) begin
        starts_after_fill++;
      end
      if (verbose) begin
        $display("  pass %0d: emit %b, bank %0d, from cycle %0d, held %b", presented_pass, sq_emit, sq_bank, now, sq_hold);
      end
      pass = new(presented_pass, sq_emit, sq_bank, sq_first, now);
      pass.release_bank = presented_release;
      if (pass.emit) begin
        take_tone(pass, 0, now);
      end
      passes.push_back(pass);
      pass_by_serial[pass.serial] = pass;
      passes_started++;
    end

    // scale reads, writes of this cycle, then the pass cycle
    if (sq_hold !== 1'b1) begin
      read_scales(now);
    end
    observe_broadcast(now);
    observe_ingress(now);
    if (sq_hold !== 1'b1) begin
      foreach (passes[index]) begin
        advance_pass(passes[index], now);
      end
    end else begin
      holds_sent++;
    end
    for (int index = passes.size() - 1; index >= 0; index--) begin
      if (passes[index].count > passes[index].last_cycle(own_part())) begin
        passes[index].finished = 1'b1;
        passes.delete(index);
      end
    end
  endfunction

  // output check

  function automatic string power_text(power_expect_t entry);
    return $sformatf("valid %b part %0d tone %0d data %h", entry.valid, entry.part, entry.tone, entry.data);
  endfunction

  function automatic void check_outputs(longint now);
    row_expect_t row;
    power_expect_t pass_power;
    power_expect_t fill_power;
    power_expect_t seen;
    row = '{valid: 1'b0, first: 1'b0, data: '0, pass: -1, tone: 0, line: 0};
    pass_power = '{valid: 1'b0, part: '0, tone: '0, data: '0, pass: -1};
    fill_power = pass_power;
    if (ro_expect.exists(now)) begin
      row = ro_expect[now];
      ro_expect.delete(now);
    end
    if (pn_expect.exists(now)) begin
      pass_power = pn_expect[now];
      pn_expect.delete(now);
    end
    if (fn_expect.exists(now)) begin
      fill_power = fn_expect[now];
      fn_expect.delete(now);
    end
    if (!armed || now < first_reset + 2) begin
      return;
    end
    cycles_checked++;

    // egress rows
    if (ro_valid !== row.valid || ro_first !== row.first || ro_data !== row.data) begin
      if (row.valid) begin
        fail($sformatf("ro_ of pass %0d tone %0d line %0d: valid %b first %b (expected %b), %s", row.pass, row.tone,
                       row.line, ro_valid, ro_first, row.first, arithmetic.row_difference(ro_data, row.data)));
      end else begin
        fail($sformatf("ro_ expected idle and zero: valid %b first %b data %h", ro_valid, ro_first, ro_data));
      end
    end else if (row.valid) begin
      rows_checked++;
      last_output_cycle = now;
    end

    // pass powers
    seen = '{valid: pn_valid, part: pn_part, tone: pn_tone, data: pn_data, pass: -1};
    if (pn_valid !== pass_power.valid || pn_part !== pass_power.part || pn_tone !== pass_power.tone ||
        pn_data !== pass_power.data) begin
      fail($sformatf("pn_ of pass %0d: expected %s, got %s", pass_power.pass, power_text(pass_power), power_text(seen)));
    end else if (pass_power.valid) begin
      powers_checked++;
      last_output_cycle = now;
    end

    // fill powers
    seen = '{valid: fn_valid, part: fn_part, tone: fn_tone, data: fn_data, pass: -1};
    if (fn_valid !== fill_power.valid || fn_part !== fill_power.part || fn_tone !== fill_power.tone ||
        fn_data !== fill_power.data) begin
      fail($sformatf("fn_: expected %s, got %s", power_text(fill_power), power_text(seen)));
    end else if (fill_power.valid) begin
      fills_checked++;
    end
  endfunction

  // A rule broken by the bench's own stimulus fails the run, so that no
  // output is judged against inputs that the interface does not allow.
  function automatic void check_rules(longint now);
    if (!armed) begin
      return;
    end
    for (int rule = 0; rule < INPUT_RULES; rule++) begin
      if (broken[rule] !== 1'b0) begin
        fail($sformatf("input rule %0d broken: %s", rule, rule_names[rule]));
      end
    end
  endfunction

  // sample the ports at every rising edge
  always @(posedge clk) begin
    check_rules(cycle);
    check_outputs(cycle);
    observe_inputs(cycle);
    cycle++;
  end

  // Stimulus, driven at the falling edge for the cycle in progress.

  function automatic int ready_tones(logic bank);
    int count;
    count = 0;
    for (int tone = 0; tone < BLOCK_TONES; tone++) begin
      count += (bank_known[bank][tone][0] && bank_known[bank][tone][1]) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic logic fill_done(int block, longint now);
    if (!rows_left.exists(block) || rows_left[block] != 0) begin
      return 1'b0;
    end
    return block_ready[block] <= now;
  endfunction

  function automatic logic choose_hold(longint now);
    hold_item_t item;
    pass_record pass;
    if (hold_left > 0) begin
      hold_left--;
      return 1'b1;
    end
    while (holds.size() > 0) begin
      item = holds[0];
      if (!pass_by_serial.exists(item.pass)) begin
        break;
      end
      pass = pass_by_serial[item.pass];
      if (pass.finished || pass.count > item.at) begin
        void'(holds.pop_front());
        continue;
      end
      if (pass.count == item.at) begin
        void'(holds.pop_front());
        hold_left = item.length - 1;
        return 1'b1;
      end
      break;
    end
    if (hold_percent > 0 && driver_random.below(1000) < hold_percent) begin
      hold_left = driver_random.between(1, 6) - 1;
      if (driver_random.below(20) == 0) begin
        hold_left = driver_random.between(8, hold_longest);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // the next planned pass may start in this cycle
  function automatic logic pass_ready(longint now);
    pass_item_t item;
    if (pass_plan.size() == 0) begin
      return 1'b0;
    end
    item = pass_plan[0];
    foreach (passes[index]) begin
      if (passes[index].count < passes[index].read_end()) begin
        return 1'b0;
      end
    end
    if (item.after_word >= 0) begin
      if (!word_sent.exists(item.after_word) || now < word_sent[item.after_word] + item.word_gap) begin
        return 1'b0;
      end
    end
    if (item.block >= 0 && !fill_done(item.block, now)) begin
      return 1'b0;
    end
    if (now < last_bank_row[item.bank] + FILL_LATENCY) begin
      return 1'b0;
    end
    for (int tone = 0; tone < BLOCK_TONES; tone++) begin
      if (!bank_known[item.bank][tone][0] || !bank_known[item.bank][tone][1]) begin
        return 1'b0;
      end
      for (int index = 0; index < 4; index++) begin
        if (!scale_known[4 * tone + index]) begin
          return 1'b0;
        end
      end
    end
    if (item.ready_at < 0) begin
      pass_plan[0].ready_at = now;
      item.ready_at = now;
    end
    return now >= item.ready_at + item.gap;
  endfunction

  function automatic void start_pass(longint now, logic hold);
    pass_item_t item;
    if ((hold && !held_starts) || !pass_ready(now)) begin
      return;
    end
    item = pass_plan.pop_front();
    if (first_start_after_reset < 0) begin
      first_start_after_reset = now;
    end
    sq_start = 1'b1;
    sq_emit = item.emit;
    sq_bank = item.bank;
    sq_first = item.emit ? item.first : (junk && driver_random.below(2) == 1);
    presented_pass = item.serial;
    presented_release = item.release_bank;
  endfunction

  function automatic void put_word(longint now, logic [6:0] address, word_t data);
    sb_valid = 1'b1;
    sb_addr = address;
    sb_data = data;
    if (last_word_cycle == now - 1) begin
      $display("  scale word sent in cycle %0d, one cycle after the last", now);
      break_gap = 1'b0;
    end
    last_word_cycle = now;
    words_sent++;
  endfunction

  // A word planned for this cycle, sent without its own checks, with the
  // cycle before it kept free.
  function automatic logic send_forced_word(longint now);
    if (now == forced_word_cycle) begin
      put_word(now, forced_address, forced_data);
      return 1'b1;
    end
    return now == forced_word_cycle - 1;
  endfunction

  // A probe word goes at the first cycle that its pass reaches its pass
  // cycle, and the planned words wait for it from two cycles before.
  function automatic logic send_probe(longint now);
    pass_record pass;
    probe_item_t item;
    int tone;
    while (probes.size() > 0) begin
      item = probes[0];
      if (!pass_by_serial.exists(item.pass)) begin
        return 1'b0;
      end
      pass = pass_by_serial[item.pass];
      if (!pass.finished) begin
        break;
      end
      void'(probes.pop_front());
    end
    if (probes.size() == 0 || !pass.reached(item.at - 2)) begin
      return 1'b0;
    end
    tone = int'(item.address[6:2]);
    if (!pass.reached(item.at) || last_word_cycle == now - 1 || (sq_start && sq_emit && tone == 0)) begin
      return 1'b1;
    end
    foreach (passes[index]) begin
      if (!passes[index].write_safe(tone, now)) begin
        return 1'b1;
      end
    end
    void'(probes.pop_front());
    put_word(now, item.address, item.data);
    return 1'b1;
  endfunction

  function automatic void send_word(longint now);
    word_item_t item;
    pass_record pass;
    int tone;
    if (send_forced_word(now) || send_probe(now)) begin
      return;
    end
    if (words.size() == 0 || (last_word_cycle == now - 1 && !break_gap)) begin
      return;
    end
    item = words[0];
    if (item.block_ready >= 0 && !fill_done(item.block_ready, now)) begin
      return;
    end
    if (item.gate_kind != GATE_NONE) begin
      if (!pass_by_serial.exists(item.gate_pass)) begin
        return;
      end
      pass = pass_by_serial[item.gate_pass];
      if (item.gate_kind == GATE_CYCLE && !pass.reached(item.gate_value)) begin
        return;
      end
      if (item.gate_kind == GATE_OUTPUT && (pass.output_cycle[item.gate_value] == NEVER ||
                                            now < pass.output_cycle[item.gate_value] + item.delay)) begin
        return;
      end
    end
    tone = int'(item.address[6:2]);
    foreach (passes[index]) begin
      if (!passes[index].write_safe(tone, now)) begin
        return;
      end
    end
    if (sq_start && sq_emit && tone == 0) begin
      return;
    end
    void'(words.pop_front());
    word_sent[item.serial] = now;
    put_word(now, item.address, item.data);
  endfunction

  function automatic void send_fill(longint now);
    fill_item_t item;
    logic own;
    if (fills.size() == 0) begin
      return;
    end
    if (fills[0].idle > 0) begin
      fills[0].idle--;
      return;
    end
    item = fills[0];
    if (item.drop) begin
      if (now - last_valid_cycle < DROP_WAIT) begin
        return;
      end
      void'(fills.pop_front());
      ri_drop = 1'b1;
      drops_sent++;
      return;
    end
    if (item.block >= 0 && bank_owner[item.bank] >= 0 && bank_owner[item.bank] != item.block) begin
      return;
    end
    own = int'(item.line[3:1]) == int'(part_id);
    if (own) begin
      if (own_rows.size() >= 2 && now - own_rows[own_rows.size() - 2] < 16) begin
        return;
      end
      if (now - odd_row_cycle < 15) begin
        return;
      end
      foreach (passes[index]) begin
        if (passes[index].bank == item.bank && now < passes[index].bank_close) begin
          return;
        end
      end
      if (sq_start && sq_bank == item.bank) begin
        return;
      end
    end
    void'(fills.pop_front());
    ri_valid = 1'b1;
    ri_line = item.line;
    ri_tone = item.tone;
    ri_bank = item.bank;
    ri_data = item.data;
    last_valid_cycle = now;
    if (item.block >= 0) begin
      bank_owner[item.bank] = item.block;
    end
    if (own) begin
      rows_in++;
      own_rows.push_back(now);
      last_bank_row[item.bank] = now;
      if (first_row_after_reset < 0) begin
        first_row_after_reset = now;
      end
      if (own_rows.size() > 2) begin
        void'(own_rows.pop_front());
      end
      if (item.line[0]) begin
        odd_row_cycle = now;
      end
      if (item.block >= 0) begin
        rows_left[item.block]--;
        if (item.line[0]) begin
          block_ready[item.block] = now + FILL_LATENCY;
        end
      end
      if (first_row_cycle < 0) begin
        first_row_cycle = now;
      end
    end
    if (item.reset_after >= 0) begin
      reset_from = now + item.reset_after;
      reset_until = reset_from + reset_length;
    end
  endfunction

  function automatic void clear_plans();
    fills.delete();
    pass_plan.delete();
    words.delete();
    holds.delete();
    probes.delete();
    releases.delete();
    release_banks.delete();
    rows_left.delete();
    block_ready.delete();
    hold_left = 0;
    bank_owner[0] = -1;
    bank_owner[1] = -1;
    own_rows.delete();
    last_bank_row[0] = -1000;
    last_bank_row[1] = -1000;
    odd_row_cycle = -1000;
    last_valid_cycle = -1000;
    last_word_cycle = -1000;
  endfunction

  // one cycle of stimulus
  function automatic void drive(longint now);
    logic blocked;
    logic hold;
    blocked = now > reset_from && now <= reset_until + RELEASE_CYCLES - 1;

    // banks freed by finished blocks
    while (releases.size() > 0 && releases[0] <= now) begin
      bank_owner[release_banks[0]] = -1;
      void'(releases.pop_front());
      void'(release_banks.pop_front());
    end

    // idle values
    ri_valid = 1'b0;
    ri_drop = 1'b0;
    sb_valid = 1'b0;
    sq_start = 1'b0;
    hold = 1'b0;
    if (junk) begin
      ri_line = 4'(driver_random.below(16));
      ri_tone = 5'(driver_random.below(32));
      ri_bank = 1'(driver_random.below(2));
      ri_data = driver_random.bits();
      sb_addr = 7'(driver_random.below(128));
      sb_data = driver_random.next();
      sq_emit = 1'(driver_random.below(2));
      sq_bank = 1'(driver_random.below(2));
      sq_first = 1'(driver_random.below(2));
      scan_in = 8'(driver_random.below(256));
    end

    if (!blocked) begin
      hold = choose_hold(now) || now == hold_cycle;

      // hold from the cycle in which the next pass starts
      if (!hold && held_starts && pass_plan.size() > 0 && pass_plan[0].start_hold > 0 && pass_ready(now)) begin
        hold = 1'b1;
        hold_left = pass_plan[0].start_hold - 1;
      end
      start_pass(now, hold);
      send_word(now);
      send_fill(now);
    end
    sq_hold = hold;

    // reset window
    rst_n = !(now >= reset_from && now < reset_until);
    if (now == reset_from) begin
      clear_plans();
      resets_started++;
      first_row_after_reset = -1;
      first_start_after_reset = -1;
    end
  endfunction

  always @(negedge clk) begin
    drive(cycle);
  end

  // planning

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until every plan is sent and every output is out
  task automatic drain(string label);
    longint start;
    start = cycle;
    while (fills.size() > 0 || pass_plan.size() > 0 || words.size() > 0 || probes.size() > 0 || passes.size() > 0 ||
           ro_expect.size() > 0 || pn_expect.size() > 0 || fn_expect.size() > 0 || pending ||
           ri_valid || ri_drop || sb_valid || sq_start) begin
      @(posedge clk);
      if (cycle - start > STALL_LIMIT && cycle - last_output_cycle > STALL_LIMIT) begin
        if (pass_plan.size() > 0) begin
          $display("  next pass on bank %0d: rows ready %0d of 32, scale words known %0d of 128, row of line 2p waiting %b",
                   pass_plan[0].bank, ready_tones(pass_plan[0].bank), $countones(scale_known), pending);
        end
        fail($sformatf("%s: no progress for %0d cycles: %0d fill items, %0d passes and %0d words queued, %0d passes running",
                       label, STALL_LIMIT, fills.size(), pass_plan.size(), words.size(), passes.size()));
        finish_run();
      end
    end
    wait_cycles(SETTLE_CYCLES);
    $display("  %s: cycle %0d, %0d rows, %0d pass powers, %0d fill powers checked", label, cycle, rows_checked,
             powers_checked, fills_checked);
  endtask

  function automatic word_t random_scale_word();
    word_t value;
    int pick;
    for (int column = 0; column < 4; column++) begin
      pick = stimulus_random.below(16);
      if (pick == 0) begin
        value[16 * column +: 16] = 16'd0;
      end else if (pick < 5) begin
        value[16 * column +: 16] = 16'd32768;
      end else if (pick < 7) begin
        value[16 * column +: 16] = 16'(stimulus_random.below(64));
      end else begin
        value[16 * column +: 16] = 16'(stimulus_random.below(32769));
      end
    end
    return value;
  endfunction

  function automatic void push_fill(logic [3:0] line, int tone, logic bank, row_t data, int block, int idle = 0,
                                    int reset_after = -1);
    fill_item_t item;
    item.line = line;
    item.tone = 5'(tone);
    item.bank = bank;
    item.data = data;
    item.block = block;
    item.idle = idle;
    item.reset_after = reset_after;
    item.drop = 1'b0;
    if (block >= 0 && int'(line[3:1]) == int'(part_id)) begin
      if (!rows_left.exists(block)) begin
        rows_left[block] = 0;
        block_ready[block] = NEVER;
      end
      rows_left[block]++;
    end
    fills.push_back(item);
  endfunction

  function automatic void push_drop(int idle = 0);
    fill_item_t item;
    item = '{line: '0, tone: '0, bank: 1'b0, data: '0, block: -1, idle: idle, reset_after: -1, drop: 1'b1};
    fills.push_back(item);
  endfunction

  function automatic int push_word(int tone, int index, word_t data, int gate_pass, int gate_kind, int gate_value,
                                   int delay, int block_ready_gate = -1);
    word_item_t item;
    item.serial = word_serials++;
    item.address = {5'(tone), 2'(index)};
    item.data = data;
    item.gate_pass = gate_pass;
    item.gate_kind = gate_kind;
    item.gate_value = gate_value;
    item.delay = delay;
    item.block_ready = block_ready_gate;
    words.push_back(item);
    return item.serial;
  endfunction

  function automatic int push_pass(logic emit, logic bank, logic first, logic release_bank, int after_word, int word_gap,
                                   int gap, int block);
    pass_item_t item;
    item.serial = pass_serials++;
    item.emit = emit;
    item.bank = bank;
    item.first = first;
    item.release_bank = release_bank;
    item.after_word = after_word;
    item.word_gap = word_gap;
    item.gap = gap;
    item.block = block;
    item.start_hold = 0;
    item.ready_at = -1;
    pass_plan.push_back(item);
    last_planned_pass = item.serial;
    last_planned_emit = emit;
    return item.serial;
  endfunction

  // A probe word for scale word index of tone, sent at pass cycle at of a
  // planned pass. Probes of one pass are pushed in the order of at.
  function automatic void push_probe(int pass, int at, int tone, int index);
    probe_item_t item;
    item.pass = pass;
    item.at = at;
    item.address = {5'(tone), 2'(index)};
    item.data = random_scale_word();
    probes.push_back(item);
  endfunction

  // pass cycle of the scale read of a measure pass
  function automatic int measure_read(int tone, int index);
    return TONE_CYCLES * tone + (TONE_CYCLES / 4) * index;
  endfunction

  // Hold at one pass cycle of a planned pass.
  function automatic void push_hold(int pass, int at, int length);
    hold_item_t item;
    item.pass = pass;
    item.at = at;
    item.length = length;
    holds.push_back(item);
  endfunction

  // The 128 scale words that a pass reads, each sent once the pass before
  // can no longer read its tone: by the pacing rule after an emit pass, at
  // the tone's power word after a measure pass.
  function automatic int push_scales(hub_block model, int step, int latency, int block_ready_gate);
    int serial;
    int gate_kind;
    int gate_value;
    word_t data;
    serial = -1;
    for (int tone = 0; tone < BLOCK_TONES; tone++) begin
      gate_kind = GATE_NONE;
      gate_value = 0;
      if (last_planned_pass >= 0 && last_planned_emit) begin
        gate_kind = GATE_CYCLE;
        gate_value = EMIT_TONE_CYCLES * tone + EMIT_SCALE_READ_LAST + 4;
      end else if (last_planned_pass >= 0) begin
        gate_kind = GATE_OUTPUT;
        gate_value = tone;
      end
      for (int index = 0; index < 4; index++) begin
        if (model != no_model) begin
          data = model.word(step, tone, index);
        end else begin
          data = random_scale_word();
        end
        serial = push_word(tone, index, data, last_planned_pass, gate_kind, gate_value, latency,
                           (tone == 0 && index == 0) ? block_ready_gate : -1);
      end
    end
    return serial;
  endfunction

  // fill of one block, rows of all lines or of the own lines only, from
  // first_tone on and then from tone 0
  function automatic void push_block_rows(int block, logic bank, hub_block model, int profile, logic own_only,
                                          int gap_percent, int first_tone = 0);
    row_t data;
    int idle;
    int tone;
    for (int step = 0; step < BLOCK_TONES; step++) begin
      tone = (first_tone + step) % BLOCK_TONES;
      for (int line = 0; line < LINES; line++) begin
        if (own_only && line / 2 != int'(part_id)) begin
          continue;
        end
        if (model != no_model) begin
          data = model.rows[tone][line];
        end else begin
          data = stimulus_random.row(profile, line);
        end
        idle = 0;
        if (gap_percent > 0 && stimulus_random.below(100) < gap_percent) begin
          idle = stimulus_random.between(1, (stimulus_random.below(8) == 0) ? 40 : 4);
        end
        push_fill(4'(line), tone, bank, data, block, idle);
      end
    end
  endfunction

  // A block with the hub's schedule: update 1 on the fill powers, then
  // N - 1 measure passes with a line-rule update after each, the safe rule,
  // and the emit pass.
  function automatic void hub_block_plan(int block, logic bank, int count, logic first, int profile, int latency,
                                         int mask_style);
    hub_block model;
    int last_word;
    int serial;
    model = new();
    for (int tone = 0; tone < BLOCK_TONES; tone++) begin
      for (int line = 0; line < LINES; line++) begin
        model.rows[tone][line] = stimulus_random.row(profile, line);
      end
    end
    for (int line = 0; line < LINES; line++) begin
      if (mask_style == 0) begin
        model.amplitude[line] = 20000 + stimulus_random.below(30000);
      end else begin
        model.amplitude[line] = stimulus_random.amplitude();
      end
    end
    model.count = count;
    model.plan();
    if (!model.consistent()) begin
      fail("hub model scales differ from the package model");
    end
    push_block_rows(block, bank, model, profile, 1'b0, 0);
    for (int step = 0; step < count; step++) begin
      last_word = push_scales(model, step, latency, (step == 0) ? block : -1);
      serial = push_pass(step == count - 1, bank, first && step == count - 1, step == count - 1,
                         (step == 0) ? last_word : -1, 4, 0, block);
      pass_model[serial] = model;
    end
  endfunction

  // A block of random scales. Bit i of emit_mask makes pass i an emit
  // pass, and a negative mask draws the kinds.
  function automatic void random_block_plan(int block, logic bank, int pass_count, int emit_mask, int latency,
                                            int word_gap, int pass_gap, logic own_only, int gap_percent, int profile,
                                            int first_tone = 0, logic wait_words = 1'b1);
    int last_word;
    logic emit;
    push_block_rows(block, bank, no_model, profile, own_only, gap_percent, first_tone);
    for (int step = 0; step < pass_count; step++) begin
      emit = (emit_mask < 0) ? stimulus_random.below(2) == 1 : emit_mask[step];
      last_word = push_scales(no_model, 0, latency, -1);
      void'(push_pass(emit, bank, emit && stimulus_random.below(3) == 0, step == pass_count - 1,
                      (step == 0 && wait_words) ? last_word : -1, word_gap, pass_gap, block));
    end
  endfunction

  function automatic void plan_reset(longint from, int length);
    reset_from = from;
    reset_until = from + length;
  endfunction

  // wait for a reset to start and for the model to take it
  task automatic wait_resets(int count);
    while (resets_started < count) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  // runs

  // Every run but the workload drives random values on inputs that are
  // read only with their valid.
  task automatic start_run(int part, int first_reset_length = 16);
    junk = test_name != "workload";
    void'($value$plusargs("part=%d", part));
    part_id = 3'(part);
    $display("bench: part_id %0d, lines %0d and %0d", part, 2 * part, 2 * part + 1);
    reset_length = RESET_MIN_CYCLES;
    plan_reset(0, first_reset_length);
    wait_cycles(first_reset_length + RELEASE_CYCLES);
  endtask

  // whole blocks at N = 4 back to back, as the top runs them
  task automatic run_workload();
    int blocks;
    blocks = 4;
    start_run(3);
    for (int block = 0; block < blocks; block++) begin
      hub_block_plan(block, 1'(block % 2), 4, block == 0, PROFILE_PRECODER, 6, 0);
    end
    $display("  %0d blocks queued, N = 4, rows of all 16 lines at full rate", blocks);
    drain("workload");
    $display("FIGURE cycles %0d", last_output_cycle - first_row_cycle + 1);
  endtask

  // every iteration count, with mask amplitudes over the whole range
  task automatic run_passes();
    int counts[8] = '{1, 2, 3, 4, 4, 1, 3, 2};
    start_run(5);
    foreach (counts[block]) begin
      hub_block_plan(block, 1'(block % 2), counts[block], block == 0, PROFILE_MIXED, 2 + block, 1);
    end
    $display("  8 blocks queued, N = 1 to 4");
    drain("passes");
  endtask

  // One probe word for tone k of a measure pass. Where the tone's hold
  // follows a scale read, the word comes in that held cycle, which is still
  // in time for the read. Otherwise it comes in the read's pass cycle, the
  // next one or the one after.
  function automatic void plan_probe(int pass, int tone);
    int hold_index;
    int spacing;
    spacing = TONE_CYCLES / 4;
    hold_index = (tone + 1) % TONE_CYCLES;
    if (hold_index >= 1 && (hold_index - 1) % spacing == 0) begin
      push_probe(pass, measure_read(tone, (hold_index - 1) / spacing) + 1, tone, (hold_index - 1) / spacing);
    end else begin
      push_probe(pass, measure_read(tone, tone % 4) + (tone / 4) % 3, tone, tone % 4);
    end
  endfunction

  // sq_hold at every cycle of a tone slot, for one cycle and for several,
  // with a scale word at a read of each tone of the measure passes
  task automatic run_hold();
    int counts[4] = '{2, 4, 1, 2};
    int pass;
    int length;
    int first_pass;
    held_starts = 1'b1;
    start_run(6);
    foreach (counts[block]) begin
      first_pass = pass_serials;
      hub_block_plan(block, 1'(block % 2), counts[block], block == 0, PROFILE_MIXED, 5, 0);
      for (int step = 0; step < counts[block]; step++) begin
        pass = first_pass + step;
        pass_plan[pass_plan.size() - counts[block] + step].start_hold = (pass % 2) * (1 + pass % 3);
        push_hold(pass, 1, 1);
        if (step < counts[block] - 1) begin
          for (int tone = 0; tone < BLOCK_TONES; tone++) begin
            length = ((tone / TONE_CYCLES) % 2 == 0) ? 1 : stimulus_random.between(2, 6);
            push_hold(pass, TONE_CYCLES * tone + (tone + 1) % TONE_CYCLES, length);
            plan_probe(pass, tone);
          end
          push_hold(pass, MEASURE_READ_END - 1, 3);
        end else begin
          for (int tone = 0; tone < BLOCK_TONES; tone++) begin
            length = (tone < EMIT_TONE_CYCLES) ? 1 : stimulus_random.between(2, 6);
            push_hold(pass, EMIT_TONE_CYCLES * tone + (tone + 1) % EMIT_TONE_CYCLES, length);
          end
          push_hold(pass, EMIT_READ_END - 1, 2);
        end
      end
    end
    $display("  4 blocks queued, sq_hold at every cycle of the tone slots, probe words at the scale reads");
    drain("hold");
  endtask

  // the shortest gaps that the rules allow
  task automatic run_gaps();
    int counts[6] = '{1, 2, 4, 1, 1, 3};
    int kinds[6] = '{1, 2, 8, 1, 0, 4};
    start_run(7);
    foreach (counts[block]) begin
      random_block_plan(block, 1'(block % 2), counts[block], kinds[block], 0, 0, 0, 1'b1, 0, PROFILE_WIDE, 0,
                        block == 0);
    end
    $display("  6 blocks queued at the shortest gaps");
    drain("gaps");
  endtask

  // drop markers after a lone row of line 2p, and after whole tones
  task automatic run_drop();
    int line;
    logic bank;
    start_run(2);
    line = 2 * int'(part_id);
    for (int block = 0; block < 6; block++) begin
      bank = 1'(block % 2);
      case (block % 3)
        0: begin
          // lone row, two drops at the shortest wait, then the block from tone 0
          for (int tone = 0; tone < 5; tone++) begin
            for (int other = 0; other < LINES; other++) begin
              push_fill(4'(other), tone, bank, stimulus_random.bits(), block);
            end
          end
          push_fill(4'(line), 5, bank, stimulus_random.bits(), block);
          push_drop();
          push_drop();
          random_block_plan(block, bank, 1, 1, 3, 4, 0, 1'b1, 0, PROFILE_MIXED);
        end
        1: begin
          // whole tones, then a drop with nothing pending
          for (int tone = 0; tone < 7; tone++) begin
            push_fill(4'(line), tone, bank, stimulus_random.bits(), block);
            push_fill(4'(line + 1), tone, bank, stimulus_random.bits(), block, 3);
          end
          push_drop(stimulus_random.below(10));
          random_block_plan(block, bank, 2, 2, 3, 4, 0, 1'b0, 10, PROFILE_MIXED);
        end
        default: begin
          // lone row with rows of other lines after it, then later tones
          push_fill(4'(line), 9, bank, stimulus_random.bits(), block);
          push_fill(4'((line + 2) % LINES), 9, bank, stimulus_random.bits(), block);
          push_fill(4'((line + 3) % LINES), 9, bank, stimulus_random.bits(), block);
          push_drop(7);
          random_block_plan(block, bank, 1, 1, 3, 4, 0, 1'b0, 0, PROFILE_MIXED, 9);
        end
      endcase
    end
    $display("  6 blocks queued with drop markers");
    drain("drop");
  endtask

  // After a reset, read the other bank with the scales kept through it,
  // when the bench knows both.
  function automatic logic plan_kept_pass(logic bank);
    if (ready_tones(bank) != BLOCK_TONES || scale_known != '1) begin
      return 1'b0;
    end
    void'(push_pass(1'b0, bank, 1'b0, 1'b0, -1, 0, 0, -1));
    return 1'b1;
  endfunction

  // The first row, and the kept bank's pass, came in the first cycle that
  // input rule 1 allows.
  function automatic void check_access(logic kept);
    if (first_row_after_reset != reset_until + RELEASE_CYCLES) begin
      fail($sformatf("first row after the reset in cycle %0d, and rst_n rose in cycle %0d", first_row_after_reset,
                     reset_until));
    end
    if (kept && first_start_after_reset != reset_until + RELEASE_CYCLES) begin
      fail($sformatf("first pass after the reset in cycle %0d, and rst_n rose in cycle %0d", first_start_after_reset,
                     reset_until));
    end
  endfunction

  function automatic string kept_text(logic kept);
    string text;
    text = "";
    if (kept) begin
      text = ", then a pass on the kept bank";
    end
    return text;
  endfunction

  // Plan the reset of a round and its scale word. With no held cycles, pass
  // cycle n of the running pass is its start plus n.
  //   0: measure pass, reset at pass cycle TONE_CYCLES k + TONE_CYCLES - 2,
  //      word one cycle before, which waits for a scale read into the reset
  //   1: emit pass, reset at pass cycle 2p + 16k + TONE_CYCLES - 2, word in
  //      the first cycle of the reset, which is written
  //   2: no pass, word in the first cycle of the reset, which is written
  //   3: measure pass, word in the first cycle of the reset right after a
  //      scale read, which is lost
  function automatic void plan_round_reset(int round);
    pass_record pass;
    longint from;
    int tone;
    from = cycle + 3;
    tone = 0;
    if (round != 2) begin
      pass = passes[passes.size() - 1];
    end
    case (round)
      0: begin
        tone = int'(cycle - pass.start) / TONE_CYCLES + 2;
        from = pass.start + TONE_CYCLES * tone + TONE_CYCLES - 2;
        forced_word_cycle = from - 1;
      end
      1: begin
        tone = int'(cycle - pass.start) / EMIT_TONE_CYCLES + 2;
        from = pass.start + 2 * own_part() + EMIT_TONE_CYCLES * tone + TONE_CYCLES - 2;
        forced_word_cycle = from;
        tone = tone + 2;
      end
      2: begin
        forced_word_cycle = from;
        tone = stimulus_random.below(BLOCK_TONES);
      end
      default: begin
        tone = int'(cycle - pass.start) / TONE_CYCLES + 2;
        from = pass.start + measure_read(tone, 1) + 1;
        forced_word_cycle = from;
      end
    endcase
    if (tone >= BLOCK_TONES - 1) begin
      bench_error($sformatf("round %0d: the reset falls after the reads of the pass", round));
    end
    forced_address = {5'(tone), 2'(stimulus_random.below(4))};
    forced_data = random_scale_word();
    plan_reset(from, RESET_MIN_CYCLES);
    hold_cycle = reset_until + RELEASE_CYCLES;
  endfunction

  // Reset at each cycle of a row's transfer and of its write, then a row of
  // the same line in the first cycle after reset, and a whole checked block.
  task automatic run_reset();
    int line;
    int cases;
    int passes_before;
    int words_before;
    int resets_before;
    string round_names[4] = '{"measure pass", "emit pass", "fill broadcast", "pass broadcast"};
    logic bank;
    logic kept;
    cases = 0;
    start_run(0);
    line = 2 * int'(part_id);
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = 0; offset <= 11; offset++) begin
        bank = 1'(cases % 2);
        resets_before = resets_started;
        for (int tone = 0; tone < 2; tone++) begin
          push_fill(4'(line), tone, bank, stimulus_random.bits(), -1);
          push_fill(4'(line + 1), tone, bank, stimulus_random.bits(), -1);
        end
        push_fill(4'(line), 2, bank, stimulus_random.bits(), -1, 0, offset);
        if (variant == 1) begin
          push_fill(4'(line + 1), 2, bank, stimulus_random.bits(), -1);
        end
        reset_length = (cases % 4 == 3) ? stimulus_random.between(RESET_MIN_CYCLES + 1, 30) : RESET_MIN_CYCLES;
        wait_resets(resets_before + 1);
        last_planned_pass = -1;
        kept = plan_kept_pass(bank);
        $display("  reset %0d: %0d cycles after a row of line 2p (%0d rows), for %0d cycles%s", cases, offset, variant + 1,
                 reset_length, kept_text(kept));
        random_block_plan(cases + 1, !bank, 1, 1, 2, 4, 0, 1'b1, 0, PROFILE_MIXED);
        drain($sformatf("block after reset %0d", cases));
        check_access(kept);
        cases++;
      end
    end

    // Resets in a measure pass, in an emit pass and in the broadcast, each
    // with a scale word in flight and a held cycle as the first input after
    // it. In the passes the reset stops the engine just before the last item
    // of a tone, which the held cycle must not issue.
    reset_length = RESET_MIN_CYCLES;
    held_starts = 1'b1;
    for (int round = 0; round < 4; round++) begin
      bank = 1'(round % 2);
      passes_before = passes_started;
      words_before = words_sent;
      random_block_plan(cases + 1, bank, 2, 2, 2, 4, 0, 1'b1, 0, PROFILE_MIXED);
      case (round)
        0: while (passes_started < passes_before + 1) @(posedge clk);
        1: while (passes_started < passes_before + 2) @(posedge clk);
        2: while (words_sent < words_before + 20) @(posedge clk);
        default: while (passes_started < passes_before + 1) @(posedge clk);
      endcase
      if (round != 2) begin
        wait_cycles(stimulus_random.between(5, 16 * TONE_CYCLES));
      end
      resets_before = resets_started;
      plan_round_reset(round);
      wait_resets(resets_before + 1);
      last_planned_pass = -1;

      // In the fill broadcast only the other bank is whole.
      kept = plan_kept_pass(bank);
      if (!kept) begin
        bank = !bank;
        kept = plan_kept_pass(bank);
      end
      $display("  reset %0d: in the %s at cycle %0d%s", cases, round_names[round], reset_from, kept_text(kept));
      random_block_plan(cases + 2, !bank, 2, 2, 2, 4, 0, 1'b1, 0, PROFILE_MIXED);
      drain($sformatf("block after reset %0d", cases));
      check_access(kept);
      cases = cases + 2;
    end

    // The rounds must have met both outcomes of a word in the reset.
    if (words_written_in_reset < 2 || words_lost_in_reset < 1) begin
      fail($sformatf("scale words in the first cycle of a reset: %0d written and %0d lost, expected at least 2 and 1",
                     words_written_in_reset, words_lost_in_reset));
    end
  endtask

  // random traffic within the rules
  task automatic run_random();
    int blocks;
    int line;
    int first_pass;
    int index;
    blocks = 8;
    hold_percent = 8;
    hold_longest = 60;
    held_starts = 1'b1;
    start_run(seed % PARTS);
    for (int block = 0; block < blocks; block++) begin
      line = 2 * int'(part_id);
      if (stimulus_random.below(4) == 0) begin
        push_fill(4'(line), stimulus_random.below(32), 1'(block % 2), stimulus_random.bits(), block,
                  stimulus_random.below(30));
        push_drop(stimulus_random.below(5));
      end
      first_pass = pass_serials;
      random_block_plan(block, 1'(block % 2), stimulus_random.between(1, 4), -1, stimulus_random.below(20),
                        stimulus_random.below(10), stimulus_random.below(20), stimulus_random.below(3) == 0, 15,
                        PROFILE_MIXED);

      // probe words near the scale reads of the measure passes
      foreach (pass_plan[item]) begin
        if (pass_plan[item].serial < first_pass || pass_plan[item].emit) begin
          continue;
        end
        for (int tone = 0; tone < BLOCK_TONES; tone++) begin
          if (stimulus_random.below(4) == 0) begin
            index = stimulus_random.below(4);
            push_probe(pass_plan[item].serial, measure_read(tone, index) + stimulus_random.below(3), tone, index);
          end
        end
      end
    end
    $display("  %0d blocks queued with random passes, holds, gaps and probe words", blocks);
    drain("random");
  endtask

  // One scale word one cycle after another, which breaks input rule 8.
  // The run must fail on that rule.
  task automatic run_broken_rule();
    start_run(4);
    random_block_plan(0, 1'b0, 1, 1, 0, 0, 0, 1'b1, 0, PROFILE_MIXED);
    while (words_sent < 10) begin
      @(posedge clk);
    end
    break_gap = 1'b1;
    drain("broken rule");
  endtask

  // Passes of one kind after each other, the second started while the
  // tail of the first is still coming out and off its slot grid: a measure
  // pass one cycle after MEASURE_READ_END, then an emit pass at EMIT_READ_END.
  task automatic run_late_starts();
    start_run(7);
    random_block_plan(0, 1'b0, 2, 0, 0, 0, 1, 1'b1, 0, PROFILE_MIXED);
    $display("  two measure passes, the second started while the first's outputs still come");
    drain("late measure start");
    random_block_plan(1, 1'b1, 2, 3, 0, 0, 0, 1'b1, 0, PROFILE_MIXED);
    $display("  two emit passes, the second started while the first's outputs still come");
    drain("late emit start");
  endtask

  initial begin
    rst_n = 1'b0;
    part_id = '0;
    ri_valid = 1'b0;
    ri_drop = 1'b0;
    ri_line = '0;
    ri_tone = '0;
    ri_bank = 1'b0;
    ri_data = '0;
    sb_valid = 1'b0;
    sb_addr = '0;
    sb_data = '0;
    sq_start = 1'b0;
    sq_emit = 1'b0;
    sq_bank = 1'b0;
    sq_first = 1'b0;
    sq_hold = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    arithmetic = new();
    no_model = new();
    for (int line = 0; line < LINES; line++) begin
      unity_scale[line] = UNITY;
    end
    cycle = 0;
    rst_previous = 1'b1;
    armed = 1'b0;
    first_reset = 0;
    pending = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int tone = 0; tone < BLOCK_TONES; tone++) begin
        bank_known[bank][tone] = '{1'b0, 1'b0};
        bank_written[bank][tone] = -1000;
      end
    end
    scale_known = '0;
    for (int address = 0; address < SCALE_WORDS; address++) begin
      scale_words[address] = '0;
    end
    pass_serials = 0;
    word_serials = 0;
    last_planned_pass = -1;
    last_planned_emit = 1'b0;
    hold_percent = 0;
    hold_longest = 8;
    forced_word_cycle = -1000;
    forced_address = '0;
    forced_data = '0;
    hold_cycle = -1;
    junk = 1'b0;
    presented_pass = -1;
    presented_release = 1'b0;
    reset_from = 0;
    reset_until = 0;
    reset_length = RESET_MIN_CYCLES;
    resets_started = 0;
    first_row_after_reset = -1;
    first_start_after_reset = -1;
    failures = 0;
    rows_checked = 0;
    powers_checked = 0;
    fills_checked = 0;
    cycles_checked = 0;
    rows_in = 0;
    drops_sent = 0;
    words_sent = 0;
    passes_started = 0;
    holds_sent = 0;
    first_row_cycle = -1;
    last_output_cycle = 0;
    starts_at_read_end = 0;
    starts_after_fill = 0;
    rows_at_bank_free = 0;
    words_at_pacing = 0;
    words_at_power = 0;
    words_at_read = 0;
    words_held_before_read = 0;
    words_after_read = 0;
    words_written_in_reset = 0;
    words_lost_in_reset = 0;
    bank_free_cycle = '{-1, -1};
    last_row_cycle = '{-1000, -1000};
    clear_plans();

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_random = new(64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3));
    driver_random = new(64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) * 64'h0000_0100_0000_01B3));
    max_cycles = 200000;
    max_failures = 5;
    void'($value$plusargs("max_failures=%d", max_failures));
    verbose = $test$plusargs("verbose");
    held_starts = $test$plusargs("held_starts");
    break_gap = 1'b0;
    $display("bench: LANES=%0d", LANES);
    if ($bits(rules.broken) != INPUT_RULES) begin
      fail($sformatf("the input rules checker has %0d rules, and the bench names %0d", $bits(rules.broken), INPUT_RULES));
    end
    $display("bench: run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "passes": run_passes();
      "hold": run_hold();
      "gaps": run_gaps();
      "drop": run_drop();
      "reset": run_reset();
      "random": run_random();
      "broken_rule": run_broken_rule();
      "late_starts": run_late_starts();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
      finish_run();
    end
  end

endmodule
