// Scale update engine

module update_engine
  import scupper_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             feed_valid,
  input  logic [1:0][31:0] feed_power,
  input  logic [1:0][15:0] feed_amplitude,
  input  logic [4:0]       feed_tone,
  input  logic [2:0]       feed_part,
  input  logic             feed_safe,
  input  logic             feed_first,
  output logic             scale_read,
  output logic [6:0]       scale_read_address,
  input  logic [63:0]      scale_read_data,
  output logic             result_valid,
  output logic [6:0]       result_address,
  output logic [63:0]      result_data,
  output logic             busy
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

  localparam int ROOT_LATENCY = 8;
  localparam logic [15:0] UNITY = 16'(SCALE_ONE);

  // input stage
  logic             valid_0;
  logic [1:0][31:0] power_0;
  logic [1:0][15:0] amplitude_0;
  logic [4:0]       tone_0;
  logic [2:0]       part_0;
  logic             safe_0;
  logic             first_0;

  // tags beside the root pipeline
  logic [ROOT_LATENCY-1:0]             tag_valid;
  logic [ROOT_LATENCY-1:0][1:0][15:0]  tag_amplitude;
  logic [ROOT_LATENCY-1:0][4:0]        tag_tone;
  logic [ROOT_LATENCY-1:0][2:0]        tag_part;
  logic [ROOT_LATENCY-1:0]             tag_safe;
  logic [ROOT_LATENCY-1:0]             tag_first;

  logic [1:0]       root_valid;
  logic [1:0][16:0] root;
  logic [1:0][3:0]  root_shift;
  logic [1:0]       root_zero;

  // mask product stage
  logic             valid_product;
  logic [1:0][23:0] low_product;
  logic [1:0][24:0] high_product;
  logic [1:0][3:0]  shift_product;
  logic [1:0]       zero_product;
  logic [4:0]       tone_product;
  logic [2:0]       part_product;
  logic             safe_product;
  logic             first_product;

  // ratio stage
  logic             valid_final;
  logic [1:0][15:0] ratio_final;
  logic [4:0]       tone_final;
  logic [2:0]       part_final;
  logic             safe_final;
  logic             first_final;

  logic [1:0][32:0] product;
  logic [1:0][32:0] scaled;
  logic [1:0][23:0] product_low;
  logic [1:0][24:0] product_high;
  logic [1:0][15:0] ratio;

  // tone collector
  logic [15:0][15:0] ratio_buffer;
  logic [3:0][63:0]  old_words;
  logic              read_pending;
  logic [1:0]        read_word;
  logic [15:0]       running_min;
  logic [15:0]       pair_min;
  logic [15:0]       tone_min;

  // tone output
  logic        out_active;
  logic [2:0]  out_step;
  logic [4:0]  out_tone;
  logic        out_safe;
  logic        out_first;
  logic [15:0] out_min;
  logic [1:0][15:0] old_scale;
  logic [1:0][15:0] factor;
  logic             partial_valid;
  logic [2:0]       partial_step;
  logic [4:0]       partial_tone;
  logic [1:0][23:0] partial_low;
  logic [1:0][23:0] partial_high;
  logic [1:0][31:0] new_product;
  logic [1:0][15:0] new_scale;
  logic [31:0]      low_half;

  // gated clocks
  logic                    feed_clk;
  logic [ROOT_LATENCY-1:0] tag_load;
  logic                    product_clk;
  logic                    final_clk;
  logic [7:0]              part_clk;
  logic                    partial_clk;
  logic                    result_clk;

  // register the feed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= feed_valid;
    end
  end

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    power_0 <= feed_power;
    amplitude_0 <= feed_amplitude;
    tone_0 <= feed_tone;
    part_0 <= feed_part;
    safe_0 <= feed_safe;
    first_0 <= feed_first;
  end

  // two root lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    inverse_sqrt u_root (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (valid_0),
      .in_power  (power_0[lane]),
      .out_valid (root_valid[lane]),
      .out_root  (root[lane]),
      .out_shift (root_shift[lane]),
      .out_zero  (root_zero[lane])
    );
  end

  // delay the tags with the roots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[ROOT_LATENCY-2:0], valid_0};
    end
  end

  // gate each tag stage on the valid bit that it takes
  assign tag_load = {tag_valid[ROOT_LATENCY-2:0], valid_0};

  for (genvar stage = 0; stage < ROOT_LATENCY; stage++) begin : g_tag
    logic             tag_clk;
    logic [1:0][15:0] amplitude_q;
    logic [4:0]       tone_q;
    logic [2:0]       part_q;
    logic             safe_q;
    logic             first_q;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    if (stage == 0) begin : g_head
      always_ff @(posedge tag_clk) begin
        amplitude_q <= amplitude_0;
        tone_q <= tone_0;
        part_q <= part_0;
        safe_q <= safe_0;
        first_q <= first_0;
      end
    end else begin : g_shift
      always_ff @(posedge tag_clk) begin
        amplitude_q <= tag_amplitude[stage-1];
        tone_q <= tag_tone[stage-1];
        part_q <= tag_part[stage-1];
        safe_q <= tag_safe[stage-1];
        first_q <= tag_first[stage-1];
      end
    end

    assign tag_amplitude[stage] = amplitude_q;
    assign tag_tone[stage] = tone_q;
    assign tag_part[stage] = part_q;
    assign tag_safe[stage] = safe_q;
    assign tag_first[stage] = first_q;
  end

  // multiply by the mask amplitude, in two halves of the root
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      product_low[lane] = tag_amplitude[ROOT_LATENCY-1][lane] * root[lane][7:0];
      product_high[lane] = tag_amplitude[ROOT_LATENCY-1][lane] * root[lane][16:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= tag_valid[ROOT_LATENCY-1];
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tag_valid[ROOT_LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    low_product <= product_low;
    high_product <= product_high;
    shift_product <= root_shift;
    zero_product <= root_zero;
    tone_product <= tag_tone[ROOT_LATENCY-1];
    part_product <= tag_part[ROOT_LATENCY-1];
    safe_product <= tag_safe[ROOT_LATENCY-1];
    first_product <= tag_first[ROOT_LATENCY-1];
  end

  // sum the halves, shift back by the exponent and cap at one
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      product[lane] = {high_product[lane], 8'd0} + 33'(low_product[lane]);
      scaled[lane] = product[lane] >> (5'd18 - {1'b0, shift_product[lane]});
      if (zero_product[lane] || scaled[lane] > 33'(SCALE_ONE)) begin
        ratio[lane] = UNITY;
      end else begin
        ratio[lane] = scaled[lane][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_final <= 1'b0;
    end else begin
      valid_final <= valid_product;
    end
  end

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    ratio_final <= ratio;
    tone_final <= tone_product;
    part_final <= part_product;
    safe_final <= safe_product;
    first_final <= first_product;
  end

  // read the old scales on even parts
  assign scale_read = valid_final && !first_final && !part_final[0];
  assign scale_read_address = {tone_final, part_final[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= scale_read;
    end
  end

  gated_register #(.WIDTH(2)) u_read_word (
    .clk     (clk),
    .enable  (scale_read),
    .scan_en (scan_en),
    .d       (part_final[2:1]),
    .q       (read_word)
  );

  // capture the old word straight from the macro
  for (genvar word = 0; word < 4; word++) begin : g_old_word
    gated_register #(.WIDTH(64)) u_word (
      .clk     (clk),
      .enable  (read_pending && read_word == 2'(word)),
      .scan_en (scan_en),
      .d       (scale_read_data),
      .q       (old_words[word])
    );
  end

  // The ratio and old-word buffers hold a single tone. The next tone can
  // overwrite a part's entries at the end of the last cycle in which the output
  // reads them and no earlier, because the output starts right after the last
  // part and steps through the parts in order, one a cycle.

  // collect the ratios and their minimum
  assign pair_min = ratio_final[1] < ratio_final[0] ? ratio_final[1] : ratio_final[0];
  assign tone_min = (part_final == 3'd0 || running_min > pair_min) ? pair_min : running_min;

  for (genvar part = 0; part < 8; part++) begin : g_part
    logic [1:0][15:0] ratio_q;

    clock_gate u_part_gate (
      .clk         (clk),
      .enable      (valid_final && part_final == 3'(part)),
      .test_enable (scan_en),
      .gated_clk   (part_clk[part])
    );

    always_ff @(posedge part_clk[part]) begin
      ratio_q <= ratio_final;
    end

    assign ratio_buffer[2*part +: 2] = ratio_q;
  end

  gated_register #(.WIDTH(16)) u_running_min (
    .clk     (clk),
    .enable  (valid_final),
    .scan_en (scan_en),
    .d       (tone_min),
    .q       (running_min)
  );

  // start the tone output after its last part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_step <= 3'd0;
    end else if (valid_final && part_final == 3'd7) begin
      out_active <= 1'b1;
      out_step <= 3'd0;
    end else if (out_active) begin
      out_active <= out_step != 3'd7;
      out_step <= out_step + 3'd1;
    end
  end

  // The last part's gate also loads the tone's output registers.
  always_ff @(posedge part_clk[7]) begin
    out_tone <= tone_final;
    out_safe <= safe_final;
    out_first <= first_final;
    out_min <= tone_min;
  end

  // scale two columns a cycle, the products split on the factor's bytes
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (out_first) begin
        old_scale[half] = UNITY;
      end else begin
        old_scale[half] = old_words[out_step[2:1]][32*out_step[0]+16*half +: 16];
      end
      if (out_safe) begin
        factor[half] = out_min;
      end else begin
        factor[half] = ratio_buffer[{out_step, 1'b0} + 4'(half)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= out_active;
    end
  end

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (out_active),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_step <= out_step;
    partial_tone <= out_tone;
    for (int half = 0; half < 2; half++) begin
      partial_low[half] <= old_scale[half] * factor[half][7:0];
      partial_high[half] <= old_scale[half] * factor[half][15:8];
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      new_product[half] = {partial_high[half], 8'd0} + 32'(partial_low[half]);
      new_scale[half] = new_product[half][30:15];
    end
  end

  gated_register #(.WIDTH(32)) u_low_half (
    .clk     (clk),
    .enable  (partial_valid && !partial_step[0]),
    .scan_en (scan_en),
    .d       (new_scale),
    .q       (low_half)
  );

  // emit a word every second step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= partial_valid && partial_step[0];
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (partial_valid && partial_step[0]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_address <= {partial_tone, partial_step[2:1]};
    result_data <= {new_scale, low_half};
  end

  // follow the part order for the checks
  logic [2:0] next_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_part <= 3'd0;
    end else if (feed_valid) begin
      next_part <= feed_part + 3'd1;
    end
  end

  // check the lanes and the order of parts
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (root_valid == {2{tag_valid[ROOT_LATENCY-1]}})
        else $error("root lanes out of step with their tags");
      assert (!feed_valid || feed_part == next_part)
        else $error("engine fed part %0d where part %0d was due", feed_part, next_part);
    end
  end

  assign busy = valid_0 || (|tag_valid) || valid_product || valid_final || read_pending || out_active || partial_valid || result_valid;

endmodule
