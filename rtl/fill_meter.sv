// Fill meter

module fill_meter
  import scupper_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   part_id,
  input  logic         drop,
  input  logic         second_row,
  input  logic [4:0]   second_tone,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_row,
  input  logic         write_first,
  input  logic         write_last,
  output logic         fn_valid,
  output logic [2:0]   fn_part,
  output logic [4:0]   fn_tone,
  output logic [63:0]  fn_data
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

  // tag pipeline: valid, row, first word, last word
  localparam int STAGES = 6;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_row;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [30:0]       square [8];
  logic [31:0]       part_sum [4];
  logic [32:0]       pair_sum [2];
  logic [33:0]       word_sum;
  logic [35:0]       accumulator;
  logic [31:0]       row_power;
  logic [31:0]       first_power;
  logic [4:0]        timer;
  logic [4:0]        tone;
  logic              report;

  // stage 0 squares, stage 1 squares done, stages 2 to 4 sum, stage 5 accumulated
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], write_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[STAGES-2:0], write_row};
    stage_first <= {stage_first[STAGES-2:0], write_first};
    stage_last <= {stage_last[STAGES-2:0], write_last};
  end

  // square every real and imaginary part
  for (genvar i = 0; i < 8; i++) begin : g_square
    signed_square u_square (
      .clk          (clk),
      .scan_en      (scan_en),
      .load_partial (write_valid),
      .load_square  (stage_valid[0]),
      .value        (write_data[16*i +: 16]),
      .square       (square[i])
    );
  end

  // add the squares in three stages
  for (genvar i = 0; i < 4; i++) begin : g_part_sum
    gated_register #(.WIDTH(32)) u_part_sum (
      .clk     (clk),
      .enable  (stage_valid[1]),
      .scan_en (scan_en),
      .d       (32'(square[2*i]) + 32'(square[2*i+1])),
      .q       (part_sum[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_pair_sum
    gated_register #(.WIDTH(33)) u_pair_sum (
      .clk     (clk),
      .enable  (stage_valid[2]),
      .scan_en (scan_en),
      .d       (33'(part_sum[2*i]) + 33'(part_sum[2*i+1])),
      .q       (pair_sum[i])
    );
  end

  gated_register #(.WIDTH(34)) u_word_sum (
    .clk     (clk),
    .enable  (stage_valid[3]),
    .scan_en (scan_en),
    .d       (34'(pair_sum[0]) + 34'(pair_sum[1])),
    .q       (word_sum)
  );

  // accumulate the four words of a row
  gated_register #(.WIDTH(36)) u_accumulator (
    .clk     (clk),
    .enable  (stage_valid[4]),
    .scan_en (scan_en),
    .d       (stage_first[4] ? 36'(word_sum) : accumulator + 36'(word_sum)),
    .q       (accumulator)
  );

  // round the row power up to units of 16
  assign row_power = accumulator[35:4] + 32'(accumulator[3:0] != 4'd0);

  gated_register #(.WIDTH(32)) u_first_power (
    .clk     (clk),
    .enable  (stage_valid[5] && stage_last[5] && !stage_row[5]),
    .scan_en (scan_en),
    .d       (row_power),
    .q       (first_power)
  );

  // Report both powers a fixed time after the second row. When the second row follows the
  // first at once, its last word is summed 14 cycles after it reaches the port, so the
  // latency must not drop below 16.
  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      timer <= '0;
    end else if (second_row) begin
      timer <= 5'(FILL_LATENCY - 2);
    end else if (timer != '0) begin
      timer <= timer - 5'd1;
    end
  end

  gated_register #(.WIDTH(5)) u_tone (
    .clk     (clk),
    .enable  (second_row),
    .scan_en (scan_en),
    .d       (second_tone),
    .q       (tone)
  );

  assign report = (timer == 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fn_valid <= 1'b0;
      fn_part <= '0;
      fn_tone <= '0;
    end else begin
      fn_valid <= report;
      fn_part <= report ? part_id : '0;
      fn_tone <= report ? tone : '0;
    end
  end

  // Open the gate on a report and while the word is not zero. A zero word
  // would only be cleared again, so the register matches a plain one with a
  // reset from any start state.
  gated_register #(.WIDTH(64)) u_fn_data (
    .clk     (clk),
    .enable  (report || (fn_data != '0)),
    .scan_en (scan_en),
    .d       ((!rst_n || !report) ? '0 : {row_power, first_power}),
    .q       (fn_data)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    report |-> !(write_valid || (|stage_valid[4:0])))
    else $error("fill meter: power reported before the second row is summed");

endmodule
