// Lane array and pass power accumulation

module lane_array
  import scupper_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            part_id,
  input  logic                  hold,
  input  logic                  item_valid,
  input  logic                  item_emit,
  input  logic                  item_first,
  input  logic                  item_row,
  input  logic [1:0]            item_word,
  input  logic                  item_half,
  input  logic [4:0]            item_tone,
  input  logic [127:0]          item_data,
  input  logic [63:0]           item_scale,
  output logic                  emit_valid,
  output logic                  emit_first,
  output logic                  emit_row,
  output logic                  emit_tone_last,
  output logic [32*LANES-1:0]   emit_data,
  output logic                  pn_valid,
  output logic [2:0]            pn_part,
  output logic [4:0]            pn_tone,
  output logic [63:0]           pn_data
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

  localparam int HALVES = 4 / LANES;

  // Stop the build at a lane count that does not split a bank word evenly.
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "lane array: LANES is %0d, only 2 and 4 are accepted", LANES);
  end

  // stages after the read data: magnitude, partial, product, rounded,
  // square partial, square, lane power, pair sum, lane sum, accumulated
  localparam int MAGNITUDE = 0;
  localparam int PARTIAL = 1;
  localparam int PRODUCT = 2;
  localparam int ROUNDED = 3;
  localparam int SQUARE_PARTIAL = 4;
  localparam int SQUARE = 5;
  localparam int LANE_POWER = 6;
  localparam int PAIR_SUM = 7;
  localparam int LANE_SUM = 8;
  localparam int ACCUMULATED = 9;
  localparam int STAGES = 10;

  // tag: first, emit, tone, half, word, row
  localparam int TAG_BITS = 11;

  logic [TAG_BITS-1:0] item_tag;
  logic [STAGES-1:0]   valid;
  logic [TAG_BITS-1:0] tag [STAGES];
  logic [STAGES-1:0]   tag_emit;
  logic [STAGES-1:0]   tag_row;
  logic [STAGES-1:0]   tag_row_first;
  logic [STAGES-1:0]   tag_row_last;
  logic [4:0]          tag_tone [STAGES];

  assign item_tag = {item_first, item_emit, item_tone, item_half, item_word, item_row};

  for (genvar s = 0; s < STAGES; s++) begin : g_tag
    assign tag_emit[s] = tag[s][9];
    assign tag_tone[s] = tag[s][8:4];
    assign tag_row[s] = tag[s][0];
    assign tag_row_first[s] = (tag[s][2:1] == 2'd0) && (tag[s][3] == 1'b0);
    assign tag_row_last[s] = (tag[s][2:1] == 2'd3) && (tag[s][3] == 1'(HALVES - 1));
  end

  // advance the tags in non-held cycles; emitted items leave after the product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!hold) begin
      for (int s = 0; s < STAGES; s++) begin
        if (s == 0) begin
          valid[s] <= item_valid;
        end else if (s == ROUNDED) begin
          valid[s] <= valid[s-1] && !tag_emit[s-1];
        end else begin
          valid[s] <= valid[s-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      tag[0] <= item_tag;
      for (int s = 1; s < STAGES; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // lanes
  logic [31:0] lane_power [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] coefficient;
    logic [15:0] scale;

    if (LANES == 4) begin : g_four
      assign coefficient = item_data[32*l +: 32];
      assign scale = item_scale[16*l +: 16];
    end else begin : g_two
      assign coefficient = item_half ? item_data[32*(l+2) +: 32] : item_data[32*l +: 32];
      assign scale = item_half ? item_scale[16*(l+2) +: 16] : item_scale[16*l +: 16];
    end

    lane u_lane (
      .clk                 (clk),
      .scan_en             (scan_en),
      .load_magnitude      (!hold && item_valid),
      .load_partial        (!hold && valid[MAGNITUDE]),
      .load_product        (!hold && valid[PARTIAL]),
      .load_rounded        (!hold && valid[PRODUCT] && !tag_emit[PRODUCT]),
      .load_square_partial (!hold && valid[ROUNDED]),
      .load_square         (!hold && valid[SQUARE_PARTIAL]),
      .load_power          (!hold && valid[SQUARE]),
      .coefficient         (coefficient),
      .scale               (scale),
      .emitted             (emit_data[32*l +: 32]),
      .power               (lane_power[l])
    );
  end

  // emitted words go to the row buffer straight from the product stage
  assign emit_valid = !hold && valid[PRODUCT] && tag_emit[PRODUCT];
  assign emit_first = tag[PRODUCT][10];
  assign emit_row = tag_row[PRODUCT];
  assign emit_tone_last = tag_row[PRODUCT] && tag_row_last[PRODUCT];

  // add the lanes, one adder a stage
  logic [32:0] pair_sum [LANES/2];
  logic [33:0] lane_sum_next;
  logic [33:0] lane_sum;

  for (genvar i = 0; i < LANES / 2; i++) begin : g_pair_sum
    gated_register #(.WIDTH(33)) u_pair_sum (
      .clk     (clk),
      .enable  (!hold && valid[LANE_POWER]),
      .scan_en (scan_en),
      .d       (33'(lane_power[2*i]) + 33'(lane_power[2*i+1])),
      .q       (pair_sum[i])
    );
  end

  if (LANES == 4) begin : g_sum_four
    assign lane_sum_next = 34'(pair_sum[0]) + 34'(pair_sum[1]);
  end else begin : g_sum_two
    assign lane_sum_next = 34'(pair_sum[0]);
  end

  gated_register #(.WIDTH(34)) u_lane_sum (
    .clk     (clk),
    .enable  (!hold && valid[PAIR_SUM]),
    .scan_en (scan_en),
    .d       (lane_sum_next),
    .q       (lane_sum)
  );

  // accumulate both rows of the tone
  logic [35:0] accumulator [2];

  for (genvar r = 0; r < 2; r++) begin : g_accumulator
    gated_register #(.WIDTH(36)) u_accumulator (
      .clk     (clk),
      .enable  (!hold && valid[LANE_SUM] && (tag_row[LANE_SUM] == r)),
      .scan_en (scan_en),
      .d       (tag_row_first[LANE_SUM] ? 36'(lane_sum) : accumulator[r] + 36'(lane_sum)),
      .q       (accumulator[r])
    );
  end

  // round each row power up to units of 16
  logic [31:0] row_power [2];
  logic [31:0] first_power;
  logic        row_done;

  for (genvar r = 0; r < 2; r++) begin : g_round
    assign row_power[r] = accumulator[r][35:4] + 32'(accumulator[r][3:0] != 4'd0);
  end

  assign row_done = !hold && valid[ACCUMULATED] && tag_row_last[ACCUMULATED];

  gated_register #(.WIDTH(32)) u_first_power (
    .clk     (clk),
    .enable  (row_done && !tag_row[ACCUMULATED]),
    .scan_en (scan_en),
    .d       (row_power[0]),
    .q       (first_power)
  );

  // hold the tone's powers until the partition's slot
  logic        waiting;
  logic [2:0]  countdown;
  logic [4:0]  waiting_tone;
  logic [63:0] waiting_data;
  logic        send;

  assign send = !hold && waiting && (countdown == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (row_done && tag_row[ACCUMULATED]) begin
      waiting <= 1'b1;
    end else if (send) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done && tag_row[ACCUMULATED]) begin
      countdown <= part_id;
    end else if (!hold && waiting && (countdown != '0)) begin
      countdown <= countdown - 3'd1;
    end
  end

  gated_register #(.WIDTH(5)) u_waiting_tone (
    .clk     (clk),
    .enable  (row_done && tag_row[ACCUMULATED]),
    .scan_en (scan_en),
    .d       (tag_tone[ACCUMULATED]),
    .q       (waiting_tone)
  );

  gated_register #(.WIDTH(64)) u_waiting_data (
    .clk     (clk),
    .enable  (row_done && tag_row[ACCUMULATED]),
    .scan_en (scan_en),
    .d       ({row_power[1], first_power}),
    .q       (waiting_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pn_valid <= 1'b0;
      pn_part <= '0;
      pn_tone <= '0;
    end else begin
      pn_valid <= send;
      pn_part <= send ? part_id : '0;
      pn_tone <= send ? waiting_tone : '0;
    end
  end

  // Open the gate in the slot and while the word is not zero. A zero word
  // would only be cleared again, so the register matches a plain one with a
  // reset from any start state.
  gated_register #(.WIDTH(64)) u_pn_data (
    .clk     (clk),
    .enable  (send || (pn_data != '0)),
    .scan_en (scan_en),
    .d       ((!rst_n || !send) ? '0 : waiting_data),
    .q       (pn_data)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (row_done && tag_row[ACCUMULATED]) |-> !waiting || send)
    else $error("lane array: tone powers overwritten before their slot");

endmodule
