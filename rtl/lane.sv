// Lane: one complex coefficient times a real scale

module lane (
  input  logic        clk,
  input  logic        scan_en,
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

  // keep the sign bits on the free clock, since a clock gate draws more than two flops
  always_ff @(posedge clk) begin
    if (load_magnitude) begin
      real_negative <= real_part[15];
      imag_negative <= imag_part[15];
    end
  end

  gated_register #(.WIDTH(16)) u_real_magnitude (
    .clk     (clk),
    .enable  (load_magnitude),
    .scan_en (scan_en),
    .d       (real_part[15] ? 16'(-real_part) : real_part),
    .q       (real_magnitude)
  );

  gated_register #(.WIDTH(16)) u_imag_magnitude (
    .clk     (clk),
    .enable  (load_magnitude),
    .scan_en (scan_en),
    .d       (imag_part[15] ? 16'(-imag_part) : imag_part),
    .q       (imag_magnitude)
  );

  gated_register #(.WIDTH(16)) u_lane_scale (
    .clk     (clk),
    .enable  (load_magnitude),
    .scan_en (scan_en),
    .d       (scale),
    .q       (lane_scale)
  );

  // multiply by the scale
  multiplier u_real_scale (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (real_magnitude),
    .b            (lane_scale),
    .product      (real_product)
  );

  multiplier u_imag_scale (
    .clk          (clk),
    .scan_en      (scan_en),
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
  gated_register #(.WIDTH(16)) u_real_rounded (
    .clk     (clk),
    .enable  (load_rounded),
    .scan_en (scan_en),
    .d       (real_product[30:15] + 16'(real_product[14:0] != '0)),
    .q       (real_rounded)
  );

  gated_register #(.WIDTH(16)) u_imag_rounded (
    .clk     (clk),
    .enable  (load_rounded),
    .scan_en (scan_en),
    .d       (imag_product[30:15] + 16'(imag_product[14:0] != '0)),
    .q       (imag_rounded)
  );

  // square both parts
  multiplier u_real_square (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_square_partial),
    .load_product (load_square),
    .a            (real_rounded),
    .b            (real_rounded),
    .product      (real_square)
  );

  multiplier u_imag_square (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_square_partial),
    .load_product (load_square),
    .a            (imag_rounded),
    .b            (imag_rounded),
    .product      (imag_square)
  );

  gated_register #(.WIDTH(32)) u_power (
    .clk     (clk),
    .enable  (load_power),
    .scan_en (scan_en),
    .d       (real_square + imag_square),
    .q       (power)
  );

endmodule
