// Two-stage square of a signed 16-bit value

module signed_square (
  input  logic        clk,
  input  logic        load_partial,
  input  logic        load_square,
  input  logic [15:0] value,
  output logic [30:0] square
);

  logic signed [20:0] partial [4];
  logic signed [31:0] sum;

  // multiply by each nibble, the top one signed
  always_ff @(posedge clk) begin
    if (load_partial) begin
      for (int n = 0; n < 3; n++) begin
        partial[n] <= 21'($signed(value)) * 21'($signed({1'b0, value[4*n +: 4]}));
      end
      partial[3] <= 21'($signed(value)) * 21'($signed(value[15:12]));
    end
  end

  // add the shifted partial products
  assign sum = 32'(partial[0])
             + (32'(partial[1]) <<< 4)
             + (32'(partial[2]) <<< 8)
             + (32'(partial[3]) <<< 12);

  always_ff @(posedge clk) begin
    if (load_square) begin
      square <= sum[30:0];
    end
  end

endmodule
