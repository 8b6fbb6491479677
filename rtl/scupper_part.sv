// Scupper-VPC partition

module scupper_part
  import scupper_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,
  input  logic         ri_valid,
  input  logic         ri_drop,
  input  logic [3:0]   ri_line,
  input  logic [4:0]   ri_tone,
  input  logic         ri_bank,
  input  logic [511:0] ri_data,
  input  logic         sb_valid,
  input  logic [6:0]   sb_addr,
  input  logic [63:0]  sb_data,
  input  logic         sq_start,
  input  logic         sq_emit,
  input  logic         sq_bank,
  input  logic         sq_first,
  input  logic         sq_hold,
  output logic         ro_valid,
  output logic         ro_first,
  output logic [511:0] ro_data,
  output logic         pn_valid,
  output logic [2:0]   pn_part,
  output logic [4:0]   pn_tone,
  output logic [63:0]  pn_data,
  output logic         fn_valid,
  output logic [2:0]   fn_part,
  output logic [4:0]   fn_tone,
  output logic [63:0]  fn_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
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

  // strap
  logic [2:0] part_q;

  always_ff @(posedge clk) begin
    part_q <= part_id;
  end

  // Register the reset once per unit, so that the port sees a single flop.
  // The partition therefore leaves reset one cycle after rst_n rises.
  logic intake_rst_n;
  logic meter_rst_n;
  logic engine_rst_n;
  logic lanes_rst_n;
  logic output_rst_n;

  always_ff @(posedge clk) begin
    intake_rst_n <= rst_n;
    meter_rst_n <= rst_n;
    engine_rst_n <= rst_n;
    lanes_rst_n <= rst_n;
    output_rst_n <= rst_n;
  end

  // fill side
  logic         drop;
  logic         second_row;
  logic [4:0]   second_tone;
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         write_row;
  logic         write_first;
  logic         write_last;

  row_intake u_intake (
    .clk           (clk),
    .rst_n         (intake_rst_n),
    .scan_en       (scan_en),
    .part_id       (part_q),
    .ri_valid      (ri_valid),
    .ri_drop       (ri_drop),
    .ri_line       (ri_line),
    .ri_tone       (ri_tone),
    .ri_bank       (ri_bank),
    .ri_data       (ri_data),
    .drop          (drop),
    .second_row    (second_row),
    .second_tone   (second_tone),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .write_row     (write_row),
    .write_first   (write_first),
    .write_last    (write_last)
  );

  fill_meter u_meter (
    .clk         (clk),
    .rst_n       (meter_rst_n),
    .scan_en     (scan_en),
    .part_id     (part_q),
    .drop        (drop),
    .second_row  (second_row),
    .second_tone (second_tone),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_row   (write_row),
    .write_first (write_first),
    .write_last  (write_last),
    .fn_valid    (fn_valid),
    .fn_part     (fn_part),
    .fn_tone     (fn_tone),
    .fn_data     (fn_data)
  );

  // read side
  logic         hold;
  logic         start;
  logic         start_emit;
  logic         item_valid;
  logic         item_emit;
  logic         item_first;
  logic         item_row;
  logic [1:0]   item_word;
  logic         item_half;
  logic [4:0]   item_tone;
  logic [127:0] item_data;
  logic [63:0]  item_scale;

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
    .fill_valid   (write_valid),
    .fill_bank    (write_bank),
    .fill_address (write_address),
    .fill_data    (write_data),
    .hold         (hold),
    .start        (start),
    .start_emit   (start_emit),
    .item_valid   (item_valid),
    .item_emit    (item_emit),
    .item_first   (item_first),
    .item_row     (item_row),
    .item_word    (item_word),
    .item_half    (item_half),
    .item_tone    (item_tone),
    .item_data    (item_data),
    .item_scale   (item_scale)
  );

  logic                emit_valid;
  logic                emit_first;
  logic                emit_row;
  logic                emit_tone_last;
  logic [32*LANES-1:0] emit_data;

  lane_array u_lanes (
    .clk            (clk),
    .rst_n          (lanes_rst_n),
    .scan_en        (scan_en),
    .part_id        (part_q),
    .hold           (hold),
    .item_valid     (item_valid),
    .item_emit      (item_emit),
    .item_first     (item_first),
    .item_row       (item_row),
    .item_word      (item_word),
    .item_half      (item_half),
    .item_tone      (item_tone),
    .item_data      (item_data),
    .item_scale     (item_scale),
    .emit_valid     (emit_valid),
    .emit_first     (emit_first),
    .emit_row       (emit_row),
    .emit_tone_last (emit_tone_last),
    .emit_data      (emit_data),
    .pn_valid       (pn_valid),
    .pn_part        (pn_part),
    .pn_tone        (pn_tone),
    .pn_data        (pn_data)
  );

  row_output u_output (
    .clk            (clk),
    .rst_n          (output_rst_n),
    .scan_en        (scan_en),
    .part_id        (part_q),
    .hold           (hold),
    .emit_valid     (emit_valid),
    .emit_first     (emit_first),
    .emit_row       (emit_row),
    .emit_tone_last (emit_tone_last),
    .emit_data      (emit_data),
    .ro_valid       (ro_valid),
    .ro_first       (ro_first),
    .ro_data        (ro_data)
  );

  // Check the output slots against pass cycles counted from each start. A
  // start may come while the previous pass of its kind still drives its tail,
  // which stays on that pass's own slots, so both passes are counted.
  logic [9:0] measure_count;
  logic [9:0] emit_count;
  logic [9:0] measure_previous;
  logic [9:0] emit_previous;
  logic [9:0] measure_now;
  logic [9:0] emit_now;
  logic [9:0] measure_previous_now;
  logic [9:0] emit_previous_now;
  logic [9:0] measure_last;
  logic [9:0] emit_last;
  logic [9:0] measure_previous_last;
  logic [9:0] emit_previous_last;

  assign measure_now = (start && !start_emit) ? '0 : measure_count;
  assign emit_now = (start && start_emit) ? '0 : emit_count;
  assign measure_previous_now = (start && !start_emit) ? measure_count : measure_previous;
  assign emit_previous_now = (start && start_emit) ? emit_count : emit_previous;

  always_ff @(posedge clk) begin
    measure_count <= measure_now + 10'(!hold && (measure_now != '1));
    emit_count <= emit_now + 10'(!hold && (emit_now != '1));
    measure_previous <= measure_previous_now + 10'(!hold && (measure_previous_now != '1));
    emit_previous <= emit_previous_now + 10'(!hold && (emit_previous_now != '1));
    measure_last <= measure_now;
    emit_last <= emit_now;
    measure_previous_last <= measure_previous_now;
    emit_previous_last <= emit_previous_now;
  end

  function automatic logic measure_slot(logic [9:0] count);
    return (int'(count) + 2 + 64 * TONE_CYCLES - PASS_LATENCY - int'(part_q)) % TONE_CYCLES == 0;
  endfunction

  function automatic logic emit_slot(logic [9:0] count);
    return (int'(count) + 2 + 1024 - EMIT_LATENCY - 2 * int'(part_q)) % 16 < 2;
  endfunction

  // the previous pass counts only until its last slot
  assert property (@(posedge clk) disable iff (lanes_rst_n !== 1'b1 || !checks_armed)
    pn_valid |-> (measure_slot(measure_last)
      || (int'(measure_previous_last) + 2 < PASS_LATENCY + MEASURE_READ_END && measure_slot(measure_previous_last))))
    else $error("partition %0d: pass powers outside the own slot", part_q);

  assert property (@(posedge clk) disable iff (output_rst_n !== 1'b1 || !checks_armed)
    ro_valid |-> (emit_slot(emit_last)
      || (int'(emit_previous_last) + 2 < EMIT_LATENCY + 16 * BLOCK_TONES && emit_slot(emit_previous_last))))
    else $error("partition %0d: emitted row outside the own slot", part_q);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
