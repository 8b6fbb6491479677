// Lane: one complex coefficient times a real scale

module lane (
  input  logic        clk,
  input  logic        load_magnitude,
  input  logic        load_partial,
  input  logic        load_product,
  input  logic        load_rounded,
  input  logic        load_square_partial,
  input  logic        load_square,
  input  logic        load_power,
  input  logic [31:0] coefficient,
  input  logic [15:0] scale,
  output logic [31:0] emitted,
  output logic [31:0] power
);

  logic [15:0] real_part;
  logic [15:0] imag_part;
  logic [15:0] real_magnitude;
  logic [15:0] imag_magnitude;
  logic        real_negative;
  logic        imag_negative;
  logic [15:0] lane_scale;
  logic        real_negative_partial;
  logic        imag_negative_partial;
  logic        real_negative_product;
  logic        imag_negative_product;
  logic [31:0] real_product;
  logic [31:0] imag_product;
  logic [15:0] real_truncated;
  logic [15:0] imag_truncated;
  logic [15:0] real_rounded;
  logic [15:0] imag_rounded;
  logic [31:0] real_square;
  logic [31:0] imag_square;

  // take magnitudes, since the rounding is on the magnitude
  assign real_part = coefficient[15:0];
  assign imag_part = coefficient[31:16];

  always_ff @(posedge clk) begin
    if (load_magnitude) begin
      real_negative <= real_part[15];
      imag_negative <= imag_part[15];
      real_magnitude <= real_part[15] ? 16'(-real_part) : real_part;
      imag_magnitude <= imag_part[15] ? 16'(-imag_part) : imag_part;
      lane_scale <= scale;
    end
  end

  // multiply by the scale
  multiplier u_real_scale (
    .clk          (clk),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (real_magnitude),
    .b            (lane_scale),
    .product      (real_product)
  );

  multiplier u_imag_scale (
    .clk          (clk),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (imag_magnitude),
    .b            (lane_scale),
    .product      (imag_product)
  );

  always_ff @(posedge clk) begin
    if (load_partial) begin
      real_negative_partial <= real_negative;
      imag_negative_partial <= imag_negative;
    end
    if (load_product) begin
      real_negative_product <= real_negative_partial;
      imag_negative_product <= imag_negative_partial;
    end
  end

  // truncate toward zero for the emitted value
  assign real_truncated = real_product[30:15];
  assign imag_truncated = imag_product[30:15];
  assign emitted[15:0] = real_negative_product ? 16'(-real_truncated) : real_truncated;
  assign emitted[31:16] = imag_negative_product ? 16'(-imag_truncated) : imag_truncated;

  // round the magnitude away from zero for the measured value
  always_ff @(posedge clk) begin
    if (load_rounded) begin
      real_rounded <= real_product[30:15] + 16'(real_product[14:0] != '0);
      imag_rounded <= imag_product[30:15] + 16'(imag_product[14:0] != '0);
    end
  end

  // square both parts
  multiplier u_real_square (
    .clk          (clk),
    .load_partial (load_square_partial),
    .load_product (load_square),
    .a            (real_rounded),
    .b            (real_rounded),
    .product      (real_square)
  );

  multiplier u_imag_square (
    .clk          (clk),
    .load_partial (load_square_partial),
    .load_product (load_square),
    .a            (imag_rounded),
    .b            (imag_rounded),
    .product      (imag_square)
  );

  always_ff @(posedge clk) begin
    if (load_power) begin
      power <= real_square + imag_square;
    end
  end

endmodule
