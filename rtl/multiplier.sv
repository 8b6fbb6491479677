// Two-stage unsigned multiplier, 16 by 16

module multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_partial,
  input  logic        load_product,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic [3:0][19:0] partial_next;
  logic [3:0][19:0] partial;
  logic [31:0]      sum;

  // multiply by each nibble of b
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      partial_next[n] = 20'(a) * 20'(b[4*n +: 4]);
    end
  end

  gated_register #(.WIDTH(80)) u_partial (
    .clk     (clk),
    .enable  (load_partial),
    .scan_en (scan_en),
    .d       (partial_next),
    .q       (partial)
  );

  // add the shifted partial products
  assign sum = 32'(partial[0])
             + (32'(partial[1]) << 4)
             + (32'(partial[2]) << 8)
             + (32'(partial[3]) << 12);

  gated_register #(.WIDTH(32)) u_product (
    .clk     (clk),
    .enable  (load_product),
    .scan_en (scan_en),
    .d       (sum),
    .q       (product)
  );

endmodule
