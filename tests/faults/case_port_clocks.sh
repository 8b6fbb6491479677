# Port clock cases, sourced by own_checks.sh

# Measure the partition's port registers at SS. One copy of its parasitics
# is empty, and one copy of its netlist has the clock pin of the register
# behind sq_start cut.
for name in port_clocks_good port_clocks_spef port_clocks_cut; do
  mkdir -p "$FAULTS/$name"
done
: > "$FAULTS/port_clocks_spef/6_final.spef"
sed '/\\u_engine\.start_q\$/s/\.CLK([^)]*)/.CLK()/' "$PART_DIR/6_final.v" > "$FAULTS/port_clocks_cut/6_final.v"
differs "$PART_DIR/6_final.v" "$FAULTS/port_clocks_cut/6_final.v"
run_case port_clocks_good pass "checks: PASS port-clocks-part-slow" \
  make $MAKE_ARGS "$FAULTS/port_clocks_good/port-clocks-part-slow.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_good"
run_case port_clocks_spef fail "checks: FAIL port-clocks-part-slow: cannot read .*6_final.spef" \
  make $MAKE_ARGS "$FAULTS/port_clocks_spef/port-clocks-part-slow.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_spef" CHECKS_PART_SPEF="$FAULTS/port_clocks_spef/6_final.spef"
run_case port_clocks_cut fail "checks: FAIL port-clocks-part-slow: no clock reaches u_engine.start_q" \
  make $MAKE_ARGS "$FAULTS/port_clocks_cut/port-clocks-part-slow.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_cut" CHECKS_PART_NETLIST="$FAULTS/port_clocks_cut/6_final.v"
