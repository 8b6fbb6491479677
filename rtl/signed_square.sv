// Two-stage square of a signed 16-bit value

module signed_square (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_partial,
  input  logic        load_square,
  input  logic [15:0] value,
  output logic [30:0] square
);

  logic [3:0][20:0]   partial_next;
  logic [3:0][20:0]   partial;
  logic signed [31:0] sum;

  // multiply by each nibble, the top one signed
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      partial_next[n] = 21'($signed(value)) * 21'($signed({1'b0, value[4*n +: 4]}));
    end
    partial_next[3] = 21'($signed(value)) * 21'($signed(value[15:12]));
  end

  gated_register #(.WIDTH(84)) u_partial (
    .clk     (clk),
    .enable  (load_partial),
    .scan_en (scan_en),
    .d       (partial_next),
    .q       (partial)
  );

  // add the shifted partial products, each signed
  assign sum = 32'($signed(partial[0]))
             + (32'($signed(partial[1])) <<< 4)
             + (32'($signed(partial[2])) <<< 8)
             + (32'($signed(partial[3])) <<< 12);

  gated_register #(.WIDTH(31)) u_square (
    .clk     (clk),
    .enable  (load_square),
    .scan_en (scan_en),
    .d       (sum[30:0]),
    .q       (square)
  );

endmodule
