// Scupper-VPC top level

module scupper
  import scupper_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [1:0]          in_kind,
  input  logic                in_first,
  input  logic [ROW_BITS-1:0] in_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_first,
  output logic [ROW_BITS-1:0] out_data,
  output logic                err_sync,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // resets
  logic                           port_rst_n;
  logic [PARTS-1:0]               part_rst_n;
  logic                           ingress_rst_n;
  logic                           decoder_rst_n;
  logic                           hub_rst_n;
  logic                           egress_rst_n;

  // ingress to decoder
  logic                           open;
  logic                           head_valid;
  logic [1:0]                     head_kind;
  logic                           head_first;
  logic [ROW_BITS-1:0]            head_data;
  logic                           head_pop;

  // decoder to hub
  logic                           update_released;
  logic [1:0]                     bank_free;
  logic                           bank_claim;
  logic                           claim_bank;
  logic                           mask_write;
  logic                           control_write;
  logic                           seal;
  logic                           seal_bank;
  logic [5:0]                     seal_block;
  logic                           seal_first;

  // spine buses to the partitions
  logic                           ri_valid;
  logic                           ri_drop;
  logic [3:0]                     ri_line;
  logic [4:0]                     ri_tone;
  logic                           ri_bank;
  logic [ROW_BITS-1:0]            ri_data;
  logic                           sb_valid;
  logic [6:0]                     sb_addr;
  logic [63:0]                    sb_data;
  logic                           sq_start;
  logic                           sq_emit;
  logic                           sq_bank;
  logic                           sq_first;
  logic                           sq_hold;

  // partition buses to the spine
  logic [PARTS-1:0]               ro_valid;
  logic [PARTS-1:0]               ro_first;
  logic [PARTS-1:0][ROW_BITS-1:0] ro_data;
  logic [PARTS-1:0]               pn_valid;
  logic [PARTS-1:0][2:0]          pn_part;
  logic [PARTS-1:0][4:0]          pn_tone;
  logic [PARTS-1:0][63:0]         pn_data;
  logic [PARTS-1:0]               fn_valid;
  logic [PARTS-1:0][2:0]          fn_part;
  logic [PARTS-1:0][4:0]          fn_tone;
  logic [PARTS-1:0][63:0]         fn_data;
  logic [PARTS-1:0][7:0]          part_scan;

  logic                           egress_hold;

  // The flow stitches the scan chains. The RTL threads the partitions' scan
  // ports one after another so that every port is connected.
  assign scan_out = 8'd0;

  reset_tree u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .part_rst_n    (part_rst_n),
    .ingress_rst_n (ingress_rst_n),
    .decoder_rst_n (decoder_rst_n),
    .hub_rst_n     (hub_rst_n),
    .egress_rst_n  (egress_rst_n)
  );

  ingress_station u_ingress (
    .clk        (clk),
    .rst_n      (ingress_rst_n),
    .sync_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .open       (open),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_kind    (in_kind),
    .in_first   (in_first),
    .in_data    (in_data),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_first (head_first),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  packet_decoder u_decoder (
    .clk             (clk),
    .rst_n           (decoder_rst_n),
    .sync_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_first      (head_first),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .update_released (update_released),
    .bank_free       (bank_free),
    .bank_claim      (bank_claim),
    .claim_bank      (claim_bank),
    .mask_write      (mask_write),
    .control_write   (control_write),
    .seal            (seal),
    .seal_bank       (seal_bank),
    .seal_block      (seal_block),
    .seal_first      (seal_first),
    .ri_valid        (ri_valid),
    .ri_drop         (ri_drop),
    .ri_line         (ri_line),
    .ri_tone         (ri_tone),
    .ri_bank         (ri_bank),
    .ri_data         (ri_data),
    .err_sync        (err_sync)
  );

  hub u_hub (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .scan_en         (scan_en),
    .open            (open),
    .mask_write      (mask_write),
    .control_write   (control_write),
    .seal            (seal),
    .seal_bank       (seal_bank),
    .seal_block      (seal_block),
    .seal_first      (seal_first),
    .bank_claim      (bank_claim),
    .claim_bank      (claim_bank),
    .ri_drop         (ri_drop),
    .ri_data         (ri_data),
    .update_released (update_released),
    .bank_free       (bank_free),
    .fn_valid        (fn_valid),
    .fn_part         (fn_part),
    .fn_tone         (fn_tone),
    .fn_data         (fn_data),
    .pn_valid        (pn_valid),
    .pn_part         (pn_part),
    .pn_tone         (pn_tone),
    .pn_data         (pn_data),
    .sb_valid        (sb_valid),
    .sb_addr         (sb_addr),
    .sb_data         (sb_data),
    .sq_start        (sq_start),
    .sq_emit         (sq_emit),
    .sq_bank         (sq_bank),
    .sq_first        (sq_first),
    .sq_hold         (sq_hold),
    .egress_hold     (egress_hold)
  );

  egress_station u_egress (
    .clk        (clk),
    .rst_n      (egress_rst_n),
    .sync_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .ro_valid   (ro_valid),
    .ro_first   (ro_first),
    .ro_data    (ro_data),
    .hold       (egress_hold),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_first  (out_first),
    .out_data   (out_data)
  );

  scupper_part u_part0 (
    .clk      (clk),
    .rst_n    (part_rst_n[0]),
    .part_id  (3'd0),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[0]),
    .ro_first (ro_first[0]),
    .ro_data  (ro_data[0]),
    .pn_valid (pn_valid[0]),
    .pn_part  (pn_part[0]),
    .pn_tone  (pn_tone[0]),
    .pn_data  (pn_data[0]),
    .fn_valid (fn_valid[0]),
    .fn_part  (fn_part[0]),
    .fn_tone  (fn_tone[0]),
    .fn_data  (fn_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (part_scan[0])
  );

  scupper_part u_part1 (
    .clk      (clk),
    .rst_n    (part_rst_n[1]),
    .part_id  (3'd1),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[1]),
    .ro_first (ro_first[1]),
    .ro_data  (ro_data[1]),
    .pn_valid (pn_valid[1]),
    .pn_part  (pn_part[1]),
    .pn_tone  (pn_tone[1]),
    .pn_data  (pn_data[1]),
    .fn_valid (fn_valid[1]),
    .fn_part  (fn_part[1]),
    .fn_tone  (fn_tone[1]),
    .fn_data  (fn_data[1]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[0]),
    .scan_out (part_scan[1])
  );

  scupper_part u_part2 (
    .clk      (clk),
    .rst_n    (part_rst_n[2]),
    .part_id  (3'd2),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[2]),
    .ro_first (ro_first[2]),
    .ro_data  (ro_data[2]),
    .pn_valid (pn_valid[2]),
    .pn_part  (pn_part[2]),
    .pn_tone  (pn_tone[2]),
    .pn_data  (pn_data[2]),
    .fn_valid (fn_valid[2]),
    .fn_part  (fn_part[2]),
    .fn_tone  (fn_tone[2]),
    .fn_data  (fn_data[2]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[1]),
    .scan_out (part_scan[2])
  );

  scupper_part u_part3 (
    .clk      (clk),
    .rst_n    (part_rst_n[3]),
    .part_id  (3'd3),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[3]),
    .ro_first (ro_first[3]),
    .ro_data  (ro_data[3]),
    .pn_valid (pn_valid[3]),
    .pn_part  (pn_part[3]),
    .pn_tone  (pn_tone[3]),
    .pn_data  (pn_data[3]),
    .fn_valid (fn_valid[3]),
    .fn_part  (fn_part[3]),
    .fn_tone  (fn_tone[3]),
    .fn_data  (fn_data[3]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[2]),
    .scan_out (part_scan[3])
  );

  scupper_part u_part4 (
    .clk      (clk),
    .rst_n    (part_rst_n[4]),
    .part_id  (3'd4),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[4]),
    .ro_first (ro_first[4]),
    .ro_data  (ro_data[4]),
    .pn_valid (pn_valid[4]),
    .pn_part  (pn_part[4]),
    .pn_tone  (pn_tone[4]),
    .pn_data  (pn_data[4]),
    .fn_valid (fn_valid[4]),
    .fn_part  (fn_part[4]),
    .fn_tone  (fn_tone[4]),
    .fn_data  (fn_data[4]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[3]),
    .scan_out (part_scan[4])
  );

  scupper_part u_part5 (
    .clk      (clk),
    .rst_n    (part_rst_n[5]),
    .part_id  (3'd5),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[5]),
    .ro_first (ro_first[5]),
    .ro_data  (ro_data[5]),
    .pn_valid (pn_valid[5]),
    .pn_part  (pn_part[5]),
    .pn_tone  (pn_tone[5]),
    .pn_data  (pn_data[5]),
    .fn_valid (fn_valid[5]),
    .fn_part  (fn_part[5]),
    .fn_tone  (fn_tone[5]),
    .fn_data  (fn_data[5]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[4]),
    .scan_out (part_scan[5])
  );

  scupper_part u_part6 (
    .clk      (clk),
    .rst_n    (part_rst_n[6]),
    .part_id  (3'd6),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[6]),
    .ro_first (ro_first[6]),
    .ro_data  (ro_data[6]),
    .pn_valid (pn_valid[6]),
    .pn_part  (pn_part[6]),
    .pn_tone  (pn_tone[6]),
    .pn_data  (pn_data[6]),
    .fn_valid (fn_valid[6]),
    .fn_part  (fn_part[6]),
    .fn_tone  (fn_tone[6]),
    .fn_data  (fn_data[6]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[5]),
    .scan_out (part_scan[6])
  );

  scupper_part u_part7 (
    .clk      (clk),
    .rst_n    (part_rst_n[7]),
    .part_id  (3'd7),
    .ri_valid (ri_valid),
    .ri_drop  (ri_drop),
    .ri_line  (ri_line),
    .ri_tone  (ri_tone),
    .ri_bank  (ri_bank),
    .ri_data  (ri_data),
    .sb_valid (sb_valid),
    .sb_addr  (sb_addr),
    .sb_data  (sb_data),
    .sq_start (sq_start),
    .sq_emit  (sq_emit),
    .sq_bank  (sq_bank),
    .sq_first (sq_first),
    .sq_hold  (sq_hold),
    .ro_valid (ro_valid[7]),
    .ro_first (ro_first[7]),
    .ro_data  (ro_data[7]),
    .pn_valid (pn_valid[7]),
    .pn_part  (pn_part[7]),
    .pn_tone  (pn_tone[7]),
    .pn_data  (pn_data[7]),
    .fn_valid (fn_valid[7]),
    .fn_part  (fn_part[7]),
    .fn_tone  (fn_tone[7]),
    .fn_data  (fn_data[7]),
    .scan_en  (scan_en),
    .scan_in  (part_scan[6]),
    .scan_out (part_scan[7])
  );

endmodule
