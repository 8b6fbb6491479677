// Pass engine

module pass_engine
  import scupper_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   part_id,
  input  logic         sq_start,
  input  logic         sq_emit,
  input  logic         sq_bank,
  input  logic         sq_first,
  input  logic         sq_hold,
  input  logic         sb_valid,
  input  logic [6:0]   sb_addr,
  input  logic [63:0]  sb_data,
  input  logic         fill_valid,
  input  logic         fill_bank,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  output logic         hold,
  output logic         start,
  output logic         start_emit,
  output logic         item_valid,
  output logic         item_emit,
  output logic         item_first,
  output logic         item_row,
  output logic [1:0]   item_word,
  output logic         item_half,
  output logic [4:0]   item_tone,
  output logic [127:0] item_data,
  output logic [63:0]  item_scale
);

  // Arm the checks only after four reset cycles in a row. A random start state
  // reaches this unit through the reset tree for up to three edges.
  bit [2:0] reset_cycles = 3'd0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int TONE_SHIFT = $clog2(TONE_CYCLES);

  // sequencer commands
  logic       start_q;
  logic       emit_q;
  logic       bank_q;
  logic       first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      hold <= 1'b0;
    end else begin
      start_q <= sq_start;
      hold <= sq_hold;
    end
  end

  always_ff @(posedge clk) begin
    emit_q <= sq_emit;
    bank_q <= sq_bank;
    first_q <= sq_first;
  end

  assign start = start_q;
  assign start_emit = emit_q;

  // pass state, with a start taking effect in its own cycle
  logic       active;
  logic       pass_emit;
  logic       pass_bank;
  logic       pass_first;
  logic [3:0] delay;
  logic [8:0] position;
  logic       now_active;
  logic       now_emit;
  logic       now_bank;
  logic       now_first;
  logic [3:0] now_delay;
  logic [8:0] now_position;
  logic [4:0] now_tone;
  logic [3:0] now_index;
  logic       issue;
  logic       issue_last;

  always_comb begin
    if (start_q) begin
      now_active = 1'b1;
      now_emit = emit_q;
      now_bank = bank_q;
      now_first = first_q;
      // Delay emit reads by two cycles a partition, so that both rows are complete
      // just before the slot of this partition and the next tone cannot overwrite them.
      now_delay = emit_q ? {part_id, 1'b0} : 4'd0;
      now_position = '0;
    end else begin
      now_active = active;
      now_emit = pass_emit;
      now_bank = pass_bank;
      now_first = pass_first;
      now_delay = delay;
      now_position = position;
    end
  end

  // emit passes spend 16 cycles a tone, measure passes TONE_CYCLES
  always_comb begin
    if (now_emit) begin
      now_tone = now_position[8:4];
      now_index = now_position[3:0];
    end else begin
      now_tone = 5'(now_position >> TONE_SHIFT);
      now_index = 4'(now_position & 9'(TONE_CYCLES - 1));
    end
  end

  assign issue = now_active && (now_delay == '0) && (5'(now_index) < 5'(TONE_CYCLES));
  assign issue_last = issue && (now_tone == 5'd31) && (now_index == 4'(TONE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (!hold) begin
      active <= now_active && !issue_last;
    end else begin
      active <= now_active;
    end
  end

  always_ff @(posedge clk) begin
    pass_emit <= now_emit;
    pass_bank <= now_bank;
    pass_first <= now_first;
    if (hold || !now_active) begin
      delay <= now_delay;
      position <= now_position;
    end else if (now_delay != '0) begin
      delay <= now_delay - 4'd1;
      position <= now_position;
    end else begin
      delay <= now_delay;
      position <= now_position + 9'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    start_q |-> !active)
    else $error("pass engine: pass started while the previous pass still issues reads");

  // item of the issue slot: rows interleaved word by word
  logic       now_row;
  logic [1:0] now_word;
  logic       now_half;

  if (LANES == 4) begin : g_four
    assign now_half = 1'b0;
    assign now_row = now_index[0];
    assign now_word = now_index[2:1];
  end else begin : g_two
    assign now_half = now_index[0];
    assign now_row = now_index[1];
    assign now_word = now_index[3:2];
  end

  // stage A: read requests
  logic       a_valid;
  logic       a_bank_read;
  logic       a_scale_read;
  logic       a_emit;
  logic       a_first;
  logic       a_row;
  logic [1:0] a_word;
  logic       a_half;
  logic [4:0] a_tone;
  logic       a_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_bank_read <= 1'b0;
      a_scale_read <= 1'b0;
    end else if (!hold) begin
      a_valid <= issue;
      a_bank_read <= issue && !now_half;
      a_scale_read <= issue && !now_half && !now_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      a_emit <= now_emit;
      a_first <= now_first && (now_tone == '0);
      a_row <= now_row;
      a_word <= now_word;
      a_half <= now_half;
      a_tone <= now_tone;
      a_bank <= now_bank;
    end
  end

  // repeat the last bank read in held cycles, so the macro output waits like a register
  logic       read_enable;
  logic       read_bank;
  logic [7:0] read_address;
  logic       last_read_enable;
  logic       last_read_bank;
  logic [7:0] last_read_address;

  assign read_enable = hold ? last_read_enable : a_bank_read;
  assign read_bank = hold ? last_read_bank : a_bank;
  assign read_address = hold ? last_read_address : {a_tone, a_row, a_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_enable <= 1'b0;
    end else begin
      last_read_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    last_read_bank <= read_bank;
    last_read_address <= read_address;
  end

  // coefficient banks
  logic [127:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic fill_here;
    logic read_here;

    assign fill_here = fill_valid && (fill_bank == b);
    assign read_here = read_enable && (read_bank == b);

    sram_bank u_bank (
      .clk        (clk),
      .enable     (fill_here || read_here),
      .write      (fill_here),
      .address    (fill_here ? fill_address : read_address),
      .write_data (fill_data),
      .read_data  (bank_data[b])
    );

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(fill_here && read_here))
      else $error("pass engine: bank %0d filled and read in one cycle", b);
  end

  // broadcast words wait one cycle for a lane read
  logic         broadcast_q;
  logic [6:0]   broadcast_address;
  logic [63:0]  broadcast_data;
  logic         broadcast_waiting;
  logic         scale_read;
  logic         scale_write;
  logic [63:0]  scale_data;
  logic         scale_read_last;
  logic [63:0]  scale_skid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_q <= 1'b0;
    end else begin
      broadcast_q <= sb_valid;
    end
  end

  gated_register #(.WIDTH(71)) u_broadcast (
    .clk     (clk),
    .enable  (sb_valid),
    .scan_en (scan_en),
    .d       ({sb_addr, sb_data}),
    .q       ({broadcast_address, broadcast_data})
  );

  assign scale_read = a_scale_read && !hold;
  assign scale_write = (broadcast_q || broadcast_waiting) && !scale_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_waiting <= 1'b0;
      scale_read_last <= 1'b0;
    end else begin
      broadcast_waiting <= broadcast_q && scale_read;
      scale_read_last <= scale_read;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    broadcast_waiting |-> !scale_read)
    else $error("pass engine: broadcast word delayed twice by lane reads");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(broadcast_q && broadcast_waiting))
    else $error("pass engine: broadcast words too close together");

  // local scales
  sram_scale u_scale (
    .clk        (clk),
    .enable     (scale_read || scale_write),
    .write      (scale_write),
    .address    (scale_write ? broadcast_address : {a_tone, a_word}),
    .write_data (broadcast_data),
    .read_data  (scale_data)
  );

  // scale reads happen in non-held cycles only, so a read followed by a held cycle parks its word
  gated_register #(.WIDTH(64)) u_scale_skid (
    .clk     (clk),
    .enable  (hold && scale_read_last),
    .scan_en (scan_en),
    .d       (scale_data),
    .q       (scale_skid)
  );

  // no broadcast word may land in a tone that the emit pass is half way through reading
  logic       emit_tone_open;
  logic [4:0] emit_tone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_tone_open <= 1'b0;
    end else if (scale_read && a_emit) begin
      emit_tone_open <= (a_word != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (scale_read && a_emit) begin
      emit_tone <= a_tone;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(scale_write && emit_tone_open && (broadcast_address[6:2] == emit_tone)))
    else $error("pass engine: broadcast write to tone %0d during its emit reads", emit_tone);

  // stage B: macro access
  logic       b_valid;
  logic       b_bank_read;
  logic       b_scale_read;
  logic       b_emit;
  logic       b_first;
  logic       b_row;
  logic [1:0] b_word;
  logic       b_half;
  logic [4:0] b_tone;
  logic       b_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_bank_read <= 1'b0;
      b_scale_read <= 1'b0;
    end else if (!hold) begin
      b_valid <= a_valid;
      b_bank_read <= a_bank_read;
      b_scale_read <= a_scale_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      b_emit <= a_emit;
      b_first <= a_first;
      b_row <= a_row;
      b_word <= a_word;
      b_half <= a_half;
      b_tone <= a_tone;
      b_bank <= a_bank;
    end
  end

  // stage C: read data registered at the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (!hold) begin
      item_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      item_emit <= b_emit;
      item_first <= b_first;
      item_row <= b_row;
      item_word <= b_word;
      item_half <= b_half;
      item_tone <= b_tone;
    end
  end

  gated_register #(.WIDTH(WORD_BITS)) u_item_data (
    .clk     (clk),
    .enable  (!hold && b_bank_read),
    .scan_en (scan_en),
    .d       (b_bank ? bank_data[1] : bank_data[0]),
    .q       (item_data)
  );

  gated_register #(.WIDTH(64)) u_item_scale (
    .clk     (clk),
    .enable  (!hold && b_scale_read),
    .scan_en (scan_en),
    .d       (scale_read_last ? scale_data : scale_skid),
    .q       (item_scale)
  );

endmodule
