// Scupper-VPC top-level testbench

module scupper_tb;

  import scupper_pkg::*;
  import scupper_tb_pkg::*;

  // bench limits, in cycles
  localparam int STALL_LIMIT = 12000;
  localparam int FILL_CYCLES = 64;
  localparam int SETTLE_CYCLES = 64;

  // A transfer waits in the two input registers until the decoder takes it,
  // so it has been taken once two later transfers are accepted, and err_sync
  // shows its effect 16 cycles after that. A transfer held behind a restart
  // or a seal has acted once no input is pending and no row is expected for
  // SETTLE_CYCLES.
  localparam int SYNC_LATER_TRANSFERS = 2;
  localparam int SYNC_SETTLE_CYCLES = 16;

  // The marked restart row follows rows back to back, so the restart lasts
  // until DROP_WAIT (24) cycles after the last of them went to the
  // partitions. The decoder takes the row within two cycles and holds a
  // clear behind it until then, so err_sync is high in this window after the
  // row is accepted.
  localparam int RESTART_HIGH_FIRST = 18;
  localparam int RESTART_HIGH_LAST = 23;

  // After more cycles of out_ready low than the hold round trip, no row is on
  // its way, and the output register and the six FIFO entries hold at most
  // seven rows. They leave back to back, and a gap follows, because the source
  // resumes only after hold falls at one entry. With the emit pass streaming,
  // all seven are there.
  localparam int DROP_CYCLES = 10;
  localparam int HEADROOM_ROWS = 7;

  // out_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SWEEP = 2;
  localparam int READY_HEADROOM = 3;

  typedef struct {
    logic [1:0] kind;
    logic first;
    row_t data;
    int idle;
    int serial;
    logic watch;
  } item_t;

  typedef struct {
    int block;
    int tone;
    int line;
  } drop_t;

  typedef struct {
    row_t data;
    logic first;
    longint unsigned amplitude;
    int symbol;
    int block;
    int tone;
    int line;
  } expected_t;

  typedef struct {
    int count;
    longint unsigned cycle;
  } accepted_t;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [1:0] in_kind;
  logic in_first;
  row_t in_data;
  logic out_valid;
  logic out_ready;
  logic out_first;
  row_t out_data;
  logic err_sync;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scupper dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_kind   (in_kind),
    .in_first  (in_first),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_first (out_first),
    .out_data  (out_data),
    .err_sync  (err_sync),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run selection
  string test_name;
  int seed;
  int max_failures;
  longint unsigned trace_from;
  longint unsigned trace_to;
  real period_ns;
  longint unsigned max_cycles;

  // random sources, one per process
  random_source stimulus_random;
  random_source driver_random;

  // input driver
  item_t stimulus[$];
  int serial_count;
  int presented_serial;
  int idle_serial;
  int idle_left;
  int gap_left;
  int gap_percent;
  int long_gap_percent;
  logic garbage;

  // egress driver
  int ready_mode;
  logic egress_hold;
  logic ready_level;
  int ready_left;
  int ready_high_mean;
  int sweep_stride;
  longint unsigned sweep_offset;
  drop_t drops[$];
  drop_t drop_now;
  logic drop_open;
  int drop_left;
  longint unsigned drop_cycle;

  // stream model
  block_model filling;
  block_model case_model;
  longint unsigned mask_memory[SYMBOL_BLOCKS][LINES];
  int iterations;
  logic in_symbol;
  int position;
  int symbol_count;
  int block_rows_held;
  expected_t expected[$];

  // err_sync after each prefix of the accepted transfers
  logic sync_level;
  int sync_count;
  int sync_changes[$];
  accepted_t sync_accepted[$];
  int sync_floor;
  logic sync_floor_level;
  int sync_idle_cycles;
  longint unsigned restart_watch;

  // monitor state
  longint unsigned cycle;
  int reset_edges;
  int release_edges;
  logic armed;
  int stall_cycles;
  logic previous_hold;
  logic previous_first;
  row_t previous_data;
  int ready_low_cycles;
  int burst_rows;

  // statistics
  int failures;
  int rows_accepted;
  int rows_discarded;
  int rows_dropped;
  int packets_accepted;
  int status_packets;
  int rows_checked;
  int bursts_checked;
  int blocks_sealed;
  int ready_falls;
  logic [299:0] fall_offsets;
  longint unsigned block_first_cycles[$];
  row_t egress_log[$];
  logic egress_logging;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("scupper_tb: %0d rows in, %0d rows checked, %0d cycles", rows_accepted, rows_checked, cycle);
    $display("scupper_tb: rows out back to back checked after %0d long out_ready drops", bursts_checked);
    $display("scupper_tb: err_sync checked in every cycle, %0d status packets accepted", status_packets);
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

  // model reset, as every reset of the design
  function automatic void reset_model();
    for (int block = 0; block < SYMBOL_BLOCKS; block++) begin
      for (int line = 0; line < LINES; line++) begin
        mask_memory[block][line] = 16'hFFFF;
      end
    end
    iterations = 4;
    in_symbol = 1'b0;
    position = 0;
    block_rows_held = 0;
    expected.delete();
    sync_level = 1'b0;
    sync_count = 0;
    sync_changes.delete();
    sync_accepted.delete();
    sync_floor = 0;
    sync_floor_level = 1'b0;
    sync_idle_cycles = 0;
    restart_watch = 0;
  endfunction

  // record err_sync after one more accepted transfer
  function automatic void record_transfer(logic earlier);
    accepted_t entry;
    sync_count++;
    if (sync_level != earlier) begin
      sync_changes.push_back(sync_count);
    end
    entry.count = sync_count;
    entry.cycle = cycle;
    sync_accepted.push_back(entry);
  endfunction

  // move the earliest prefix that err_sync may still show
  function automatic void raise_sync_floor(int count);
    while (sync_changes.size() > 0 && sync_changes[0] <= count) begin
      void'(sync_changes.pop_front());
      sync_floor_level = !sync_floor_level;
    end
    if (count > sync_floor) begin
      sync_floor = count;
    end
  endfunction

  // check err_sync against the prefixes of the accepted transfers
  function automatic void check_sync();
    accepted_t entry;
    int settled;
    settled = sync_floor;
    while (sync_accepted.size() > 0 && cycle - sync_accepted[0].cycle >= SYNC_SETTLE_CYCLES) begin
      entry = sync_accepted.pop_front();
      if (entry.count - SYNC_LATER_TRANSFERS > settled) begin
        settled = entry.count - SYNC_LATER_TRANSFERS;
      end
    end
    sync_idle_cycles = (stimulus.size() == 0 && expected.size() == 0) ? sync_idle_cycles + 1 : 0;
    if (sync_idle_cycles >= SETTLE_CYCLES) begin
      settled = sync_count;
    end
    raise_sync_floor(settled);
    if ($isunknown(err_sync)) begin
      return;
    end
    if (err_sync !== sync_floor_level && sync_changes.size() > 0) begin
      raise_sync_floor(sync_changes[0]);
    end
    if (err_sync !== sync_floor_level && sync_idle_cycles >= SETTLE_CYCLES) begin
      fail($sformatf("err_sync %b, expected %b after %0d cycles with no input pending and no row expected", err_sync,
                     sync_floor_level, sync_idle_cycles));
    end else if (err_sync !== sync_floor_level) begin
      fail($sformatf("err_sync %b, expected %b: the first %0d of the %0d transfers since reset must have acted, and no later prefix leaves %b",
                     err_sync, sync_floor_level, sync_floor, sync_count, err_sync));
    end

    // check that err_sync stays high while a clear waits behind a restart
    if (restart_watch != 0 && cycle - restart_watch >= RESTART_HIGH_FIRST) begin
      if (err_sync !== 1'b1) begin
        fail($sformatf("err_sync low %0d cycles after a restart row, before the restart can end", cycle - restart_watch));
      end
      if (cycle - restart_watch >= RESTART_HIGH_LAST) begin
        restart_watch = 0;
      end
    end
  endfunction

  // seal a block and queue its emitted rows
  function automatic void seal_block(int block);
    expected_t entry;
    longint unsigned power;
    for (int line = 0; line < LINES; line++) begin
      filling.amplitude[line] = mask_memory[block][line];
    end
    filling.count = iterations;
    filling.run();
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      entry.tone = row / LINES;
      entry.line = row % LINES;
      entry.data = filling.emitted[entry.tone][entry.line];
      entry.first = (block == 0 && row == 0);
      entry.amplitude = filling.amplitude[entry.line];
      entry.symbol = symbol_count;
      entry.block = block;
      power = filling.exact_power(entry.data);
      if (power > entry.amplitude * entry.amplitude) begin
        fail($sformatf("model row over its mask: block %0d tone %0d line %0d", block, entry.tone, entry.line));
      end
      expected.push_back(entry);
    end
    blocks_sealed++;
  endfunction

  // follow one accepted row through the symbol state
  function automatic void accept_row(logic first, row_t data);
    int block;
    if (!in_symbol && !first) begin
      sync_level = 1'b1;
      rows_discarded++;
      return;
    end
    if (in_symbol && first) begin
      sync_level = 1'b1;
      rows_dropped += block_rows_held;
    end
    if (first) begin
      in_symbol = 1'b1;
      position = 0;
      block_rows_held = 0;
      symbol_count++;
    end
    block = position / BLOCK_ROWS;
    filling.rows[(position / LINES) % BLOCK_TONES][position % LINES] = data;
    block_rows_held++;
    position++;
    rows_accepted++;
    if (block_rows_held == BLOCK_ROWS) begin
      seal_block(block);
      block_rows_held = 0;
    end
    if (position == SYMBOL_TONES * LINES) begin
      in_symbol = 1'b0;
    end
  endfunction

  function automatic void accept_input(logic [1:0] kind, logic first, row_t data);
    int block;
    case (kind)
      KIND_ROW: begin
        accept_row(first, data);
      end
      KIND_MASK: begin
        block = int'(data[261:256]);
        for (int line = 0; line < LINES; line++) begin
          mask_memory[block][line] = data[16 * line +: 16];
        end
        packets_accepted++;
      end
      KIND_CONTROL: begin
        iterations = int'(data[1:0]) + 1;
        packets_accepted++;
      end
      default: begin
        if (data[0]) begin
          sync_level = 1'b0;
        end
        status_packets++;
        packets_accepted++;
      end
    endcase
  endfunction

  // check one egress transfer
  task automatic check_egress();
    expected_t entry;
    longint unsigned power;
    if (expected.size() == 0) begin
      fail("row emitted with nothing expected");
      return;
    end
    entry = expected.pop_front();
    rows_checked++;
    if (egress_logging) begin
      egress_log.push_back(out_data);
    end
    if (entry.tone == 0 && entry.line == 0) begin
      block_first_cycles.push_back(cycle);
    end
    if ($isunknown(out_data) || $isunknown(out_first)) begin
      fail($sformatf("unknown bits on egress at block %0d tone %0d line %0d", entry.block, entry.tone, entry.line));
      return;
    end
    if (out_first !== entry.first) begin
      fail($sformatf("out_first %b, expected %b, at symbol %0d block %0d tone %0d line %0d", out_first, entry.first,
                     entry.symbol, entry.block, entry.tone, entry.line));
    end
    if (out_data !== entry.data) begin
      fail($sformatf("row mismatch at symbol %0d block %0d tone %0d line %0d: %s", entry.symbol, entry.block, entry.tone,
                     entry.line, case_model.row_difference(out_data, entry.data)));
    end
    power = case_model.exact_power(out_data);
    if (power > entry.amplitude * entry.amplitude) begin
      fail($sformatf("emitted power %0d over mask %0d squared at block %0d tone %0d line %0d", power, entry.amplitude,
                     entry.block, entry.tone, entry.line));
    end
  endtask

  // sample the ports and check them at every rising edge, then drive the next inputs
  always @(posedge clk) begin
    logic rst_sample;
    logic moved;
    logic emitted;
    logic present;
    logic earlier;
    item_t taken;

    cycle++;
    rst_sample = rst_n;
    moved = 1'b0;
    emitted = 1'b0;

    // reset behaviour
    if (rst_sample !== 1'b1) begin
      if (armed && reset_edges > 1) begin
        if (in_ready !== 1'b0) begin
          fail($sformatf("in_ready %b in reset cycle %0d", in_ready, reset_edges + 1));
        end
        if (out_valid !== 1'b0) begin
          fail($sformatf("out_valid %b in reset cycle %0d", out_valid, reset_edges + 1));
        end
        if (err_sync !== 1'b0) begin
          fail($sformatf("err_sync %b in reset cycle %0d", err_sync, reset_edges + 1));
        end
      end
      armed = 1'b1;
      reset_edges++;
      release_edges = 0;
      reset_model();
      stall_cycles = 0;
      previous_hold = 1'b0;
      ready_low_cycles = 0;
      burst_rows = -1;
    end else if (armed) begin
      reset_edges = 0;
      if (release_edges < FILL_CYCLES) begin
        release_edges++;
        if (in_ready !== 1'b0) begin
          fail($sformatf("in_ready rose %0d cycles after reset, before the mask fill can end", release_edges));
        end
      end

      // control outputs are known
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(err_sync)) begin
        fail($sformatf("unknown control output: in_ready %b out_valid %b err_sync %b", in_ready, out_valid, err_sync));
      end

      // check err_sync in every cycle
      check_sync();

      // egress held stable under backpressure
      if (previous_hold) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid dropped while out_ready was low");
        end else if (out_data !== previous_data || out_first !== previous_first) begin
          fail("out_data or out_first changed while out_ready was low");
        end
      end
      previous_hold = (out_valid === 1'b1 && out_ready === 1'b0);
      previous_data = out_data;
      previous_first = out_first;

      // print transfers inside the trace window
      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("  trace %0d: in %b%b kind %0d first %b | out %b%b first %b data %h | err %b | expected %0d", cycle,
                 in_valid, in_ready, in_kind, in_first, out_valid, out_ready, out_first, out_data[63:0], err_sync,
                 expected.size());
      end

      // egress transfer
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_egress();
        moved = 1'b1;
        emitted = 1'b1;
      end

      // rows out back to back after a long out_ready drop
      if (out_ready === 1'b1 && ready_low_cycles >= DROP_CYCLES) begin
        burst_rows = 0;
      end
      ready_low_cycles = (out_ready === 1'b1) ? 0 : ready_low_cycles + 1;
      if (burst_rows >= 0 && emitted) begin
        burst_rows++;
        if (burst_rows > HEADROOM_ROWS) begin
          fail($sformatf("more than %0d rows left back to back after out_ready rose, more than the egress can hold",
                         HEADROOM_ROWS));
          burst_rows = -1;
          drop_open = 1'b0;
        end
      end else if (burst_rows >= 0) begin
        bursts_checked++;
        if (drop_open) begin
          $display("  block %0d tone %0d line %0d: out_ready low from cycle %0d, then %0d rows back to back",
                   drop_now.block, drop_now.tone, drop_now.line, drop_cycle, burst_rows);
          if (burst_rows < HEADROOM_ROWS) begin
            fail($sformatf("only %0d rows left back to back after the drop at block %0d tone %0d line %0d", burst_rows,
                           drop_now.block, drop_now.tone, drop_now.line));
          end
          drop_open = 1'b0;
        end
        burst_rows = -1;
      end

      // ingress transfer
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        earlier = sync_level;
        accept_input(in_kind, in_first, in_data);
        record_transfer(earlier);
        if (stimulus.size() > 0 && stimulus[0].serial == presented_serial) begin
          taken = stimulus.pop_front();
          if (taken.watch) begin
            restart_watch = cycle;
          end
        end
        moved = 1'b1;
      end

      // progress watchdog
      if (moved) begin
        stall_cycles = 0;
      end else if ((stimulus.size() > 0 || expected.size() > 0) && out_ready === 1'b1) begin
        stall_cycles++;
        if (stall_cycles == STALL_LIMIT) begin
          fail($sformatf("no transfer for %0d cycles with %0d inputs pending and %0d rows expected", STALL_LIMIT,
                         stimulus.size(), expected.size()));
          finish_run();
        end
      end
    end

    // present the next input, with gaps as the run asks
    present = 1'b0;
    if (stimulus.size() > 0) begin
      if (stimulus[0].serial != idle_serial) begin
        idle_serial = stimulus[0].serial;
        idle_left = stimulus[0].idle;
      end
      if (idle_left > 0) begin
        idle_left--;
      end else if (gap_left > 0) begin
        gap_left--;
      end else if (gap_percent > 0 && driver_random.below(100) < gap_percent) begin
        if (driver_random.below(100) < long_gap_percent) begin
          gap_left = driver_random.between(8, 120);
        end
      end else begin
        present = 1'b1;
      end
    end
    if (present) begin
      in_valid <= 1'b1;
      in_kind <= stimulus[0].kind;
      in_first <= stimulus[0].first;
      in_data <= stimulus[0].data;
      presented_serial = stimulus[0].serial;
    end else begin
      in_valid <= 1'b0;
      presented_serial = -1;
      if (garbage) begin
        in_kind <= 2'(driver_random.below(4));
        in_first <= 1'(driver_random.below(2));
        in_data <= driver_random.bits();
      end
    end

    // drive out_ready
    sweep_offset = (block_first_cycles.size() > 0) ? cycle - block_first_cycles[$] : 300;
    if (ready_mode == READY_ALWAYS) begin
      ready_level = 1'b1;
    end else if (ready_mode == READY_HEADROOM) begin

      // drop out_ready when the planned row is next out
      if (drop_left == 0 && drops.size() > 0 && expected.size() > 0 && expected[0].block == drops[0].block &&
          expected[0].tone == drops[0].tone && expected[0].line == drops[0].line) begin
        drop_now = drops.pop_front();
        drop_cycle = cycle + 1;
        drop_open = 1'b1;
        drop_left = DROP_CYCLES;
        ready_falls++;
      end
      ready_level = (drop_left == 0);
      if (drop_left > 0) begin
        drop_left--;
      end
    end else if (ready_mode == READY_SWEEP && sweep_offset < 300) begin
      ready_level = ((sweep_offset + block_first_cycles.size()) % sweep_stride) != 0;
      ready_left = 0;
      if (!ready_level) begin
        ready_falls++;
        fall_offsets[sweep_offset] = 1'b1;
      end
    end else if (ready_left > 0) begin
      ready_left--;
    end else if (ready_level) begin
      ready_level = 1'b0;
      ready_falls++;
      if (block_first_cycles.size() > 0 && cycle - block_first_cycles[$] < 300) begin
        fall_offsets[cycle - block_first_cycles[$]] = 1'b1;
      end
      case (driver_random.below(20))
        0, 1: ready_left = driver_random.between(100, 1500);
        2, 3, 4, 5, 6, 7: ready_left = driver_random.between(5, 60);
        default: ready_left = driver_random.between(0, 3);
      endcase
    end else begin
      ready_level = 1'b1;
      ready_left = driver_random.between(0, 2 * ready_high_mean);
    end
    out_ready <= ready_level && !egress_hold;
  end

  // global watchdog
  always @(posedge clk) begin
    if (cycle == max_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
      finish_run();
    end
  end

  // stimulus helpers
  task automatic push_item(logic [1:0] kind, logic first, row_t data, int idle = 0, logic watch = 1'b0);
    item_t item;
    item.kind = kind;
    item.first = first;
    item.data = data;
    item.idle = idle;
    item.serial = serial_count++;
    item.watch = watch;
    stimulus.push_back(item);
  endtask

  task automatic send_mask(int block, longint unsigned amplitude[LINES], int idle = 0);
    row_t data;
    logic first;
    data = '0;
    for (int line = 0; line < LINES; line++) begin
      data[16 * line +: 16] = 16'(amplitude[line]);
    end
    data[261:256] = 6'(block);
    data[511:262] = 250'(stimulus_random.bits() >> 262) & {250{garbage}};
    first = 1'(stimulus_random.below(2));
    push_item(KIND_MASK, first, data, idle);
  endtask

  task automatic send_control(int count, int idle = 0);
    row_t data;
    logic first;
    data = '0;
    if (garbage) begin
      data = stimulus_random.bits();
    end
    data[1:0] = 2'(count - 1);
    first = 1'(stimulus_random.below(2));
    push_item(KIND_CONTROL, first, data, idle);
  endtask

  task automatic send_random_control();
    int count;
    count = stimulus_random.between(1, 4);
    send_control(count);
  endtask

  // send a status packet, random apart from the clear bit
  task automatic send_status(logic clear, logic first, int idle = 0);
    row_t data;
    data = stimulus_random.bits();
    data[0] = clear;
    push_item(STATUS_PACKET, first, data, idle);
  endtask

  task automatic send_random_status(int idle = 0);
    row_t data;
    logic first;
    first = 1'(stimulus_random.below(2));
    data = stimulus_random.bits();
    push_item(STATUS_PACKET, first, data, idle);
  endtask

  // rows from a position of a symbol onward
  task automatic send_rows(int profile, int count, logic first = 1'b0, int line_start = 0);
    for (int row = 0; row < count; row++) begin
      push_item(KIND_ROW, first && row == 0, stimulus_random.row(profile, (line_start + row) % LINES));
    end
  endtask

  task automatic send_block(int profile, logic first = 1'b0);
    send_rows(profile, BLOCK_ROWS, first);
  endtask

  task automatic send_random_mask(int block);
    longint unsigned amplitude[LINES];
    for (int line = 0; line < LINES; line++) begin
      amplitude[line] = stimulus_random.amplitude();
    end
    send_mask(block, amplitude);
  endtask

  // run control
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Change rst_n and the egress hold on the falling edge, away from the
  // rising edge at which the bench samples them.
  task automatic set_reset(logic level);
    @(negedge clk);
    rst_n = level;
  endtask

  task automatic set_hold(logic level);
    @(negedge clk);
    egress_hold = level;
  endtask

  task automatic apply_reset(int length);
    set_reset(1'b0);
    repeat (length - 1) @(negedge clk);
    set_reset(1'b1);
  endtask

  // wait until every input is taken and every expected row is out, then check err_sync
  task automatic drain(string label);
    wait (stimulus.size() == 0 && expected.size() == 0);
    wait_cycles(SETTLE_CYCLES + 1);
    if (err_sync !== sync_level) begin
      fail($sformatf("err_sync %b after %s, expected %b", err_sync, label, sync_level));
    end
    $display("  %s: %0d rows checked, %0d blocks, %0d packets, %0d discarded, %0d dropped, err_sync %b, cycle %0d", label,
             rows_checked, blocks_sealed, packets_accepted, rows_discarded, rows_dropped, err_sync, cycle);
  endtask

  function automatic void set_full_rate();
    gap_percent = 0;
    long_gap_percent = 0;
    ready_mode = READY_ALWAYS;
  endfunction

  // runs
  task automatic run_workload();
    longint unsigned amplitude[LINES];
    int blocks;
    int first_block;
    longint unsigned span;
    longint unsigned block_cycles;
    set_full_rate();
    blocks = 10;
    first_block = 2;
    apply_reset(16);

    // mask words near the typical row norm, so that most rows are scaled
    for (int block = 0; block < blocks; block++) begin
      for (int line = 0; line < LINES; line++) begin
        amplitude[line] = 20000 + stimulus_random.below(30000);
      end
      send_mask(block, amplitude);
    end
    for (int block = 0; block < blocks; block++) begin
      send_block(PROFILE_PRECODER, block == 0);
    end
    $display("  %0d blocks queued at full rate, N = 4, out_ready high", blocks);
    drain("workload");

    // steady-state block period from the first egress row of each block
    if (block_first_cycles.size() != blocks) begin
      fail($sformatf("%0d block starts seen, expected %0d", block_first_cycles.size(), blocks));
      return;
    end
    span = block_first_cycles[blocks - 1] - block_first_cycles[first_block];
    block_cycles = (span + (blocks - 1 - first_block) - 1) / (blocks - 1 - first_block);
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic run_backpressure();
    int count;
    gap_percent = 3;
    long_gap_percent = 10;
    ready_mode = READY_SWEEP;
    ready_high_mean = 12 + 8 * (seed % 4);
    sweep_stride = 5 + seed % 4;
    apply_reset(RESET_MIN_CYCLES);
    for (int block = 0; block < 12; block++) begin
      count = (block % 2 == 0) ? 1 : 4;
      if (block == 5) begin
        count = 2;
      end
      if (block == 8) begin
        count = 3;
      end
      send_control(count);
      if (block % 3 == 0) begin
        send_random_mask(block);
      end
      send_block(PROFILE_MIXED, block == 0);
    end
    $display("  12 blocks queued, N = 1 to 4, random out_ready with long stalls");
    drain("backpressure");
    $display("  out_ready fell %0d times, at %0d of the first 300 cycles after a block's first row", ready_falls,
             $countones(fall_offsets));
  endtask

  // out_ready low at each line slot of a tone in the emit pass, until the egress FIFO is full
  task automatic run_headroom();
    int counts[$];
    int count;
    drop_t drop;
    longint unsigned amplitude[LINES];
    set_full_rate();
    ready_mode = READY_HEADROOM;
    counts = '{1, 4};
    if ($value$plusargs("iterations=%d", count)) begin
      counts = '{count};
    end
    foreach (counts[index]) begin
      apply_reset(RESET_MIN_CYCLES);

      // slot offsets 0 to 7 in block 1, 8 to 15 in block 2, four tones apart
      drops.delete();
      drop_open = 1'b0;
      drop_left = 0;
      for (int line = 0; line < LINES; line++) begin
        drop.block = 1 + line / 8;
        drop.tone = 2 + 4 * (line % 8);
        drop.line = line;
        drops.push_back(drop);
      end

      // masks that scale most rows without zeroing a tone, so that a lost row shows
      send_control(counts[index]);
      for (int block = 0; block < 4; block++) begin
        for (int line = 0; line < LINES; line++) begin
          amplitude[line] = 20000 + stimulus_random.below(30000);
        end
        send_mask(block, amplitude);
      end
      for (int block = 0; block < 4; block++) begin
        send_block(PROFILE_MIXED, block == 0);
      end
      $display("  4 blocks queued at full rate, N = %0d, out_ready low at each of the 16 line slots", counts[index]);
      drain($sformatf("headroom N = %0d", counts[index]));
      if (drops.size() > 0) begin
        fail($sformatf("N = %0d: %0d of the 16 drops never came, the first at block %0d tone %0d line %0d",
                       counts[index], drops.size(), drops[0].block, drops[0].tone, drops[0].line));
      end
    end
  endtask

  task automatic run_gaps();
    int count;
    int idle;
    gap_percent = 35;
    long_gap_percent = 12;
    garbage = 1'b1;
    ready_mode = READY_RANDOM;
    ready_high_mean = 200;
    apply_reset(RESET_MIN_CYCLES);
    for (int block = 0; block < 6; block++) begin
      count = stimulus_random.between(1, 4);
      idle = stimulus_random.below(30);
      send_control(count, idle);
      send_random_mask(block);
      send_rows(PROFILE_MIXED, 100, block == 0);
      idle = stimulus_random.below(40);
      send_random_status(idle);
      send_random_mask(block);
      send_rows(PROFILE_MIXED, 300, 1'b0, 100 % LINES);
      send_random_status();
      count = stimulus_random.between(1, 4);
      send_control(count);
      send_rows(PROFILE_MIXED, 112, 1'b0, 400 % LINES);
    end
    $display("  6 blocks queued with random input gaps, packets between rows");
    drain("gaps");
  endtask

  // the same rows with packets at three timings give the same output
  task automatic run_packets();
    row_t rows[4][BLOCK_ROWS];
    longint unsigned amplitude[5][LINES];
    longint unsigned changed[3][LINES];
    row_t reference[$];
    set_full_rate();
    for (int block = 0; block < 4; block++) begin
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        rows[block][row] = stimulus_random.row(PROFILE_MIXED, row % LINES);
      end
    end
    for (int line = 0; line < LINES; line++) begin
      for (int block = 0; block < 5; block++) begin
        amplitude[block][line] = 1000 + stimulus_random.below(30000);
      end
      for (int word = 0; word < 3; word++) begin
        changed[word][line] = 500 + stimulus_random.below(8000);
      end
    end

    for (int variant = 0; variant < 3; variant++) begin
      apply_reset(RESET_MIN_CYCLES);
      egress_log.delete();
      egress_logging = 1'b1;
      if (variant > 0) begin
        send_status(1'b1, 1'b1);
      end
      for (int block = 0; block < 5; block++) begin
        send_mask(block, amplitude[block]);
      end
      send_control(1);
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        if (variant > 0 && row % 128 == 1) begin
          send_status(row % 256 == 1, 1'b1);
        end
        push_item(KIND_ROW, row == 0, rows[0][row]);
      end
      send_control(2);
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        push_item(KIND_ROW, 1'b0, rows[1][row]);
      end
      if (variant > 0) begin
        send_status(variant == 1, 1'b1);
      end

      // packets after block 1, which must leave block 1 unchanged
      if (variant == 2) begin
        wait (out_valid === 1'b1);
        set_hold(1'b1);
      end
      send_mask(1, changed[0], (variant == 1) ? 20 : 0);
      send_mask(2, changed[1]);
      send_control(3);
      send_random_status();
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        if (row == 200) begin
          send_mask(2, changed[2]);
        end
        if (variant > 0 && row == 300) begin
          send_status(variant == 2, 1'b0);
        end
        push_item(KIND_ROW, 1'b0, rows[2][row]);
      end
      send_control(4);
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        push_item(KIND_ROW, 1'b0, rows[3][row]);
      end
      if (variant == 2) begin
        wait_cycles(2000);
        set_hold(1'b0);
      end
      drain($sformatf("packets variant %0d", variant));

      // compare with the first variant
      egress_logging = 1'b0;
      if (variant == 0) begin
        reference = egress_log;
      end else if (egress_log.size() != reference.size()) begin
        fail($sformatf("variant %0d emitted %0d rows, variant 0 emitted %0d", variant, egress_log.size(), reference.size()));
      end else begin
        for (int row = 0; row < reference.size(); row++) begin
          if (egress_log[row] !== reference[row]) begin
            fail($sformatf("variant %0d row %0d differs from variant 0", variant, row));
            break;
          end
        end
      end
    end
  endtask

  // in_first at every line position and on a block boundary
  task automatic run_restart();
    int tone;
    int lines;
    int dropped;
    for (int place = 0; place <= LINES; place++) begin
      if (place == 0 || place == 6 || place == 12) begin
        if (place > 0) begin
          send_block(PROFILE_MIXED, 1'b1);
          drain($sformatf("restarts before place %0d", place));
        end
        apply_reset(RESET_MIN_CYCLES);
        set_full_rate();
        send_random_control();
      end else if (place % 4 == 1) begin
        send_random_control();
      end

      // a complete block 0 on even places, a partial block 0 on odd ones
      if (place % 2 == 0) begin
        send_block(PROFILE_MIXED, 1'b1);
      end
      tone = stimulus_random.below(BLOCK_TONES);
      lines = place;
      if (place == 0) begin
        tone = stimulus_random.between(1, BLOCK_TONES - 1);
      end
      if (place == LINES) begin
        tone = 0;
        lines = 0;
      end
      if (place == 1) begin
        tone = 0;
      end
      if (place % 2 == 0) begin
        send_rows(PROFILE_MIXED, tone * LINES + lines);
      end else begin
        send_rows(PROFILE_MIXED, tone * LINES + lines, 1'b1);
      end
      if (place == 3) begin
        push_item(KIND_ROW, 1'b1, stimulus_random.row(PROFILE_MIXED, 0));
      end
    end

    // a clean block after the last restart
    send_block(PROFILE_MIXED, 1'b1);
    drain("restarts");
    if (rows_dropped == 0) begin
      fail("no partial block was dropped");
    end

    // send clears inside an unfinished block and behind its restart row
    dropped = rows_dropped;
    send_rows(PROFILE_MIXED, 150);
    send_status(1'b1, 1'b1);
    send_rows(PROFILE_MIXED, 50, 1'b0, 150 % LINES);
    push_item(KIND_ROW, 1'b1, stimulus_random.row(PROFILE_MIXED, 0), 0, 1'b1);
    send_status(1'b1, 1'b0);
    send_rows(PROFILE_MIXED, BLOCK_ROWS - 1, 1'b0, 1);
    drain("clear during a restart");
    if (rows_dropped - dropped != 200) begin
      fail($sformatf("%0d rows dropped by the restart with a clear behind it, expected 200", rows_dropped - dropped));
    end

    // send a clear just ahead of a restart row, which sets err_sync again
    send_rows(PROFILE_MIXED, 70);
    send_status(1'b1, 1'b0);
    send_rows(PROFILE_MIXED, 1, 1'b1);
    send_rows(PROFILE_MIXED, BLOCK_ROWS - 1, 1'b0, 1);
    drain("clear ahead of a restart");
  endtask

  // rows without in_first after reset and after a symbol's last row
  task automatic run_sync();
    int discarded;
    set_full_rate();
    apply_reset(RESET_MIN_CYCLES);
    send_control(1);

    // send status packets with in_first between blocks and inside them
    for (int block = 0; block < SYMBOL_BLOCKS; block++) begin
      if (block % 8 == 4) begin
        send_status(block % 16 == 4, 1'b1);
      end
      if (block % 8 == 3) begin
        send_rows(PROFILE_WIDE, 200, block == 0);
        send_status(block % 16 == 3, 1'b1);
        send_rows(PROFILE_WIDE, BLOCK_ROWS - 200, 1'b0, 200 % LINES);
      end else begin
        send_block(PROFILE_WIDE, block == 0);
      end
      if (block % 16 == 15) begin
        wait (stimulus.size() < BLOCK_ROWS);
        $display("  %0d blocks of the symbol queued, cycle %0d", block + 1, cycle);
      end
    end
    drain("full symbol");

    // clear err_sync while the decoder waits for in_first after the symbol
    send_rows(PROFILE_WIDE, 2);
    send_status(1'b1, 1'b0);
    drain("clear right after two stray rows");
    send_status(1'b1, 1'b0);
    send_rows(PROFILE_WIDE, 1);
    drain("stray row right after a clear");
    send_status(1'b0, 1'b1);
    drain("status packet without the clear bit");
    send_status(1'b1, 1'b0);
    drain("clear while waiting");
    send_rows(PROFILE_WIDE, 1);
    drain("stray row after the clear");
    send_status(1'b1, 1'b1);
    send_block(PROFILE_WIDE, 1'b1);
    drain("rows after the symbol's last row");

    // send a clear with in_first first after reset, then a block without in_first
    apply_reset(RESET_MIN_CYCLES);
    discarded = rows_discarded;
    send_status(1'b1, 1'b1);
    drain("clear in the first transfer after reset");
    send_block(PROFILE_WIDE);
    send_control(1);
    send_block(PROFILE_WIDE, 1'b1);
    drain("rows after reset");
    if (rows_discarded - discarded != BLOCK_ROWS) begin
      fail($sformatf("%0d rows discarded after the clear that followed reset, expected %0d", rows_discarded - discarded,
                     BLOCK_ROWS));
    end
  endtask

  // resets in mid-traffic, at the minimum length and from random states
  task automatic run_reset();
    int length;
    int rounds;
    rounds = 7;
    void'($value$plusargs("rounds=%d", rounds));
    set_full_rate();
    ready_mode = READY_RANDOM;
    ready_high_mean = 60;
    apply_reset(RESET_MIN_CYCLES);
    for (int round = 0; round < rounds; round++) begin
      send_random_control();
      send_random_mask(0);
      send_block(PROFILE_MIXED, 1'b1);
      send_block(PROFILE_MIXED);
      length = stimulus_random.below(300);
      send_rows(PROFILE_MIXED, length);
      if (round == 3) begin
        length = stimulus_random.below(60);
      end else begin
        length = stimulus_random.between(100, 3000);
      end
      wait_cycles(length);
      length = (round % 2 == 0) ? RESET_MIN_CYCLES : stimulus_random.between(RESET_MIN_CYCLES, 40);
      $display("  reset for %0d cycles at cycle %0d, %0d rows out since the last", length, cycle, rows_checked);

      // the next stream is offered through reset and in the first cycle after it
      set_reset(1'b0);
      stimulus.delete();
      send_rows(PROFILE_MIXED, 1, 1'b1);
      repeat (length - 1) @(negedge clk);
      set_reset(1'b1);
      send_rows(PROFILE_MIXED, BLOCK_ROWS - 1, 1'b0, 1);
    end
    drain("resets");
  endtask

  // rounding cases written by the reference model
  task automatic run_case(string name);
    row_t words[1026];
    int mismatches;
    // Fill with a marker first, so that a missing file or a short one is seen
    // in a two-state simulator as well.
    for (int word = 0; word < 1026; word++) begin
      words[word] = {16{32'h5A5A_A5A5}};
    end
    $readmemh({"tests/cases/", name, ".hex"}, words);
    for (int word = 0; word < 1026; word++) begin
      if ($isunknown(words[word]) || words[word] === {16{32'h5A5A_A5A5}}) begin
        fail($sformatf("case %s: word %0d missing or unreadable", name, word));
        return;
      end
    end

    // the file's own expected rows agree with the bench model
    for (int line = 0; line < LINES; line++) begin
      case_model.amplitude[line] = words[0][16 * line +: 16];
    end
    case_model.count = int'(words[1][1:0]) + 1;
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      case_model.rows[row / LINES][row % LINES] = words[2 + row];
    end
    case_model.run();
    mismatches = 0;
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      if (case_model.emitted[row / LINES][row % LINES] !== words[514 + row]) begin
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("case %s: bench model and reference model differ on %0d rows", name, mismatches));
    end

    // send the case as block 0 of a symbol
    apply_reset(RESET_MIN_CYCLES);
    push_item(KIND_MASK, 1'b0, words[0]);
    push_item(KIND_CONTROL, 1'b0, words[1]);
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      push_item(KIND_ROW, row == 0, words[2 + row]);
    end
    egress_log.delete();
    egress_logging = 1'b1;
    drain({"case ", name});
    egress_logging = 1'b0;
    if (egress_log.size() != BLOCK_ROWS) begin
      fail($sformatf("case %s: %0d rows emitted", name, egress_log.size()));
      return;
    end
    for (int row = 0; row < BLOCK_ROWS; row++) begin
      if (egress_log[row] !== words[514 + row]) begin
        fail($sformatf("case %s: row %0d differs from the file: %s", name, row, case_model.row_difference(egress_log[row],
                       words[514 + row])));
        return;
      end
    end
  endtask

  task automatic run_cases();
    set_full_rate();
    run_case("round_dense_small");
    run_case("round_two_coefficients");
    ready_mode = READY_RANDOM;
    ready_high_mean = 40;
    run_case("random_n4");
  endtask

  // a continuous stream from reset, and a long stall with the stream running
  task automatic run_stream();
    set_full_rate();
    send_rows(PROFILE_MIXED, 1, 1'b1);
    apply_reset(RESET_MIN_CYCLES);
    send_rows(PROFILE_MIXED, BLOCK_ROWS - 1, 1'b0, 1);
    for (int block = 1; block < 8; block++) begin
      if (block == 4) begin
        send_random_mask(5);
      end
      send_block(PROFILE_MIXED);
    end
    wait (block_first_cycles.size() == 2);
    wait_cycles(100);
    $display("  out_ready held low for 4000 cycles from cycle %0d", cycle);
    set_hold(1'b1);
    wait_cycles(4000);
    set_hold(1'b0);
    wait (block_first_cycles.size() == 5);
    wait_cycles(300);
    $display("  out_ready held low for 1500 cycles from cycle %0d", cycle);
    set_hold(1'b1);
    wait_cycles(1500);
    set_hold(1'b0);
    drain("stream");
  endtask

  // everything at once, from the seed
  task automatic run_mixed();
    int count;
    ready_mode = READY_RANDOM;
    ready_high_mean = 30;
    gap_percent = 10;
    long_gap_percent = 5;
    garbage = 1'b1;
    apply_reset(RESET_MIN_CYCLES);
    for (int block = 0; block < 6; block++) begin
      case (stimulus_random.below(4))
        0: send_random_control();
        1: begin
          count = stimulus_random.below(8);
          send_random_mask(count);
        end
        2: send_random_status();
        default: ;
      endcase
      count = stimulus_random.below(6);
      send_block(PROFILE_MIXED, block == 0 || count == 0);
    end
    drain("mixed");
  endtask

  initial begin
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_kind = '0;
    in_first = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    filling = new();
    case_model = new();
    cycle = 0;
    armed = 1'b0;
    failures = 0;
    reset_edges = 0;
    release_edges = 0;
    stall_cycles = 0;
    previous_hold = 1'b0;
    previous_first = 1'b0;
    previous_data = '0;
    serial_count = 0;
    presented_serial = -1;
    idle_serial = -1;
    idle_left = 0;
    gap_left = 0;
    ready_left = 0;
    drop_open = 1'b0;
    drop_left = 0;
    ready_low_cycles = 0;
    burst_rows = -1;
    ready_high_mean = 20;
    sweep_stride = 7;
    symbol_count = 0;
    rows_accepted = 0;
    rows_discarded = 0;
    rows_dropped = 0;
    packets_accepted = 0;
    status_packets = 0;
    rows_checked = 0;
    bursts_checked = 0;
    blocks_sealed = 0;
    ready_falls = 0;
    fall_offsets = '0;
    ready_level = 1'b1;
    egress_hold = 1'b0;
    garbage = 1'b0;
    egress_logging = 1'b0;
    set_full_rate();
    reset_model();

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_random = new(64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3));
    driver_random = new(64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) * 64'h0000_0100_0000_01B3));
    max_cycles = 400000;
    max_failures = 5;
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    $display("scupper_tb: run %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);

    // Assert rst_n with a falling edge before the first clock edge, so that
    // the synchronizer resets at once from any start state.
    #(period_ns / 4.0);
    rst_n = 1'b0;

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "headroom": run_headroom();
      "gaps": run_gaps();
      "packets": run_packets();
      "restart": run_restart();
      "sync": run_sync();
      "reset": run_reset();
      "cases": run_cases();
      "stream": run_stream();
      "mixed": run_mixed();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
