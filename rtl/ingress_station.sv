// Ingress station

module ingress_station
  import scupper_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,
  input  logic                scan_en,
  input  logic                open,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [1:0]          in_kind,
  input  logic                in_first,
  input  logic [ROW_BITS-1:0] in_data,
  output logic                head_valid,
  output logic [1:0]          head_kind,
  output logic                head_first,
  output logic [ROW_BITS-1:0] head_data,
  input  logic                head_pop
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

  logic                skid_valid;
  logic [1:0]          skid_kind;
  logic                skid_first;
  logic [ROW_BITS-1:0] skid_data;
  logic                take;
  logic                head_free;
  logic                head_load;
  logic                skid_load;
  logic                skid_valid_next;
  logic                head_clk;
  logic                skid_clk;

  // steer the transfer into the head or the skid register
  assign take = in_valid && in_ready;
  assign head_free = !head_valid || head_pop;
  assign head_load = head_free && (skid_valid || take);
  assign skid_load = take && !head_free;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // keep in_ready low from the first reset cycle until the mask fill ends
  always_ff @(posedge clk) begin
    if (!sync_rst_n || !rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open && !skid_valid_next;
    end
  end

  // load the head
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  // reset the head's tags, which choose the decoder's action
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_kind <= KIND_ROW;
      head_first <= 1'b0;
    end else if (head_load) begin
      head_kind <= skid_valid ? skid_kind : in_kind;
      head_first <= skid_valid ? skid_first : in_first;
    end
  end

  // load the skid
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_kind <= in_kind;
    skid_first <= in_first;
    skid_data <= in_data;
  end

  // check the skid
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(take && skid_valid))
        else $error("transfer taken while the skid register is full");
    end
  end

endmodule
