// Packet decoder

module packet_decoder
  import scupper_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,
  input  logic                scan_en,
  input  logic                head_valid,
  input  logic [1:0]          head_kind,
  input  logic                head_first,
  input  logic [ROW_BITS-1:0] head_data,
  output logic                head_pop,
  input  logic                update_released,
  input  logic [1:0]          bank_free,
  output logic                bank_claim,
  output logic                claim_bank,
  output logic                mask_write,
  output logic                control_write,
  output logic                seal,
  output logic                seal_bank,
  output logic [5:0]          seal_block,
  output logic                seal_first,
  output logic                ri_valid,
  output logic                ri_drop,
  output logic [3:0]          ri_line,
  output logic [4:0]          ri_tone,
  output logic                ri_bank,
  output logic [ROW_BITS-1:0] ri_data,
  output logic                err_sync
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
    RESTART_NONE,
    RESTART_DRAIN,
    RESTART_SEND
  } restart_state_t;

  restart_state_t restart_state;
  logic           in_symbol;
  logic [3:0]     line;
  logic [4:0]     tone;
  logic [5:0]     block;
  logic           fill_bank;
  logic           bank_claimed;
  logic           seal_wait;
  logic [7:0]     quiet;
  logic           data_clk;

  logic           is_row;
  logic           restart_row;
  logic           stray_row;
  logic           fill_row;
  logic           bank_ready;
  logic           open_for_input;
  logic           row_go;
  logic           resend_go;
  logic           send_row;
  logic           drop_go;
  logic           block_end;
  logic           sync_clear;

  // classify the head of the ingress
  assign is_row = head_kind == KIND_ROW;
  assign restart_row = is_row && in_symbol && head_first;
  assign stray_row = is_row && !in_symbol && !head_first;
  assign fill_row = is_row && !restart_row && !stray_row;
  assign bank_ready = bank_claimed || bank_free[fill_bank];
  assign open_for_input = !seal_wait && restart_state == RESTART_NONE;

  assign head_pop = head_valid && open_for_input && (!fill_row || bank_ready);

  // send rows, the held restart row and the drop marker
  assign row_go = head_pop && fill_row;
  assign resend_go = restart_state == RESTART_SEND && bank_ready;
  assign send_row = row_go || resend_go;
  assign drop_go = restart_state == RESTART_DRAIN && !ri_valid && quiet >= 8'(DROP_WAIT - 1);
  assign block_end = line == 4'd15 && tone == 5'd31;
  assign sync_clear = head_pop && head_kind == KIND_STATUS && head_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ri_valid <= 1'b0;
      ri_drop <= 1'b0;
      mask_write <= 1'b0;
      control_write <= 1'b0;
      seal <= 1'b0;
      bank_claim <= 1'b0;
    end else begin
      ri_valid <= send_row;
      ri_drop <= drop_go;
      mask_write <= head_pop && head_kind == KIND_MASK;
      control_write <= head_pop && head_kind == KIND_CONTROL;
      seal <= send_row && block_end;
      bank_claim <= send_row && !bank_claimed;
    end
  end

  always_ff @(posedge clk) begin
    if (send_row) begin
      ri_line <= line;
      ri_tone <= tone;
      ri_bank <= fill_bank;
      seal_bank <= fill_bank;
      seal_block <= block;
      seal_first <= block == 6'd0;
      claim_bank <= fill_bank;
    end
  end

  // hold every accepted word on the bus register, the restart row included
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ri_data <= head_data;
  end

  // advance the row position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= 4'd0;
      tone <= 5'd0;
      block <= 6'd0;
      fill_bank <= 1'b0;
      bank_claimed <= 1'b0;
      in_symbol <= 1'b0;
    end else if (drop_go) begin
      line <= 4'd0;
      tone <= 5'd0;
      block <= 6'd0;
    end else if (send_row) begin
      line <= line + 4'd1;
      if (line == 4'd15) begin
        tone <= tone + 5'd1;
      end
      if (block_end) begin
        block <= block + 6'd1;
        fill_bank <= !fill_bank;
        bank_claimed <= 1'b0;
        in_symbol <= block != 6'd63;
      end else begin
        bank_claimed <= 1'b1;
        in_symbol <= 1'b1;
      end
    end
  end

  // wait for update 1 to release the row norms after each block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_wait <= 1'b0;
    end else if (send_row && block_end) begin
      seal_wait <= 1'b1;
    end else if (update_released) begin
      seal_wait <= 1'b0;
    end
  end

  // count quiet cycles on the ingress bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 8'd0;
    end else if (ri_valid) begin
      quiet <= 8'd0;
    end else if (quiet != 8'hff) begin
      quiet <= quiet + 8'd1;
    end
  end

  // restart on in_first inside a symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_state <= RESTART_NONE;
    end else begin
      case (restart_state)
        RESTART_NONE: begin
          if (head_pop && restart_row) begin
            restart_state <= RESTART_DRAIN;
          end
        end
        RESTART_DRAIN: begin
          if (drop_go) begin
            restart_state <= RESTART_SEND;
          end
        end
        default: begin
          if (resend_go) begin
            restart_state <= RESTART_NONE;
          end
        end
      endcase
    end
  end

  // flag symbol sync errors until reset or a status packet's clear
  always_ff @(posedge clk) begin
    if (!sync_rst_n || !rst_n) begin
      err_sync <= 1'b0;
    end else if (head_pop && (restart_row || stray_row)) begin
      err_sync <= 1'b1;
    end else if (sync_clear) begin
      err_sync <= 1'b0;
    end
  end

  // check the ingress bus rules
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(ri_drop && ri_valid))
        else $error("drop marker sent with a row");
      assert (!(send_row && !bank_ready))
        else $error("row sent into a bank that is not free");
    end
  end

endmodule
