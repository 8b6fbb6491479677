// Row output

module row_output
  import scupper_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          part_id,
  input  logic                hold,
  input  logic                emit_valid,
  input  logic                emit_first,
  input  logic                emit_row,
  input  logic                emit_tone_last,
  input  logic [32*LANES-1:0] emit_data,
  output logic                ro_valid,
  output logic                ro_first,
  output logic [511:0]        ro_data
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

  localparam int PIECE_BITS = 32 * LANES;

  // two-row emit buffer; the words of a row come in column order, so each row shifts them in
  logic [ROW_BITS-1:0] row_data [2];

  for (genvar r = 0; r < 2; r++) begin : g_row
    gated_register #(.WIDTH(ROW_BITS)) u_row (
      .clk     (clk),
      .enable  (emit_valid && (emit_row == 1'(r))),
      .scan_en (scan_en),
      .d       ({emit_data, row_data[r][ROW_BITS-1:PIECE_BITS]}),
      .q       (row_data[r])
    );
  end

  // send both rows in the two cycles after the last word
  logic send_first_row;
  logic send_second_row;
  logic first_tone;
  logic sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_first_row <= 1'b0;
      send_second_row <= 1'b0;
    end else if (emit_valid && emit_tone_last) begin
      send_first_row <= 1'b1;
      send_second_row <= 1'b0;
    end else if (!hold) begin
      send_first_row <= 1'b0;
      send_second_row <= send_first_row;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid && emit_tone_last) begin
      first_tone <= emit_first;
    end
  end

  assign sending = !hold && (send_first_row || send_second_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_first <= 1'b0;
    end else begin
      ro_valid <= sending;
      ro_first <= !hold && send_first_row && first_tone && (part_id == '0);
    end
  end

  // clear the row bus in reset and after each row, since it has no reset of its own
  gated_register #(.WIDTH(ROW_BITS)) u_data (
    .clk     (clk),
    .enable  (sending || ro_valid || !rst_n),
    .scan_en (scan_en),
    .d       ((!rst_n || !sending) ? '0 : send_first_row ? row_data[0] : row_data[1]),
    .q       (ro_data)
  );

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (emit_valid && emit_tone_last) |-> !(send_first_row || send_second_row))
    else $error("row output: rows of a tone overwritten before their slot");

endmodule
