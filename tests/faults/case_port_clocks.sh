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

# Sum the shares against the flat slack at FF. The partition's own times
# are measured first; then one return pin's own hold slack in a copy is
# 40 ps more than the partition has, so the shares there sum past the flat
# slack.
mkdir -p "$FAULTS/port_clocks_sum"
make $MAKE_ARGS "$FAULTS/port_clocks_sum/port-clocks-part-fast.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_sum" > "$FAULTS/port_clocks_sum/part.log" 2>&1
cp "$FAULTS/port_clocks_sum/port-clocks-part-fast.pins" "$FAULTS/port_clocks_sum/good.pins" 2>/dev/null
awk 'done == 0 && $1 ~ /^fn_data/ && $3 == "output" && $7 != "none" { $7 = sprintf("%.3f", $7 + 40); done = 1 } { print }' \
  "$FAULTS/port_clocks_sum/good.pins" > "$FAULTS/port_clocks_sum/port-clocks-part-fast.pins"
differs "$FAULTS/port_clocks_sum/good.pins" "$FAULTS/port_clocks_sum/port-clocks-part-fast.pins"
run_case port_clocks_sum fail "checks: FAIL port-clocks-top-fast: the shares at u_part[0-7]/fn_data\[[0-9]+\] sum to" \
  make $MAKE_ARGS "$FAULTS/port_clocks_sum/port-clocks-top-fast.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_clocks_sum" -o "$FAULTS/port_clocks_sum/port-clocks-part-fast.txt"

# Judge the scan hops and the chains' ends in the shift mode at FF, in
# copies of the partition's shift constraints. In one, the partition may
# change its scan outputs 200 ps earlier than its minimum says, which the
# top's part of each hop between partitions, and the spine where a chain
# leaves the last partition, must then hold. In the other, the partition
# takes its scan inputs 200 ps later than its minimum, which the spine must
# then give where a chain enters the first partition.
for name in port_clocks_hop port_clocks_scan_out port_clocks_scan_in; do
  mkdir -p "$FAULTS/$name"
done
PART_SHIFT_SDC_FILE=${PART_SHIFT_SDC_FILE:-constraints/scupper_part_shift.sdc}
for name in port_clocks_hop port_clocks_scan_out; do
  perl -pe 's/^(set_output_delay \{\*\}\$outside -min) (-?[0-9.]+) (\[get_ports scan_out\*\])/"$1 " . ($2 + 200) . " $3"/e' \
    "$PART_SHIFT_SDC_FILE" > "$FAULTS/$name/part_shift.sdc"
  differs "$PART_SHIFT_SDC_FILE" "$FAULTS/$name/part_shift.sdc"
done
perl -pe 's/^(set_input_delay \{\*\}\$outside -min) (-?[0-9.]+) (\[get_ports scan_in\*\])/"$1 " . ($2 + 200) . " $3"/e' \
  "$PART_SHIFT_SDC_FILE" > "$FAULTS/port_clocks_scan_in/part_shift.sdc"
differs "$PART_SHIFT_SDC_FILE" "$FAULTS/port_clocks_scan_in/part_shift.sdc"
for case in \
  "port_clocks_hop checks: FAIL port-clocks-top-shift-fast: the top's part of the scan hop from u_part[0-7] takes [0-9.]+ ps more than its hold share" \
  "port_clocks_scan_out checks: FAIL port-clocks-top-shift-fast: the spine takes [0-9.]+ ps more than its hold share at u_part[0-7]/scan_out" \
  "port_clocks_scan_in checks: FAIL port-clocks-top-shift-fast: the spine takes [0-9.]+ ps more than its hold share at u_part[0-7]/scan_in"; do
  read -r name message <<< "$case"
  run_case $name fail "$message" \
    make $MAKE_ARGS "$FAULTS/$name/port-clocks-top-shift-fast.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
    CHECKS_DIR="$FAULTS/$name" CHECKS_PART_SHIFT_SDC="$FAULTS/$name/part_shift.sdc"
done

# Compare each partition output's load at the top with the partition's load
# range at SS, once as signed off and once in copies of its constraints
# whose maximum (5 fF) lies below the heaviest load and whose minimum (5 fF)
# lies above the lightest.
for name in port_loads_good port_loads_max port_loads_min; do
  mkdir -p "$FAULTS/$name"
done
perl -pe 's/^set_load -max [0-9.]+ /set_load -max 5 /' "$PART_SDC_FILE" > "$FAULTS/port_loads_max/part_func.sdc"
perl -pe 's/^set_load -min [0-9.]+ /set_load -min 5 /' "$PART_SDC_FILE" > "$FAULTS/port_loads_min/part_func.sdc"
differs "$PART_SDC_FILE" "$FAULTS/port_loads_max/part_func.sdc"
differs "$PART_SDC_FILE" "$FAULTS/port_loads_min/part_func.sdc"
run_case port_loads_good pass "checks: PASS port-loads-slow" \
  make $MAKE_ARGS "$FAULTS/port_loads_good/port-loads-slow.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/port_loads_good" $KEEP
for case in "port_loads_max above the partition's maximum of 5.00 fF" \
  "port_loads_min below the partition's minimum of 5.00 fF"; do
  read -r name message <<< "$case"
  run_case $name fail "checks: FAIL port-loads-slow: u_part[0-7]/[a-z_]+(\[[0-9]+\])? drives [0-9.]+ fF, $message" \
    make $MAKE_ARGS "$FAULTS/$name/port-loads-slow.txt" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
    CHECKS_DIR="$FAULTS/$name" CHECKS_PART_SDC="$FAULTS/$name/part_func.sdc" $KEEP
done

# The contract writer reads the load range of the partition's constraints
# and stops on a load it cannot place: a copy with one load for all outputs.
mkdir -p "$FAULTS/contract_load"
perl -0pe 's/set_load -min [0-9.]+ \[all_outputs\]\nset_load -max [0-9.]+ \[all_outputs\]/set_load 10 [all_outputs]/' \
  "$PART_SDC_FILE" > "$FAULTS/contract_load/part_func.sdc"
differs "$PART_SDC_FILE" "$FAULTS/contract_load/part_func.sdc"
run_case contract_load fail "contract: FAIL unparsed load 'set_load 10 \[all_outputs\]'" \
  "$PYTHON" flow/contract_view.py "$PART_DIR/scupper_part_slow.lib" "$PART_DIR/scupper_part_slow.reference" \
  "$FAULTS/contract_load/part_func.sdc" constraints/scupper_func.sdc "$FAULTS/contract_load/contract.lib" \
  --output-load-limit 15
