#!/bin/bash
# Own checks on planted faults

set -u
cd "$(dirname "$0")/../.."

PART_DIR=${PART_DIR:-build/part}
TOP_DIR=${TOP_DIR:-build/top}
FAULTS=${FAULTS:-build/faults}
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
CASE_SECONDS=${CASE_SECONDS:-1800}
MAKE_ARGS="--no-print-directory THREADS=$THREADS"
passed=0
failed=0

rm -rf "$FAULTS"
mkdir -p "$FAULTS/edits"
summary=$FAULTS/summary.txt
: > "$summary"

# List the layouts' files, so that the verdict can tell whether a case
# rebuilt or changed them.
list_layouts() {
  find "$PART_DIR" "$TOP_DIR" -type f -printf '%p %s %T@\n' | sort
}
list_layouts > "$FAULTS/layouts_before.txt"

# Run one check against its expected status and message. A case stopped at
# its time limit fails whatever it printed.
run_case() {
  local name=$1 expected=$2 message=$3
  shift 3
  local log=$FAULTS/$name.log
  echo "faults: $name: $*"
  timeout "$CASE_SECONDS" "$@" > "$log" 2>&1
  local status=$?
  local seen
  seen=$(grep -m1 -E -- "$message" "$log")
  local outcome=pass
  if [ $status -eq 124 ]; then
    outcome="stop after $CASE_SECONDS s"
  elif [ $status -ne 0 ]; then
    outcome=fail
  fi
  if [ "$outcome" = "$expected" ] && [ -n "$seen" ]; then
    echo "faults: ok $name: status $status, $seen"
    passed=$((passed + 1))
  else
    echo "faults: FAIL $name: expected to $expected with '$message', got status $status"
    tail -5 "$log" | sed "s/^/faults:   /"
    failed=$((failed + 1))
  fi
  printf "%s\t%s\t%s\t%s\n" "$name" "$expected" "$status" "${seen:-none}" >> "$summary"
}

# stop when a plant left its copy unchanged
differs() {
  if cmp -s "$1" "$2"; then
    echo "faults: FAIL the plant left $2 unchanged"
    exit 1
  fi
}

# Edit a database copy with the layout tool, through the stage recipe of tools/tools.mk.
printf 'include tools/tools.mk\n\nedit:\n\t@$(call layout_stage,$(EDIT_SCRIPT),$(EDIT_LOG))\n' > "$FAULTS/edits/edit.mk"
edit_db() {
  local script=$1 input=$2 output=$3
  echo "faults: edit $(basename "$script" .tcl) into $output"
  FAULT_IN=$input FAULT_OUT=$output make -s $MAKE_ARGS -f "$FAULTS/edits/edit.mk" edit \
    EDIT_SCRIPT="$script" EDIT_LOG="$FAULTS/edits/$(basename "$script" .tcl).log" || exit 1
  grep -h "^fault:" "$FAULTS/edits/$(basename "$script" .tcl).log"
}

cat > "$FAULTS/edits/part_pin.tcl" <<'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm ro_valid]
foreach pin [$bterm getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [$box getDY]
  odb::dbBPin_destroy $pin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
  $moved setPlacementStatus PLACED
}
puts "fault: ro_valid moved to the north edge on [$layer getName]"
write_db $::env(FAULT_OUT)
EOF

cat > "$FAULTS/edits/top_moved.tcl" <<'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst u_part3]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus $status
puts "fault: u_part3 moved 2 um east to x [lindex [$inst getLocation] 0]"
write_db $::env(FAULT_OUT)
EOF

cat > "$FAULTS/edits/top_chain.tcl" <<'EOF'
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
lassign $flops first second
set si [$first findITerm SI]
set taken [[$second findITerm SI] getNet]
puts "fault: SI of [$first getName] moved from [[$si getNet] getName] to [$taken getName]"
$si disconnect
$si connect $taken
write_db $::env(FAULT_OUT)
EOF

# Keep the make rules from rebuilding any view of the partition or the top.
KEEP="-o $PART_DIR/scupper_part.lef"

echo "faults: planting into $FAULTS from $PART_DIR and $TOP_DIR"

# check the partition floorplan and chains on the final layout
for name in part_good part_pin part_chain; do
  mkdir -p "$FAULTS/$name/reports" "$FAULTS/$name/logs"
  cp "$PART_DIR/reports/floorplan.rpt" "$FAULTS/$name/reports/"
done
cp "$PART_DIR/6_final.odb" "$FAULTS/part_good/"
edit_db "$FAULTS/edits/part_pin.tcl" "$PART_DIR/6_final.odb" "$FAULTS/part_pin/6_final.odb"
edit_db "$FAULTS/edits/top_chain.tcl" "$PART_DIR/6_final.odb" "$FAULTS/part_chain/6_final.odb"
for case in "part_good pass ^check: PASS" "part_pin fail check: FAIL pins_spine_edge" "part_chain fail check: FAIL chain_[0-7]:"; do
  read -r name expected message <<< "$case"
  run_case $name $expected "$message" \
    make $MAKE_ARGS part-check PART_DIR="$FAULTS/$name" -o "$FAULTS/$name/6_final.odb"
done

# check the top floorplan
for name in top_good top_moved top_chain; do
  mkdir -p "$FAULTS/$name/logs"
done
cp "$TOP_DIR/6_final.odb" "$FAULTS/top_good/"
edit_db "$FAULTS/edits/top_moved.tcl" "$TOP_DIR/6_final.odb" "$FAULTS/top_moved/6_final.odb"
edit_db "$FAULTS/edits/top_chain.tcl" "$TOP_DIR/6_final.odb" "$FAULTS/top_chain/6_final.odb"
for case in "top_good pass ^check: PASS" "top_moved fail check: FAIL pair_1_column" "top_chain fail check: FAIL chain_[0-7]:"; do
  read -r name expected message <<< "$case"
  run_case $name $expected "$message" \
    make $MAKE_ARGS top-check TOP_DIR="$FAULTS/$name" TOP_PART_LEF="$PART_DIR/scupper_part.lef" -o "$FAULTS/$name/6_final.odb"
done

# Trace and shift the scan chains. One partition flop's SI takes the net of
# another flop's SI, and one flop has its SE tied low, which the trace cannot see.
# A third copy names a buffer pin that no LEF has, for the netlist reader.
mkdir -p "$FAULTS/scan_si" "$FAULTS/scan_se" "$FAULTS/netlist_pin"
"$PYTHON" - "$PART_DIR/6_final.v" "$FAULTS/scan_si/6_final.v" "$FAULTS/scan_se/6_final.v" \
  "$FAULTS/netlist_pin/6_final.v" <<'EOF'
import re
import sys

source, si_copy, se_copy, pin_copy = sys.argv[1:]
text = open(source).read()
first, second = list(re.finditer(r"\.SI\(([^)]*)\)", text))[:2]
open(si_copy, "w").write(text[:first.start(1)] + second.group(1) + text[first.end(1):])
print(f"faults: SI net {first.group(1)} replaced with {second.group(1)}")
enable = re.search(r"\.SE\(([^)]*)\)", text)
open(se_copy, "w").write(text[:enable.start(1)] + "1'b0" + text[enable.end(1):])
print(f"faults: SE net {enable.group(1)} replaced with 1'b0")
buffer = re.search(r"^\s*(BUF\w+)\s+(\S+)\s*\(\s*\.A\(", text, re.M)
pin = text.index(".A(", buffer.start())
open(pin_copy, "w").write(text[:pin] + ".AIN(" + text[pin + 3:])
print(f"faults: pin A of {buffer.group(2)} ({buffer.group(1)}) renamed AIN")
EOF
differs "$PART_DIR/6_final.v" "$FAULTS/scan_si/6_final.v"
differs "$PART_DIR/6_final.v" "$FAULTS/scan_se/6_final.v"
differs "$PART_DIR/6_final.v" "$FAULTS/netlist_pin/6_final.v"
run_case scan_good pass "checks: PASS scan shift of scupper through" \
  make $MAKE_ARGS checks-scan PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/scan_good" $KEEP
for case in "scan_si checks: FAIL NetlistError: chain [0-7]: net .* feeds [02] scan inputs" \
  "scan_se checks: FAIL [1-8] of 8 chains of scupper_part do not shift as traced" \
  "netlist_pin checks: FAIL NetlistError: BUF[A-Za-z0-9_]* has no pin AIN"; do
  read -r name message <<< "$case"
  cp -p "$FAULTS/scan_good/cells.v" "$FAULTS/$name/" 2>/dev/null
  run_case $name fail "$message" \
    make $MAKE_ARGS checks-scan-part PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/$name" \
    CHECKS_PART_NETLIST="$FAULTS/$name/6_final.v" $KEEP
done

# Time both levels flat. The partition's ro_valid net gets 2000 times its
# capacitance in every instance, so the row path into the egress station is late.
mkdir -p "$FAULTS/flat_late"
awk -v name=ro_valid -v factor=2000 '
  $1 == "*NAME_MAP" { names = 1 }
  $1 == "*PORTS" || $1 == "*D_NET" { names = 0 }
  names && $2 == name { key = $1 }
  $1 == "*D_NET" { scaled = ($2 == key || $2 == name); if (scaled) { $3 = $3 * factor } }
  $1 == "*CAP" || $1 == "*RES" || $1 == "*END" { capacitance = ($1 == "*CAP"); print; next }
  scaled && capacitance { $NF = $NF * factor }
  { print }' "$PART_DIR/6_final.spef" > "$FAULTS/flat_late/6_final.spef"
differs "$PART_DIR/6_final.spef" "$FAULTS/flat_late/6_final.spef"
run_case flat_good pass "checks: PASS flat-func-slow" \
  make $MAKE_ARGS checks-flat-func-slow PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/flat_good" $KEEP
run_case flat_late fail "checks: FAIL flat-func-slow: setup WNS -" \
  make $MAKE_ARGS checks-flat-func-slow PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/flat_late" \
  CHECKS_PART_SPEF="$FAULTS/flat_late/6_final.spef" $KEEP

# Measure the layout targets. One copy of the top's layout has u_part6 8 um
# further east, which widens its channel to u_part4 past 10 um. In another,
# every LVT cell of the spine is swapped for its SLVT twin. The IR shares come
# from the sign-off reports that CHECKS_PART_REPORT and CHECKS_TOP_REPORT
# name. A changed copy no longer matches the top's report, so ir_top fails
# there too.
top_def=$TOP_DIR/6_final.def
if [ ! -f "$top_def" ]; then
  top_def=$TOP_DIR/3_2_legal.def
fi
mkdir -p "$FAULTS/targets_channel/top" "$FAULTS/targets_slvt/top"
awk '
  $1 == "UNITS" && $2 == "DISTANCE" { dbu = $4 }
  $1 == "-" && $2 == "u_part6" && $5 == "FIXED" { $7 = $7 + 8 * dbu }
  { print }' "$top_def" > "$FAULTS/targets_channel/top/$(basename "$top_def")"
differs "$top_def" "$FAULTS/targets_channel/top/$(basename "$top_def")"
awk '
  $1 == "COMPONENTS" { components = 1 }
  $1 == "END" && $2 == "COMPONENTS" { components = 0 }
  components && $1 == "-" && $3 ~ /_ASAP7_75t_L$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ { sub(/_L$/, "_SL", $3) }
  { print }' "$top_def" > "$FAULTS/targets_slvt/top/$(basename "$top_def")"
differs "$top_def" "$FAULTS/targets_slvt/top/$(basename "$top_def")"
run_case targets_good pass "checks: PASS targets" \
  make $MAKE_ARGS checks-targets PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/targets_good"
run_case targets_channel fail "checks: FAIL channel u_part4 to u_part6" \
  make $MAKE_ARGS checks-targets PART_DIR="$PART_DIR" TOP_DIR="$FAULTS/targets_channel/top" \
  CHECKS_DIR="$FAULTS/targets_channel"
run_case targets_slvt fail "checks: FAIL slvt_spine: " \
  make $MAKE_ARGS checks-targets PART_DIR="$PART_DIR" TOP_DIR="$FAULTS/targets_slvt/top" \
  CHECKS_DIR="$FAULTS/targets_slvt"

# Write the unrouted top's netlist and wires, once without the partition's
# slow timing view and once from a top folder without its placed DEF. The
# make recipe keeps the layout tool's error messages out of its log, so the
# missing view shows only as make's error.
mkdir -p "$FAULTS/placed_view/part" "$FAULTS/placed_def/top"
cp -p "$PART_DIR/scupper_part.lef" "$FAULTS/placed_view/part/"
run_case placed_good pass "checks: PASS wrote the placed top netlist" \
  make $MAKE_ARGS "$FAULTS/placed_good/top_placed.v" PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/placed_good" $KEEP
run_case placed_view fail "top_placed\.v\] Error" \
  make $MAKE_ARGS "$FAULTS/placed_view/top_placed.v" PART_DIR="$FAULTS/placed_view/part" TOP_DIR="$TOP_DIR" \
  CHECKS_DIR="$FAULTS/placed_view" -o "$FAULTS/placed_view/part/scupper_part.lef"
run_case placed_def fail "checks: FAIL cannot read .*3_2_legal\.def" \
  make $MAKE_ARGS "$FAULTS/placed_def/top_placed.v" PART_DIR="$PART_DIR" TOP_DIR="$FAULTS/placed_def/top" \
  CHECKS_DIR="$FAULTS/placed_def" $KEEP -o "$FAULTS/placed_def/top/3_2_legal.def"

# Copy the tree with rtl and build of its own and the rest linked.
tree_copy() {
  mkdir -p "$FAULTS/$1"
  for entry in *; do
    if [ "$entry" != build ] && [ "$entry" != rtl ]; then
      ln -s "$PWD/$entry" "$FAULTS/$1/$entry"
    fi
  done
  cp -r rtl "$FAULTS/$1/rtl"
}

# Run the four-state check in copies of the tree. One copy drops the reset of
# the egress station's out_valid, another that of its FIFO count.
for name in xprop_good xprop_valid xprop_count; do
  tree_copy $name
done
sed -i "0,/^      out_valid <= 1'b0;$/{//d}" "$FAULTS/xprop_valid/rtl/egress_station.sv"
sed -i "/^      count <= '0;$/d" "$FAULTS/xprop_count/rtl/egress_station.sv"
differs rtl/egress_station.sv "$FAULTS/xprop_valid/rtl/egress_station.sv"
differs rtl/egress_station.sv "$FAULTS/xprop_count/rtl/egress_station.sv"
run_case xprop_good pass "^BENCH PASS" make $MAKE_ARGS -C "$FAULTS/xprop_good" xprop
run_case xprop_valid fail "BENCH FAIL xprop: [1-9][0-9]* unknown outputs" make $MAKE_ARGS -C "$FAULTS/xprop_valid" xprop
run_case xprop_count fail "BENCH FAIL xprop" make $MAKE_ARGS -C "$FAULTS/xprop_count" xprop

# Run the bench with the egress FIFO checker in copies of the tree. The good
# copy runs every bench run, and each planted copy only the headroom run,
# which holds out_ready low until the FIFO is full. The plants are a FIFO of
# 5 entries, the hold level at 3 and at 1, a pop that ignores out_ready and
# so overwrites a waiting row, and out_first from the captured row instead
# of the FIFO head.
for name in egress_good egress_depth5 egress_hold3 egress_hold1 egress_pop egress_first; do
  tree_copy $name
done
station=rtl/egress_station.sv
sed -i "s/^  localparam int DEPTH = HOLD_LEVEL + ROUND_TRIP;$/  localparam int DEPTH = HOLD_LEVEL + ROUND_TRIP - 1;/" \
  "$FAULTS/egress_depth5/$station"
sed -i "s/^      hold <= count_next >= INDEX_BITS'(HOLD_LEVEL);$/      hold <= count_next >= INDEX_BITS'(HOLD_LEVEL + 1);/" \
  "$FAULTS/egress_hold3/$station"
sed -i "s/^      hold <= count_next >= INDEX_BITS'(HOLD_LEVEL);$/      hold <= count_next >= INDEX_BITS'(1);/" \
  "$FAULTS/egress_hold1/$station"
sed -i "s/^  assign pop = count != '0 \&\& (!out_valid || out_ready);$/  assign pop = count != '0;/" \
  "$FAULTS/egress_pop/$station"
sed -i "s/^      out_first <= head_first;$/      out_first <= row_first;/" "$FAULTS/egress_first/$station"
for name in egress_depth5 egress_hold3 egress_hold1 egress_pop egress_first; do
  differs $station "$FAULTS/$name/$station"
done
run_case egress_good pass "^egress: PASS every run" make $MAKE_ARGS -C "$FAULTS/egress_good" egress
for case in \
  "egress_depth5 BENCH FAIL egress: cycle [0-9]+: row written into a full egress FIFO \(5 entries\)" \
  "egress_hold3 BENCH FAIL egress: cycle [0-9]+: row written into a full egress FIFO \(6 entries\)" \
  "egress_hold1 BENCH FAIL headroom: cycle [0-9]+: only [0-9]+ rows left back to back" \
  "egress_pop BENCH FAIL egress: cycle [0-9]+: [0-9]+ rows in and [0-9]+ out leave [0-9]+ in the FIFO, but its level" \
  "egress_first BENCH FAIL egress: cycle [0-9]+: row [0-9]+ left changed or out of order: out_first"; do
  read -r name message <<< "$case"
  run_case $name fail "$message" make $MAKE_ARGS -C "$FAULTS/$name" egress EGRESS_PLUSARGS=+test=headroom
done

# Check that the partition bench's input rules checker fails a broken stimulus.
run_case partition_rules pass "rules: PASS the bench failed on input rule 8" \
  env FAULTS="$FAULTS" THREADS="$THREADS" PYTHON="$PYTHON" tests/faults/case_partition_rules.sh

# Check that the ECO's base and chain checks fail on bad inputs, on the
# layout of make eco-test.
run_case eco_checks pass "eco checks: PASS both checks failed on their bad inputs" \
  env FAULTS="$FAULTS" PYTHON="$PYTHON" tests/faults/case_eco_checks.sh

# Check that the ECO stage stops at its equivalence check on a change that
# the cone values miss.
run_case eco_equivalence pass "eco equivalence: PASS the stage stopped at the equivalence check" \
  env FAULTS="$FAULTS" THREADS="$THREADS" PYTHON="$PYTHON" tests/faults/case_eco_equivalence.sh

# Run the port clock and bus plan cases, which use run_case and the
# variables above. A missing one fails the verdict.
for fragment in case_port_clocks case_bus_plan; do
  if [ -f tests/faults/$fragment.sh ]; then
    echo "faults: running tests/faults/$fragment.sh"
    . tests/faults/$fragment.sh
  else
    echo "faults: FAIL tests/faults/$fragment.sh is missing"
    printf "%s\t%s\t%s\t%s\n" "$fragment" "present" "none" "missing" >> "$summary"
    failed=$((failed + 1))
  fi
done

# The layouts must leave the run as they came.
list_layouts > "$FAULTS/layouts_after.txt"
if ! cmp -s "$FAULTS/layouts_before.txt" "$FAULTS/layouts_after.txt"; then
  echo "faults: FAIL files in $PART_DIR or $TOP_DIR changed during the run"
  diff "$FAULTS/layouts_before.txt" "$FAULTS/layouts_after.txt" | head -5 | sed "s/^/faults:   /"
  failed=$((failed + 1))
fi

# verdict
echo "faults: $passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  exit 1
fi
