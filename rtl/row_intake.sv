// Row intake

module row_intake
  import scupper_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [2:0]     part_id,
  input  logic           ri_valid,
  input  logic           ri_drop,
  input  logic [3:0]     ri_line,
  input  logic [4:0]     ri_tone,
  input  logic           ri_bank,
  input  logic [511:0]   ri_data,
  output logic           drop,
  output logic           second_row,
  output logic [4:0]     second_tone,
  output logic           write_valid,
  output logic           write_bank,
  output logic [7:0]     write_address,
  output logic [127:0]   write_data,
  output logic           write_row,
  output logic           write_first,
  output logic           write_last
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

  logic         valid_q;
  logic [3:0]   line_q;
  logic [4:0]   tone_q;
  logic         bank_q;
  logic [511:0] data_q;
  logic         take;
  logic [511:0] row_data [2];
  logic [4:0]   row_tone [2];
  logic         row_bank [2];
  logic [1:0]   pending;
  logic         writing;
  logic         current_row;
  logic         next_row;
  logic [1:0]   word;
  logic [127:0] word_data;

  // capture the ingress bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      drop <= 1'b0;
    end else begin
      valid_q <= ri_valid;
      drop <= ri_drop;
    end
  end

  always_ff @(posedge clk) begin
    line_q <= ri_line;
    tone_q <= ri_tone;
    bank_q <= ri_bank;
  end

  gated_register #(.WIDTH(ROW_BITS)) u_data (
    .clk     (clk),
    .enable  (ri_valid),
    .scan_en (scan_en),
    .d       (ri_data),
    .q       (data_q)
  );

  // keep rows of the own two lines
  assign take = valid_q && (line_q[3:1] == part_id);

  for (genvar h = 0; h < 2; h++) begin : g_row
    gated_register #(.WIDTH(ROW_BITS)) u_row (
      .clk     (clk),
      .enable  (take && (line_q[0] == 1'(h))),
      .scan_en (scan_en),
      .d       (data_q),
      .q       (row_data[h])
    );

    always_ff @(posedge clk) begin
      if (take && (line_q[0] == 1'(h))) begin
        row_tone[h] <= tone_q;
        row_bank[h] <= bank_q;
      end
    end
  end

  // report the second row of a tone to the fill meter
  assign second_row = take && line_q[0];
  assign second_tone = tone_q;

  // pick the row to write, finishing a started row first
  assign next_row = writing ? current_row : !pending[0];

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      pending <= 2'b00;
      writing <= 1'b0;
      word <= 2'd0;
      current_row <= 1'b0;
    end else begin
      if (pending[next_row]) begin
        word <= word + 2'd1;
        writing <= (word != 2'd3);
        current_row <= next_row;
      end
      for (int h = 0; h < 2; h++) begin
        if (take && (line_q[0] == 1'(h))) begin
          pending[h] <= 1'b1;
        end else if (pending[next_row] && (next_row == 1'(h)) && (word == 2'd3)) begin
          pending[h] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    take |-> !(pending[line_q[0]] && !(next_row == line_q[0] && word == 2'd3)))
    else $error("row intake: row buffer %0d taken while still being written", line_q[0]);

  // register one bank word a cycle
  assign word_data = row_data[next_row][WORD_BITS*word +: WORD_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pending[next_row];
    end
  end

  always_ff @(posedge clk) begin
    if (pending[next_row]) begin
      write_bank <= row_bank[next_row];
      write_address <= {row_tone[next_row], next_row, word};
      write_row <= next_row;
      write_first <= (word == 2'd0);
      write_last <= (word == 2'd3);
    end
  end

  gated_register #(.WIDTH(WORD_BITS)) u_write_data (
    .clk     (clk),
    .enable  (pending[next_row]),
    .scan_en (scan_en),
    .d       (word_data),
    .q       (write_data)
  );

endmodule
