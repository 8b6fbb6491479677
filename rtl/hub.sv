// Spine hub

module hub
  import scupper_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  output logic                           open,
  input  logic                           mask_write,
  input  logic                           control_write,
  input  logic                           seal,
  input  logic                           seal_bank,
  input  logic [5:0]                     seal_block,
  input  logic                           seal_first,
  input  logic                           bank_claim,
  input  logic                           claim_bank,
  input  logic                           ri_drop,
  input  logic [ROW_BITS-1:0]            ri_data,
  output logic                           update_released,
  output logic [1:0]                     bank_free,
  input  logic [PARTS-1:0]               fn_valid,
  input  logic [PARTS-1:0][2:0]          fn_part,
  input  logic [PARTS-1:0][4:0]          fn_tone,
  input  logic [PARTS-1:0][63:0]         fn_data,
  input  logic [PARTS-1:0]               pn_valid,
  input  logic [PARTS-1:0][2:0]          pn_part,
  input  logic [PARTS-1:0][4:0]          pn_tone,
  input  logic [PARTS-1:0][63:0]         pn_data,
  output logic                           sb_valid,
  output logic [6:0]                     sb_addr,
  output logic [63:0]                    sb_data,
  output logic                           sq_start,
  output logic                           sq_emit,
  output logic                           sq_bank,
  output logic                           sq_first,
  output logic                           sq_hold,
  input  logic                           egress_hold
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

  localparam int BLOCK_WORDS = BLOCK_TONES * PARTS;
  localparam int QUEUE_DEPTH = 4;

  // Worst case from a pass power at the port to its scale word in every local
  // memory: capture, feed, engine, tone collection, output, queue and broadcast.
  localparam int UPDATE_LATENCY = 1 + 1 + 10 + 1 + 8 + 2 + 2 + 4;

  // mask memory
  logic                  fill_active;
  logic [5:0]            fill_address;
  logic                  mask_enable;
  logic                  mask_write_enable;
  logic [5:0]            mask_address;
  logic [255:0]          mask_write_data;
  logic [255:0]          mask_read_data;
  logic                  seal_read;
  logic                  seal_read_bank;
  logic [1:0]            mask_load;
  logic [1:0][255:0]     bank_mask;
  logic [1:0][1:0]       bank_count;
  logic [1:0]            bank_first;
  logic [1:0]            iteration_last;

  // fill powers
  logic                  fill_valid_q;
  logic [2:0]            fill_part_q;
  logic [4:0]            fill_tone_q;
  logic [63:0]           fill_data_q;
  logic [8:0]            fill_words;
  logic                  fill_ready;
  logic                  fill_take;

  // row norms
  logic                  norm_read;
  logic [7:0]            norm_read_address;
  logic                  norm_enable;
  logic [7:0]            norm_address;
  logic [63:0]           norm_read_data;
  logic                  norm_pending;
  logic [7:0]            norm_pending_address;
  logic                  norm_valid_q;
  logic [7:0]            norm_address_q;
  logic [63:0]           norm_data_q;
  logic                  norm_clk;
  logic                  update_bank;

  // pass powers
  logic                  pass_valid_q;
  logic [2:0]            pass_part_q;
  logic [4:0]            pass_tone_q;
  logic [63:0]           pass_data_q;
  logic                  pass_bank;
  logic                  pass_safe;

  // engine
  logic                  feed_valid;
  logic                  feed_bank;
  logic [2:0]            feed_part;
  logic [1:0][31:0]      feed_power;
  logic [1:0][15:0]      feed_amplitude;
  logic [4:0]            feed_tone;
  logic                  feed_safe;
  logic                  scale_read;
  logic [6:0]            scale_read_address;
  logic [63:0]           scale_read_data;
  logic                  result_valid;
  logic [6:0]            result_address;
  logic [63:0]           result_data;
  logic                  engine_busy;
  logic                  engine_idle;

  // write queue and broadcast
  logic [QUEUE_DEPTH-1:0][6:0]  queue_address;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_pop;
  logic                         sb_clk;
  logic                         scale_enable;
  logic [6:0]                   scale_address;

  // fill the mask memory with the largest amplitude after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b1;
      fill_address <= 6'd0;
      open <= 1'b0;
    end else if (fill_active) begin
      fill_address <= fill_address + 6'd1;
      fill_active <= fill_address != 6'd63;
      open <= fill_address == 6'd63;
    end
  end

  // share the mask port between fill, packets and seals
  always_comb begin
    mask_enable = fill_active || mask_write || seal;
    mask_write_enable = fill_active || mask_write;
    if (fill_active) begin
      mask_address = fill_address;
      mask_write_data = '1;
    end else if (mask_write) begin
      mask_address = ri_data[261:256];
      mask_write_data = ri_data[255:0];
    end else begin
      mask_address = seal_block;
      mask_write_data = ri_data[255:0];
    end
  end

  sram_mask u_mask (
    .clk        (clk),
    .enable     (mask_enable),
    .write      (mask_write_enable),
    .address    (mask_address),
    .write_data (mask_write_data),
    .read_data  (mask_read_data)
  );

  // latch the iteration count from control packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_last <= 2'd3;
    end else if (control_write) begin
      iteration_last <= ri_data[1:0];
    end
  end

  // latch count and symbol start at seal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_read <= 1'b0;
      bank_count <= '0;
      bank_first <= '0;
    end else begin
      seal_read <= seal;
      if (seal) begin
        bank_count[seal_bank] <= iteration_last;
        bank_first[seal_bank] <= seal_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seal) begin
      seal_read_bank <= seal_bank;
    end
  end

  // capture the block's mask word one cycle after the read
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_mask
    logic         mask_clk;
    logic [255:0] mask_q;

    assign mask_load[bank] = seal_read && seal_read_bank == 1'(bank);

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_q <= mask_read_data;
    end

    assign bank_mask[bank] = mask_q;
  end

  // capture fill powers from the merged return bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= |fn_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_part_q <= fn_part[0] | fn_part[1] | fn_part[2] | fn_part[3] | fn_part[4] | fn_part[5] | fn_part[6] | fn_part[7];
    fill_tone_q <= fn_tone[0] | fn_tone[1] | fn_tone[2] | fn_tone[3] | fn_tone[4] | fn_tone[5] | fn_tone[6] | fn_tone[7];
    fill_data_q <= fn_data[0] | fn_data[1] | fn_data[2] | fn_data[3] | fn_data[4] | fn_data[5] | fn_data[6] | fn_data[7];
  end

  // count the block's fill words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_words <= 9'd0;
    end else if (ri_drop || fill_take) begin
      fill_words <= 9'd0;
    end else if (fill_valid_q) begin
      fill_words <= fill_words + 9'd1;
    end
  end

  assign fill_ready = fill_words == 9'(BLOCK_WORDS);

  // write fill powers and read them for update 1
  assign norm_enable = fill_valid_q || norm_read;
  assign norm_address = fill_valid_q ? {fill_tone_q, fill_part_q} : norm_read_address;

  sram_norm u_norm (
    .clk        (clk),
    .enable     (norm_enable),
    .write      (fill_valid_q),
    .address    (norm_address),
    .write_data (fill_data_q),
    .read_data  (norm_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_pending <= 1'b0;
      norm_valid_q <= 1'b0;
    end else begin
      norm_pending <= norm_read && !fill_valid_q;
      norm_valid_q <= norm_pending;
    end
  end

  gated_register #(.WIDTH(8)) u_norm_pending_address (
    .clk     (clk),
    .enable  (norm_read),
    .scan_en (scan_en),
    .d       (norm_read_address),
    .q       (norm_pending_address)
  );

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_pending),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_address_q <= norm_pending_address;
    norm_data_q <= norm_read_data;
  end

  // capture pass powers from the merged return bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= |pn_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_part_q <= pn_part[0] | pn_part[1] | pn_part[2] | pn_part[3] | pn_part[4] | pn_part[5] | pn_part[6] | pn_part[7];
    pass_tone_q <= pn_tone[0] | pn_tone[1] | pn_tone[2] | pn_tone[3] | pn_tone[4] | pn_tone[5] | pn_tone[6] | pn_tone[7];
    pass_data_q <= pn_data[0] | pn_data[1] | pn_data[2] | pn_data[3] | pn_data[4] | pn_data[5] | pn_data[6] | pn_data[7];
  end

  // feed the engine from update 1 or from a pass
  always_comb begin
    feed_valid = norm_valid_q || pass_valid_q;
    if (norm_valid_q) begin
      feed_bank = update_bank;
      feed_part = norm_address_q[2:0];
      feed_tone = norm_address_q[7:3];
      feed_power = norm_data_q;
      feed_safe = bank_count[update_bank] == 2'd0;
    end else begin
      feed_bank = pass_bank;
      feed_part = pass_part_q;
      feed_tone = pass_tone_q;
      feed_power = pass_data_q;
      feed_safe = pass_safe;
    end
    feed_amplitude = bank_mask[feed_bank][32*feed_part +: 32];
  end

  update_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .feed_valid         (feed_valid),
    .feed_power         (feed_power),
    .feed_amplitude     (feed_amplitude),
    .feed_tone          (feed_tone),
    .feed_part          (feed_part),
    .feed_safe          (feed_safe),
    .feed_first         (norm_valid_q),
    .scale_read         (scale_read),
    .scale_read_address (scale_read_address),
    .scale_read_data    (scale_read_data),
    .result_valid       (result_valid),
    .result_address     (result_address),
    .result_data        (result_data),
    .busy               (engine_busy)
  );

  // queue new scale words
  assign queue_pop = queue_count != 3'd0 && !scale_read && !sb_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (result_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(result_valid) - 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [6:0]  address_q;
    logic [63:0] data_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (result_valid && queue_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= result_address;
      data_q <= result_data;
    end

    assign queue_address[entry] = address_q;
    assign queue_data[entry] = data_q;
  end

  // write the master scales and broadcast the same word
  assign scale_enable = scale_read || queue_pop;
  assign scale_address = scale_read ? scale_read_address : queue_address[queue_head];

  sram_scale u_scale (
    .clk        (clk),
    .enable     (scale_enable),
    .write      (queue_pop),
    .address    (scale_address),
    .write_data (queue_data[queue_head]),
    .read_data  (scale_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else begin
      sb_valid <= queue_pop;
    end
  end

  clock_gate u_sb_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (sb_clk)
  );

  always_ff @(posedge sb_clk) begin
    sb_addr <= queue_address[queue_head];
    sb_data <= queue_data[queue_head];
  end

  assign engine_idle = !engine_busy && queue_count == 3'd0 && !sb_valid && !norm_pending && !norm_valid_q;

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .seal              (seal),
    .seal_bank         (seal_bank),
    .bank_claim        (bank_claim),
    .claim_bank        (claim_bank),
    .fill_ready        (fill_ready),
    .fill_take         (fill_take),
    .pass_power_seen   (pass_valid_q),
    .engine_idle       (engine_idle),
    .egress_hold       (egress_hold),
    .bank_count        (bank_count),
    .bank_first        (bank_first),
    .norm_read         (norm_read),
    .norm_read_address (norm_read_address),
    .update_bank       (update_bank),
    .update_released   (update_released),
    .pass_bank         (pass_bank),
    .pass_safe         (pass_safe),
    .bank_free         (bank_free),
    .sq_start          (sq_start),
    .sq_emit           (sq_emit),
    .sq_bank           (sq_bank),
    .sq_first          (sq_first),
    .sq_hold           (sq_hold)
  );

  // check sources, ports and the update schedule
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ($onehot0(fn_valid))
        else $error("two partitions drove fill powers in one cycle");
      assert ($onehot0(pn_valid))
        else $error("two partitions drove pass powers in one cycle");
      assert (!(fill_valid_q && norm_read))
        else $error("fill power written while update 1 reads the row norms");
      assert ($onehot0({fill_active, mask_write, seal}))
        else $error("two accesses to the mask memory in one cycle");
      assert (!(scale_read && queue_pop))
        else $error("two accesses to the master scales in one cycle");
      assert (!(norm_valid_q && pass_valid_q))
        else $error("two updates feed the engine in one cycle");
      assert (!(result_valid && queue_count == 3'(QUEUE_DEPTH) && !queue_pop))
        else $error("scale write queue overflow");
      assert (!(fill_valid_q && fill_ready))
        else $error("fill power beyond the block's word count");
      assert (PASS_LATENCY + UPDATE_LATENCY + 20 < 32 * TONE_CYCLES - TONE_CYCLES)
        else $error("pass updates cannot land before the next pass reads them");
    end
  end

  // A fill power of a dropped block would arrive within FILL_LATENCY cycles of the drop marker.
  for (genvar delay = 1; delay <= FILL_LATENCY; delay++) begin : g_drop_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) fill_valid_q |-> !$past(ri_drop, delay))
      else $error("fill power captured after the drop marker");
  end

endmodule
