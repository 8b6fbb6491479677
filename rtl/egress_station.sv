// Egress station

module egress_station
  import scupper_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             sync_rst_n,
  input  logic                             scan_en,
  input  logic [PARTS-1:0]                 ro_valid,
  input  logic [PARTS-1:0]                 ro_first,
  input  logic [PARTS-1:0][ROW_BITS-1:0]   ro_data,
  output logic                             hold,
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic                             out_first,
  output logic [ROW_BITS-1:0]              out_data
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

  // Up to four rows still arrive after the level is reached, one for each
  // register in the loop (hold, sq_hold, the partition's input register and
  // its row output register). Holding at two entries fills six at most.
  localparam int HOLD_LEVEL = 2;
  localparam int ROUND_TRIP = 4;
  localparam int DEPTH = HOLD_LEVEL + ROUND_TRIP;
  localparam int INDEX_BITS = 3;
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(DEPTH - 1);

  logic                              row_valid;
  logic                              row_first;
  logic [ROW_BITS-1:0]               row_data;
  logic [DEPTH-1:0]                  entry_first;
  logic [DEPTH-1:0][ROW_BITS-1:0]    entry_data;
  logic [INDEX_BITS-1:0]             write_index;
  logic [INDEX_BITS-1:0]             read_index;
  logic [INDEX_BITS-1:0]             count;
  logic [INDEX_BITS-1:0]             count_next;
  logic                              pop;
  logic                              out_clk;
  logic [ROW_BITS-1:0]               merged_data;
  logic                              head_first;
  logic [ROW_BITS-1:0]               head_data;

  // merge the partitions' row buses
  always_comb begin
    merged_data = '0;
    for (int part = 0; part < PARTS; part++) begin
      merged_data = merged_data | ro_data[part];
    end
  end

  // capture the merged bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= |ro_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_first <= |ro_first;
    row_data <= merged_data;
  end

  // write the FIFO
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic                first_q;
    logic [ROW_BITS-1:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (row_valid && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first_q <= row_first;
      data_q <= row_data;
    end

    assign entry_first[entry] = first_q;
    assign entry_data[entry] = data_q;
  end

  // select the oldest row
  always_comb begin
    head_first = 1'b0;
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_BITS'(entry)) begin
        head_first = entry_first[entry];
        head_data = entry_data[entry];
      end
    end
  end

  // move the oldest row to the output register
  assign pop = count != '0 && (!out_valid || out_ready);
  assign count_next = count + INDEX_BITS'(row_valid) - INDEX_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      hold <= 1'b0;
    end else begin
      if (row_valid) begin
        write_index <= write_index == INDEX_LAST ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == INDEX_LAST ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      hold <= count_next >= INDEX_BITS'(HOLD_LEVEL);
    end
  end

  // drive the output register
  always_ff @(posedge clk) begin
    if (!sync_rst_n || !rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
      out_first <= head_first;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_data;
  end

  // check sources and room
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(ro_valid))
        else $error("two partitions drove the egress bus in one cycle");
      assert (!(row_valid && count == INDEX_BITS'(DEPTH) && !pop))
        else $error("egress FIFO overflow");
    end
  end

endmodule
