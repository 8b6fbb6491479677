// Unknown-state check after reset

module xprop_tb;

  import scupper_pkg::*;

  localparam int RUN_CYCLES = 4000;

  real period_ns = 0.941;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [1:0] in_kind;
  logic in_first;
  logic [ROW_BITS-1:0] in_data;
  logic out_valid;
  logic out_ready;
  logic out_first;
  logic [ROW_BITS-1:0] out_data;
  logic err_sync;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  int cycle;
  int errors;
  int rows_out;
  logic [11:0] row_count;
  logic checking;

  scupper dut (.*);

  // run the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every input but the reset starts unknown, so that only the reset can
  // bring the control outputs to known values.
  initial begin
    cycle = 0;
    errors = 0;
    rows_out = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'bx;
    in_kind = 2'bxx;
    in_first = 1'bx;
    in_data = 'x;
    out_ready = 1'bx;
    scan_en = 1'b0;
    scan_in = 8'h00;

    // hold reset for its minimum length
    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b0;
    out_ready = 1'b1;
    checking = 1'b1;
    $display("xprop_tb: reset released after %0d cycles", RESET_MIN_CYCLES);

    // send one symbol start and a stream of rows
    row_count = '0;
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_kind = KIND_ROW;
      in_first = row_count == 0;
      in_data = {16{16'(row_count), 16'(row_count ^ 12'h5a5)}};
      if (in_ready) begin
        row_count = row_count + 12'd1;
      end
    end

    $display("xprop_tb: %0d rows sent, %0d rows out, %0d cycles", row_count, rows_out, cycle);
    if (errors == 0 && rows_out > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL xprop: %0d unknown outputs, %0d rows out", errors, rows_out);
    end
    $finish;
  end

  // check the control outputs at every edge once reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown({in_ready, out_valid, err_sync, scan_out})) begin
        errors <= errors + 1;
        $error("xprop_tb: unknown control output at cycle %0d: in_ready %b out_valid %b err_sync %b",
          cycle, in_ready, out_valid, err_sync);
      end
      if (out_valid === 1'b1 && $isunknown({out_first, out_data})) begin
        errors <= errors + 1;
        $error("xprop_tb: unknown row data at cycle %0d", cycle);
      end
      if (out_valid === 1'b1) begin
        rows_out <= rows_out + 1;
      end
    end
  end

endmodule
