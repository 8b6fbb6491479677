// Pass side proof harness

module pass_side
  import scupper_pkg::*;
#(
  parameter logic [12:0] IGNORED_RULES = '0,
  parameter bit          HELD_COUNTDOWN = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,
  input  logic         ri_valid,
  input  logic         ri_drop,
  input  logic [3:0]   ri_line,
  input  logic [4:0]   ri_tone,
  input  logic         ri_bank,
  input  logic         sb_valid,
  input  logic [6:0]   sb_addr,
  input  logic [63:0]  sb_data,
  input  logic         sq_start,
  input  logic         sq_emit,
  input  logic         sq_bank,
  input  logic         sq_first,
  input  logic         sq_hold,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic         fill_bank,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  output logic         inputs_legal,
  output logic         held_address_kept,
  output logic         lemmas_hold,
  output logic         held_read_case,
  output logic         idle_delay_kept,
  output logic         idle_delay_case
);

  // input rules, from a reset in the first cycle on
  logic [12:0] broken;
  logic        started = 1'b0;

  partition_input_rules u_rules (.*);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign inputs_legal = (started || !rst_n) && ((broken & ~IGNORED_RULES) == '0);

  // partition registers in front of the engine
  logic [2:0] part_q;
  logic       engine_rst_n;

  always_ff @(posedge clk) begin
    part_q <= part_id;
    engine_rst_n <= rst_n;
  end

  // check from the first reset edge of the engine on
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      settled <= 1'b1;
    end
  end

  // The banks' read data is left free, since no property reads it.
  pass_engine u_engine (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .part_id      (part_q),
    .sq_start     (sq_start),
    .sq_emit      (sq_emit),
    .sq_bank      (sq_bank),
    .sq_first     (sq_first),
    .sq_hold      (sq_hold),
    .sb_valid     (sb_valid),
    .sb_addr      (sb_addr),
    .sb_data      (sb_data),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_address (fill_address),
    .fill_data    (fill_data),
    .hold         (),
    .start        (),
    .start_emit   (),
    .item_valid   (),
    .item_emit    (),
    .item_first   (),
    .item_row     (),
    .item_word    (),
    .item_half    (),
    .item_tone    (),
    .item_data    (),
    .item_scale   ()
  );

  // pass cycles as the input rules count them, one cycle later
  logic [9:0] count_limit;
  logic [9:0] port_count;
  logic [9:0] rules_count;

  always_ff @(posedge clk) begin
    port_count <= 10'(u_rules.pass_now);
  end

  assign count_limit = 10'(u_rules.PASS_LIMIT);
  assign rules_count = (port_count == count_limit) ? port_count : port_count + 10'(!u_engine.hold);

  // pass cycles as the engine counts them, its emit delay included
  localparam int MEASURE_LAST = 32 * TONE_CYCLES - 1;
  localparam int EMIT_LAST = 16 * 31 + TONE_CYCLES - 1;

  logic [9:0] emit_delay;
  logic [9:0] engine_count;
  logic [9:0] last_position;
  logic [8:0] previous_position;
  logic [7:0] previous_address;
  logic       previous_half;

  assign emit_delay = u_engine.now_emit ? {6'd0, part_q, 1'b0} : '0;
  assign engine_count = {1'b0, u_engine.now_position} + emit_delay - {6'd0, u_engine.now_delay};
  assign last_position = u_engine.now_emit ? 10'(EMIT_LAST) : 10'(MEASURE_LAST);
  assign previous_position = u_engine.now_position - 9'd1;

  if (LANES == 4) begin : g_four
    assign previous_half = 1'b0;
    assign previous_address = u_engine.now_emit
        ? {previous_position[8:4], previous_position[0], previous_position[2:1]}
        : {5'(previous_position >> 3), previous_position[0], previous_position[2:1]};
  end else begin : g_two
    assign previous_half = previous_position[0];
    assign previous_address = u_engine.now_emit
        ? {previous_position[8:4], previous_position[1], previous_position[3:2]}
        : {5'(previous_position >> 4), previous_position[1], previous_position[3:2]};
  end

  // Lemmas: a running pass is where the input rules count it, so a start
  // never meets a pass that still issues reads, and stage A holds the item
  // issued one position back.
  logic pass_counted;
  logic stage_a_placed;
  logic address_kept;

  assign pass_counted = u_rules.armed
      && 10'(u_rules.pass_count) == rules_count
      && (!u_engine.now_active
      || (u_engine.now_emit == u_rules.pass_emit
          && engine_count == port_count
          && (u_engine.now_delay == '0 || u_engine.now_position == '0)
          && 10'(u_engine.now_delay) <= emit_delay
          && {1'b0, u_engine.now_position} <= last_position));

  assign stage_a_placed = !u_engine.a_bank_read
      || (!u_engine.start_q
          && u_engine.now_active
          && u_engine.a_valid
          && !u_engine.a_half
          && !previous_half
          && {u_engine.a_tone, u_engine.a_row, u_engine.a_word} == previous_address);

  // In a held cycle that repeats a bank read, stage A still holds the
  // address of that read.
  assign address_kept = !(u_engine.hold && u_engine.last_read_enable)
      || u_engine.last_read_address == {u_engine.a_tone, u_engine.a_row, u_engine.a_word};

  assign held_read_case = settled && engine_rst_n && u_engine.hold && u_engine.last_read_enable;
  assign held_address_kept = !settled || !engine_rst_n || address_kept;
  assign lemmas_hold = !settled || !engine_rst_n || (pass_counted && stage_a_placed);

  // Follow the emit delay as the mutant with now_active stuck at 1 in the
  // delay's logic keeps it, which counts down in idle cycles too. The fault
  // run also counts down in held cycles, a mutant that a pass shows.
  logic [3:0] shadow_delay;
  logic [3:0] shadow_now_delay;
  logic       shadow_keep;

  assign shadow_now_delay = u_engine.start_q ? (u_engine.emit_q ? {part_q, 1'b0} : 4'd0) : shadow_delay;
  assign shadow_keep = u_engine.hold && !HELD_COUNTDOWN;

  always_ff @(posedge clk) begin
    if (shadow_keep || shadow_now_delay == '0) begin
      shadow_delay <= shadow_now_delay;
    end else begin
      shadow_delay <= shadow_now_delay - 4'd1;
    end
  end

  // The engine reads its delay only in active cycles, and there the two
  // are equal.
  assign idle_delay_case = settled && engine_rst_n && !u_engine.now_active && shadow_now_delay != u_engine.now_delay;
  assign idle_delay_kept = !settled || !engine_rst_n || !u_engine.now_active || shadow_now_delay == u_engine.now_delay;

endmodule
