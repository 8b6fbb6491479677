// Formal top of a proof harness

module proof_top (
  input clk
);

  wire inputs_legal;
  wire holds;
  wire lemmas_hold;
  wire reached;

  `PROOF_HARNESS u_harness (
    .clk             (clk),
    .inputs_legal    (inputs_legal),
`ifdef PROOF_LEMMAS
    .lemmas_hold     (lemmas_hold),
`endif
`ifdef PROOF_CASE
    .`PROOF_CASE     (reached),
`endif
    .`PROOF_PROPERTY (holds)
  );

  always @* begin
    assume (inputs_legal);
    assert (holds);
`ifdef PROOF_LEMMAS
    assert (lemmas_hold);
`endif
`ifdef PROOF_CASE
    cover (reached);
`endif
  end

endmodule
