// Reset tree

module reset_tree
  import scupper_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_rst_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic             ingress_rst_n,
  output logic             decoder_rst_n,
  output logic             hub_rst_n,
  output logic             egress_rst_n
);

  logic sync_rst_n;
  logic trunk_rst_n;

  // synchronize the pin
  reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (sync_rst_n)
  );

  // The synchronizer asserts at once, so its output can fall inside a setup
  // window. Only the trunk register samples it, and the port flops take the
  // trunk's output to fall one edge before the leaves reset their units.
  always_ff @(posedge clk) begin
    trunk_rst_n <= sync_rst_n;
  end

  assign port_rst_n = trunk_rst_n;

  // Every leaf sits two registers behind the synchronizer, so that the spine
  // and all eight partitions leave reset in the same cycle.
  always_ff @(posedge clk) begin
    part_rst_n <= {PARTS{trunk_rst_n}};
    ingress_rst_n <= trunk_rst_n;
    decoder_rst_n <= trunk_rst_n;
    hub_rst_n <= trunk_rst_n;
    egress_rst_n <= trunk_rst_n;
  end

endmodule
