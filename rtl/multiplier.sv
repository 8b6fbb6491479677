// Two-stage unsigned multiplier, 16 by 16

module multiplier (
  input  logic        clk,
  input  logic        load_partial,
  input  logic        load_product,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic [19:0] partial [4];
  logic [31:0] sum;

  // multiply by each nibble of b
  always_ff @(posedge clk) begin
    if (load_partial) begin
      for (int n = 0; n < 4; n++) begin
        partial[n] <= 20'(a) * 20'(b[4*n +: 4]);
      end
    end
  end

  // add the shifted partial products
  assign sum = 32'(partial[0])
             + (32'(partial[1]) << 4)
             + (32'(partial[2]) << 8)
             + (32'(partial[3]) << 12);

  always_ff @(posedge clk) begin
    if (load_product) begin
      product <= sum;
    end
  end

endmodule
