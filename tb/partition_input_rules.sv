// Partition input rules

module partition_input_rules
  import scupper_pkg::*;
#(
  localparam int RULES = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       part_id,
  input  logic             ri_valid,
  input  logic             ri_drop,
  input  logic [3:0]       ri_line,
  input  logic [4:0]       ri_tone,
  input  logic             ri_bank,
  input  logic             sb_valid,
  input  logic [6:0]       sb_addr,
  input  logic             sq_start,
  input  logic             sq_emit,
  input  logic             sq_bank,
  input  logic             sq_hold,
  input  logic             scan_en,
  output logic [RULES-1:0] broken
);

  // rule numbers, as the interface lists them
  localparam int RESET_SHORT = 0;
  localparam int RESET_BUSY = 1;
  localparam int STRAP_CHANGE = 2;
  localparam int SCAN_ON = 3;
  localparam int DROP_WITH_ROW = 4;
  localparam int ROW_ORDER = 5;
  localparam int ROW_SPACING = 6;
  localparam int DROP_EARLY = 7;
  localparam int BROADCAST_GAP = 8;
  localparam int BROADCAST_PACE = 9;
  localparam int START_EARLY = 10;
  localparam int FILL_READ_BANK = 11;
  localparam int START_FILLING_BANK = 12;

  // pass-cycle limits
  localparam int PACE_END = 16 * 31 + EMIT_SCALE_READ_LAST + 4;
  localparam int MEASURE_FREE = MEASURE_READ_END + 4;
  localparam int EMIT_FREE = EMIT_READ_END + 4;
  localparam int PASS_LIMIT = EMIT_FREE > PACE_END ? EMIT_FREE : PACE_END;
  localparam int PASS_BITS = $clog2(PASS_LIMIT + 1);
  localparam int SECOND_GAP = 15;
  localparam int GAP_LIMIT = DROP_WAIT > FILL_LATENCY ? DROP_WAIT : FILL_LATENCY;
  localparam int GAP_BITS = $clog2(GAP_LIMIT + 1);
  localparam int RESET_BITS = $clog2(RESET_MIN_CYCLES + 1);

  typedef logic [PASS_BITS-1:0] pass_count_t;
  typedef logic [GAP_BITS-1:0] gap_t;

  // The initial values only disarm the checker until the first reset, so
  // that it reads the same from a start of zeros, ones or random bits.
  logic                  armed = 1'b0;
  logic                  reset_q = 1'b0;
  logic [RESET_BITS-1:0] reset_cycles = '0;
  logic [2:0]            strap;

  logic                  own_row;
  logic                  reset_first;
  logic                  reset_end;
  logic                  busy;

  assign own_row = ri_valid && (ri_line[3:1] == part_id);
  assign reset_first = !rst_n && !reset_q;
  assign reset_end = rst_n && reset_q;
  assign busy = ri_valid || ri_drop || sb_valid || sq_start || sq_hold;

  // arm at the first reset and keep the strap it saw
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    if (!rst_n) begin
      armed <= 1'b1;
    end
    if (!rst_n && !armed) begin
      strap <= part_id;
    end
  end

  // count the cycles of each reset
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != RESET_BITS'(RESET_MIN_CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  // follow the pairs of own rows
  logic       pair_open;
  logic [4:0] pair_tone;
  logic       pair_bank;
  logic [3:0] second_gap;

  always_ff @(posedge clk) begin
    if (!rst_n || ri_drop) begin
      pair_open <= 1'b0;
    end else if (own_row) begin
      pair_open <= !ri_line[0];
    end
  end

  always_ff @(posedge clk) begin
    if (own_row) begin
      pair_tone <= ri_tone;
      pair_bank <= ri_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_gap <= 4'(SECOND_GAP);
    end else if (own_row && ri_line[0]) begin
      second_gap <= 4'd1;
    end else if (second_gap != 4'(SECOND_GAP)) begin
      second_gap <= second_gap + 4'd1;
    end
  end

  // count quiet cycles on the ingress bus
  gap_t valid_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_gap <= gap_t'(DROP_WAIT);
    end else if (ri_valid) begin
      valid_gap <= gap_t'(1);
    end else if (valid_gap != gap_t'(DROP_WAIT)) begin
      valid_gap <= valid_gap + 1'b1;
    end
  end

  // count cycles since the last own row into each bank
  gap_t fill_gap [2];
  gap_t fill_gap_now [2];

  for (genvar b = 0; b < 2; b++) begin : g_fill
    assign fill_gap_now[b] = (own_row && ri_bank == 1'(b)) ? '0 : fill_gap[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_gap[b] <= gap_t'(FILL_LATENCY);
      end else if (fill_gap_now[b] != gap_t'(FILL_LATENCY)) begin
        fill_gap[b] <= fill_gap_now[b] + 1'b1;
      end
    end
  end

  // Count pass cycles from each start. A held cycle carries the number of
  // the next pass cycle, so a start or word in it counts as one in that cycle.
  logic        broadcast_q;
  logic        pass_emit;
  pass_count_t pass_count;
  pass_count_t pass_now;
  pass_count_t pace_count;
  pass_count_t pace_now;
  logic        start_emit;

  assign start_emit = sq_start && sq_emit;
  assign pass_now = sq_start ? '0 : pass_count;
  assign pace_now = start_emit ? '0 : pace_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_q <= 1'b0;
    end else begin
      broadcast_q <= sb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= pass_count_t'(PASS_LIMIT);
      pace_count <= pass_count_t'(PASS_LIMIT);
    end else begin
      pass_count <= (pass_now == pass_count_t'(PASS_LIMIT)) ? pass_now : pass_now + pass_count_t'(!sq_hold);
      pace_count <= (pace_now == pass_count_t'(PASS_LIMIT)) ? pace_now : pace_now + pass_count_t'(!sq_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_emit <= 1'b0;
    end else if (sq_start) begin
      pass_emit <= sq_emit;
    end
  end

  // track the reads of each bank
  pass_count_t bank_count [2];
  pass_count_t bank_now [2];
  logic        bank_emit [2];
  logic        bank_emit_now [2];
  logic [1:0]  bank_reading;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_now[b] = (sq_start && sq_bank == 1'(b)) ? '0 : bank_count[b];
    assign bank_emit_now[b] = (sq_start && sq_bank == 1'(b)) ? sq_emit : bank_emit[b];
    assign bank_reading[b] = bank_now[b] < (bank_emit_now[b] ? pass_count_t'(EMIT_FREE) : pass_count_t'(MEASURE_FREE));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_count[b] <= pass_count_t'(PASS_LIMIT);
      end else if (bank_now[b] != pass_count_t'(PASS_LIMIT)) begin
        bank_count[b] <= bank_now[b] + pass_count_t'(!sq_hold);
      end else begin
        bank_count[b] <= bank_now[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_emit[b] <= 1'b0;
      end else begin
        bank_emit[b] <= bank_emit_now[b];
      end
    end
  end

  // flag each rule
  logic [RULES-1:0] check;

  always_comb begin
    check = '0;
    check[RESET_SHORT] = reset_end && (reset_cycles < RESET_BITS'(RESET_MIN_CYCLES));
    check[RESET_BUSY] = ((!rst_n && !reset_first) || reset_end) && busy;
    check[STRAP_CHANGE] = part_id != strap;
    check[SCAN_ON] = scan_en;
    check[DROP_WITH_ROW] = ri_drop && ri_valid;
    check[ROW_ORDER] = own_row && (ri_line[0]
        ? !(pair_open && ri_tone == pair_tone && ri_bank == pair_bank)
        : pair_open);
    check[ROW_SPACING] = own_row && (second_gap < 4'(SECOND_GAP));
    check[DROP_EARLY] = ri_drop && (valid_gap < gap_t'(DROP_WAIT));
    check[BROADCAST_GAP] = sb_valid && broadcast_q;
    check[BROADCAST_PACE] = sb_valid
        && (32'(pace_now) >= 16 * 32'(sb_addr[6:2]))
        && (32'(pace_now) < 16 * 32'(sb_addr[6:2]) + EMIT_SCALE_READ_LAST + 4);
    check[START_EARLY] = sq_start
        && (pass_count < (pass_emit ? pass_count_t'(EMIT_READ_END) : pass_count_t'(MEASURE_READ_END)));
    check[FILL_READ_BANK] = own_row && bank_reading[ri_bank];
    check[START_FILLING_BANK] = sq_start && (fill_gap_now[sq_bank] < gap_t'(FILL_LATENCY));
  end

  assign broken = armed ? check : '0;

endmodule
