// Pass sequencer

module sequencer
  import scupper_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            seal,
  input  logic            seal_bank,
  input  logic            bank_claim,
  input  logic            claim_bank,
  input  logic            fill_ready,
  output logic            fill_take,
  input  logic            pass_power_seen,
  input  logic            engine_idle,
  input  logic            egress_hold,
  input  logic [1:0][1:0] bank_count,
  input  logic [1:0]      bank_first,
  output logic            norm_read,
  output logic [7:0]      norm_read_address,
  output logic            update_bank,
  output logic            update_released,
  output logic            pass_bank,
  output logic            pass_safe,
  output logic [1:0]      bank_free,
  output logic            sq_start,
  output logic            sq_emit,
  output logic            sq_bank,
  output logic            sq_first,
  output logic            sq_hold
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

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_MEASURE,
    PASS_EMIT
  } pass_state_t;

  // An emit pass ends for the sequencer once its bank is free and its last
  // row slot has passed. Pacing of update 1 then stops, and a following emit
  // pass never overlaps the tail of this one, which costs nothing in steady
  // state because update 1 of the next block finishes later.
  localparam int EMIT_FREE = 16 * 31 + EMIT_SCALE_READ_LAST + 5;
  localparam int EMIT_TAIL = EMIT_LATENCY + 16 * 31 + 16;
  localparam int EMIT_READS = EMIT_READ_END > EMIT_FREE ? EMIT_READ_END : EMIT_FREE;
  localparam int EMIT_END = EMIT_READS > EMIT_TAIL ? EMIT_READS : EMIT_TAIL;
  localparam int PACE_OFFSET = EMIT_SCALE_READ_LAST + 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int CYCLE_BITS = 11;
  localparam logic [CYCLE_BITS-1:0] CYCLE_LAST = '1;

  pass_state_t           state;
  logic [CYCLE_BITS-1:0] pass_cycle;
  logic [CYCLE_BITS-1:0] cycle_run;
  logic [1:0]            pass_index;
  logic                  active_bank;
  logic [1:0]            active_last;
  logic [2:0]            settle;

  logic                  next_valid;
  logic                  next_bank;

  logic                  seal_pending;
  logic                  seal_pending_bank;
  logic                  update_active;
  logic [4:0]            update_tone;
  logic [2:0]            update_part;
  logic                  pace_open;

  logic [7:0]            power_words;
  logic [1:0]            power_pass;
  logic [1:0]            power_passes_open;
  logic                  power_pass_done;

  logic                  start_pass;
  logic                  start_emit;
  logic                  end_emit;
  logic                  take_next;
  logic                  update_start;

  // forward the egress hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_hold <= 1'b0;
    end else begin
      sq_hold <= egress_hold;
    end
  end

  // count the pass cycles that are not held
  always_comb begin
    if (sq_hold || pass_cycle == CYCLE_LAST) begin
      cycle_run = pass_cycle;
    end else begin
      cycle_run = pass_cycle + 1'b1;
    end
  end

  // decide pass starts
  always_comb begin
    start_pass = 1'b0;
    start_emit = 1'b0;
    end_emit = 1'b0;
    case (state)
      PASS_WAIT: begin
        start_pass = settle == 3'(SETTLE_CYCLES) && !egress_hold;
        start_emit = active_last == 2'd0;
      end
      PASS_MEASURE: begin
        start_pass = cycle_run >= CYCLE_BITS'(MEASURE_READ_END) && !egress_hold;
        start_emit = pass_index + 2'd1 == active_last;
      end
      PASS_EMIT: begin
        end_emit = cycle_run >= CYCLE_BITS'(EMIT_END);
      end
      default: begin
      end
    endcase
  end

  assign take_next = next_valid && (state == PASS_IDLE || end_emit);

  // run the pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PASS_IDLE;
      pass_index <= 2'd0;
      settle <= 3'd0;
    end else begin
      if (take_next) begin
        state <= PASS_WAIT;
      end else if (end_emit) begin
        state <= PASS_IDLE;
      end else if (start_pass) begin
        state <= start_emit ? PASS_EMIT : PASS_MEASURE;
      end

      if (start_pass) begin
        pass_index <= state == PASS_WAIT ? 2'd0 : pass_index + 2'd1;
      end

      if (state != PASS_WAIT || update_active || !engine_idle) begin
        settle <= 3'd0;
      end else if (settle != 3'(SETTLE_CYCLES)) begin
        settle <= settle + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_cycle <= '0;
    end else begin
      pass_cycle <= start_pass ? '0 : cycle_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      active_last <= 2'd0;
    end else if (take_next) begin
      active_bank <= next_bank;
      active_last <= bank_count[next_bank];
    end
  end

  // drive the pass commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_start <= 1'b0;
    end else begin
      sq_start <= start_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_emit <= 1'b0;
      sq_bank <= 1'b0;
      sq_first <= 1'b0;
    end else begin
      sq_emit <= start_emit;
      sq_bank <= active_bank;
      sq_first <= start_emit && bank_first[active_bank];
    end
  end

  // track banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= 2'b11;
    end else begin
      if (bank_claim) begin
        bank_free[claim_bank] <= 1'b0;
      end
      if (end_emit) begin
        bank_free[active_bank] <= 1'b1;
      end
    end
  end

  // count pass powers to tag their update
  assign power_pass_done = pass_power_seen && power_words == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_words <= 8'd0;
      power_pass <= 2'd0;
      power_passes_open <= 2'd0;
    end else begin
      if (pass_power_seen) begin
        power_words <= power_words + 8'd1;
      end

      if (start_pass && state == PASS_WAIT) begin
        power_pass <= 2'd0;
      end else if (power_pass_done) begin
        power_pass <= power_pass + 2'd1;
      end

      if (start_pass && !start_emit && !power_pass_done) begin
        power_passes_open <= power_passes_open + 2'd1;
      end else if (power_pass_done && !(start_pass && !start_emit)) begin
        power_passes_open <= power_passes_open - 2'd1;
      end
    end
  end

  assign pass_bank = active_bank;
  assign pass_safe = power_pass + 2'd1 == active_last;

  // queue the sealed block for update 1
  assign update_start = seal_pending && fill_ready && !update_active && !next_valid
      && power_passes_open == 2'd0 && (state == PASS_IDLE || state == PASS_EMIT);
  assign fill_take = update_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_pending <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (seal) begin
        seal_pending <= 1'b1;
      end else if (update_start) begin
        seal_pending <= 1'b0;
      end

      if (update_start) begin
        next_valid <= 1'b1;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seal) begin
      seal_pending_bank <= seal_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      next_bank <= seal_pending_bank;
      update_bank <= seal_pending_bank;
    end
  end

  // pace update 1 behind the emit pass reads of each tone
  assign pace_open = state != PASS_EMIT
      || pass_cycle >= {2'd0, update_tone, 4'd0} + CYCLE_BITS'(PACE_OFFSET);

  assign norm_read = update_active && (update_part != 3'd0 || pace_open);
  assign norm_read_address = {update_tone, update_part};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_tone <= 5'd0;
      update_part <= 3'd0;
      update_released <= 1'b0;
    end else begin
      update_released <= norm_read && update_tone == 5'd31 && update_part == 3'd7;
      if (update_start) begin
        update_active <= 1'b1;
        update_tone <= 5'd0;
        update_part <= 3'd0;
      end else if (norm_read) begin
        update_part <= update_part + 3'd1;
        if (update_part == 3'd7) begin
          update_tone <= update_tone + 5'd1;
          update_active <= update_tone != 5'd31;
        end
      end
    end
  end

  // check the schedule
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(start_pass && state == PASS_MEASURE && cycle_run < CYCLE_BITS'(MEASURE_READ_END)))
        else $error("pass started before the running pass finished its reads");
      assert (!(seal && seal_pending))
        else $error("block sealed while an earlier block waits for update 1");
      assert (!(pass_power_seen && power_passes_open == 2'd0))
        else $error("pass power arrived outside a measure pass");
    end
  end

endmodule
