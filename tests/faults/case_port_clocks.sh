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

# Judge the shares against budgets tightened by 100 ps in copies of the
# partition's constraints, well past what either side keeps in hand. In
# one, the partition may change its return buses 100 ps earlier than its
# minimum says, which the spine must then hold. In the other, the partition
# must take the bus inputs 100 ps before their minimum. Each plant moves the
# constraint's own -min value, whatever it is.
for name in port_clocks_spine port_clocks_share; do
  mkdir -p "$FAULTS/$name"
done
PART_SDC_FILE=${PART_SDC_FILE:-constraints/scupper_part_func.sdc}
perl -pe 's/-min (-?[0-9.]+) (\[get_ports \{ro_\* pn_\* fn_\*\}\])/"-min " . ($1 + 100) . " $2"/e' "$PART_SDC_FILE" \
  > "$FAULTS/port_clocks_spine/part_func.sdc"
differs "$PART_SDC_FILE" "$FAULTS/port_clocks_spine/part_func.sdc"
perl -pe 's/-min (-?[0-9.]+) (\[get_ports \{ri_\* sb_\* sq_\*\}\])/"-min " . ($1 - 100) . " $2"/e' "$PART_SDC_FILE" \
  > "$FAULTS/port_clocks_share/part_func.sdc"
differs "$PART_SDC_FILE" "$FAULTS/port_clocks_share/part_func.sdc"
run_case port_clocks_spine fail "checks: FAIL port-clocks-top-fast: the spine takes [0-9.]+ ps more than its hold share" \
  make $MAKE_ARGS "$FAULTS/port_clocks_spine/port-clocks-top-fast.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_spine" CHECKS_PART_SDC="$FAULTS/port_clocks_spine/part_func.sdc"
run_case port_clocks_share fail "checks: FAIL port-clocks-part-fast: the partition takes [0-9.]+ ps more than its hold share" \
  make $MAKE_ARGS "$FAULTS/port_clocks_share/port-clocks-part-fast.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_share" CHECKS_PART_SDC="$FAULTS/port_clocks_share/part_func.sdc"
