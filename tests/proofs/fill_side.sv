// Fill side proof harness

module fill_side
  import scupper_pkg::*;
#(
  parameter logic [12:0] IGNORED_RULES = '0
) (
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
  input  logic         sq_start,
  input  logic         sq_emit,
  input  logic         sq_bank,
  input  logic         sq_hold,
  input  logic         scan_en,
  output logic         inputs_legal,
  output logic         drop_idle,
  output logic         first_power_fresh,
  output logic         lemmas_hold,
  output logic         drop_case,
  output logic         report_case
);

  // input rules, from a reset in the first cycle on
  logic [12:0] broken;
  logic        started = 1'b0;

  partition_input_rules u_rules (.*);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign inputs_legal = (started || !rst_n) && ((broken & ~IGNORED_RULES) == '0);

  // partition registers in front of the units
  logic [2:0] part_q;
  logic       intake_rst_n;
  logic       meter_rst_n;

  always_ff @(posedge clk) begin
    part_q <= part_id;
    intake_rst_n <= rst_n;
    meter_rst_n <= rst_n;
  end

  // check from the first reset edge of the units on
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!intake_rst_n && !meter_rst_n) begin
      settled <= 1'b1;
    end
  end

  // fill side of the partition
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
  logic         fn_valid;
  logic [2:0]   fn_part;
  logic [4:0]   fn_tone;
  logic [63:0]  fn_data;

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

  // A drop marker out of reset finds the intake and the meter already
  // cleared, except the intake's current row, which is read only while a
  // row is being written.
  assign drop_idle = !settled || !drop || !intake_rst_n
      || (!u_intake.take
          && u_intake.pending == 2'b00
          && !u_intake.writing
          && u_intake.word == 2'd0
          && !write_valid
          && u_meter.stage_valid[4:0] == '0
          && u_meter.timer <= 5'd1);

  // cases that the proofs must reach
  logic row_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      row_taken <= 1'b0;
    end else if (settled && u_intake.take) begin
      row_taken <= 1'b1;
    end
  end

  assign drop_case = row_taken && intake_rst_n && drop;

  // Follow the first-row power that the meter would hold if it loaded on
  // every word of the first row. It goes stale at a word before the last
  // and is fresh again at the row's last word.
  logic stage_first_row;
  logic first_power_stale = 1'b0;

  assign stage_first_row = u_meter.stage_valid[5] && !u_meter.stage_row[5];

  always_ff @(posedge clk) begin
    if (stage_first_row) begin
      first_power_stale <= !u_meter.stage_last[5];
    end
  end

  assign report_case = settled && meter_rst_n && u_meter.report;
  assign first_power_fresh = !settled || !meter_rst_n || !u_meter.report || !first_power_stale;

  // Lemmas: the intake's counters agree with its pending rows, the meter's
  // report timer runs in step with the rules' count of cycles since the row
  // of line 2p + 1, and a stale power is held only while the last word of a
  // first row is on its way, or while no pair is open and no report is due.
  logic first_row_coming;

  assign first_row_coming = (u_intake.take && !u_intake.line_q[0])
      || u_intake.pending[0]
      || (write_valid && !write_row)
      || ((u_meter.stage_valid & ~u_meter.stage_row) != '0);

  assign lemmas_hold = !settled || !meter_rst_n || !intake_rst_n
      || (u_rules.armed
          && (!u_intake.writing || u_intake.pending[u_intake.current_row])
          && (u_intake.word == '0 || u_intake.writing)
          && (u_meter.timer == '0 || 5'(u_rules.second_gap) + u_meter.timer == 5'd16)
          && (!first_power_stale || first_row_coming
              || (!u_rules.pair_open && u_meter.timer == '0)));

endmodule
