// Egress FIFO checks

module egress_checks
  import scupper_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int LEVEL_BITS = 3
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic                           sync_rst_n,
  input logic [PARTS-1:0]               ro_valid,
  input logic [PARTS-1:0]               ro_first,
  input logic [PARTS-1:0][ROW_BITS-1:0] ro_data,
  input logic                           out_valid,
  input logic                           out_ready,
  input logic                           out_first,
  input logic [ROW_BITS-1:0]            out_data,
  input logic [LEVEL_BITS-1:0]          level
);

  typedef struct {
    logic                first;
    logic [ROW_BITS-1:0] data;
  } row_t;

  // rows taken from ro_* that have not yet left on out_*
  row_t held[$];
  logic captured;
  logic armed = 1'b0;
  longint unsigned cycle = 0;
  longint unsigned rows_in;
  longint unsigned rows_out;
  longint unsigned checked = 0;
  int peak = 0;

  // A failure is reported once, and the checks wait for the next reset.
  function automatic void fail(string message);
    $display("BENCH FAIL egress: cycle %0d: %s", cycle, message);
    $error("%s", message);
    armed = 1'b0;
  endfunction

  always @(posedge clk) begin
    row_t row;
    int fifo_level;
    int next_level;
    logic pop;

    cycle++;

    // clear the model in reset
    if (rst_n !== 1'b1 || sync_rst_n !== 1'b1) begin
      held.delete();
      captured = 1'b0;
      rows_in = 0;
      rows_out = 0;
      if (rst_n === 1'b0) begin
        armed = 1'b1;
      end
    end else if (armed) begin
      if ($isunknown(ro_valid) || $isunknown(out_valid) || $isunknown(out_ready) || $isunknown(level)) begin
        fail($sformatf("unknown control bits: ro_valid %b out_valid %b out_ready %b level %b", ro_valid, out_valid,
                       out_ready, level));
      end else begin

        // rows held = capture flop + FIFO + output register
        fifo_level = held.size() - int'(captured) - int'(out_valid);
        if (fifo_level > peak) begin
          peak = fifo_level;
        end
        if (fifo_level != int'(level)) begin
          fail($sformatf("%0d rows in and %0d out leave %0d in the FIFO, but its level is %0d", rows_in, rows_out,
                         fifo_level, level));
        end else if (fifo_level < 0 || fifo_level > DEPTH) begin
          fail($sformatf("egress FIFO level %0d outside 0 to %0d", fifo_level, DEPTH));
        end

        // write and read of this edge
        pop = fifo_level > 0 && (!out_valid || out_ready);
        next_level = fifo_level + int'(captured) - int'(pop);
        if (armed && captured && next_level > DEPTH) begin
          fail($sformatf("row written into a full egress FIFO (%0d entries)", DEPTH));
        end

        // every row leaves in order and unchanged
        if (armed && out_valid && out_ready) begin
          if (held.size() == 0) begin
            fail("row left on out_* that was never taken from ro_*");
          end else begin
            row = held.pop_front();
            rows_out++;
            checked++;
            if (out_first !== row.first || out_data !== row.data) begin
              fail($sformatf("row %0d left changed or out of order: out_first %b, expected %b", rows_out, out_first,
                             row.first));
            end
          end
        end
      end

      // take the OR-merged row bus
      captured = |ro_valid;
      if (captured) begin
        row.first = |ro_first;
        row.data = '0;
        for (int part = 0; part < PARTS; part++) begin
          row.data = row.data | ro_data[part];
        end
        held.push_back(row);
        rows_in++;
      end
    end
  end

  // summary, which the run's make target requires
  final begin
    $display("egress checks: %0d rows checked out of the station, at most %0d of %0d FIFO entries held", checked, peak,
             DEPTH);
  end

endmodule

bind egress_station egress_checks #(
  .DEPTH      (DEPTH),
  .LEVEL_BITS (INDEX_BITS)
) u_egress_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .sync_rst_n (sync_rst_n),
  .ro_valid   (ro_valid),
  .ro_first   (ro_first),
  .ro_data    (ro_data),
  .out_valid  (out_valid),
  .out_ready  (out_ready),
  .out_first  (out_first),
  .out_data   (out_data),
  .level      (count)
);
