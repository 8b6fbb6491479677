# Bus plan cases, sourced by own_checks.sh

# Judge the bus plan on the routed layouts. The functional timing at SS of
# the flat timing case is reused when it is there.
for name in bus_plan_good bus_plan_stage bus_plan_slack bus_plan_gated bus_plan_window; do
  mkdir -p "$FAULTS/$name"
done
if [ -s "$FAULTS/flat_good/flat-func-slow.segments" ]; then
  cp -p "$FAULTS/flat_good/flat-func-slow.segments" "$FAULTS/bus_plan_good/"
fi
run_case bus_plan_good pass "checks: PASS bus plan" \
  make $MAKE_ARGS checks-bus-plan PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/bus_plan_good" $KEEP

# Put one more register between the sequencer and u_part5's sq_start in a
# copy of the top netlist, so that one placement gets latency 2.
"$PYTHON" - "$TOP_DIR/6_final.v" "$FAULTS/bus_plan_stage/6_final.v" <<'EOF'
import re
import sys

source, copy = sys.argv[1:]
text = open(source).read()
instance = text.index("scupper_part u_part5 (")
pin = re.compile(r"\.sq_start\(([^)]*)\)").search(text, instance)
stage = f"DFFHQNx1_ASAP7_75t_R fault_sq_start_stage (.CLK(clk), .D({pin.group(1)}), .QN(fault_sq_start));\n"
text = text[:instance] + stage + text[instance:pin.start(1)] + "fault_sq_start" + text[pin.end(1):]
open(copy, "w").write(text)
print(f"faults: u_part5 sq_start behind a register on {pin.group(1)}")
EOF
differs "$TOP_DIR/6_final.v" "$FAULTS/bus_plan_stage/6_final.v"

# Copy the good case's timing and the partition's own times. In one copy,
# the spine requires one fill power pin of u_part3 so early that its setup
# slack is -50 ps. In another, the shift session at SS clocks 100 registers
# fewer, as when the clock gates' test enables are held. In the last, the
# scan enables of u_part2 get a hold slack of -5 ps.
for name in bus_plan_stage bus_plan_slack bus_plan_gated bus_plan_window; do
  for run in func-slow func-fast shift-slow shift-fast; do
    cp "$FAULTS/bus_plan_good/flat-$run.segments" "$FAULTS/$name/"
  done
  for corner in slow fast; do
    cp "$FAULTS/bus_plan_good/port-clocks-part-$corner.txt" "$FAULTS/bus_plan_good/port-clocks-part-$corner.pins" \
      "$FAULTS/$name/"
  done
done
awk '$1 == "boundary" && $2 == "fn" && $3 == "u_part3" && $4 == "fn_data[9]" { $11 = $11 - $7 - 50; $7 = "-50.0" } { print }' \
  "$FAULTS/bus_plan_good/flat-func-slow.segments" > "$FAULTS/bus_plan_slack/flat-func-slow.segments"
differs "$FAULTS/bus_plan_good/flat-func-slow.segments" "$FAULTS/bus_plan_slack/flat-func-slow.segments"
awk '$1 == "clocked" { $2 = $2 - 100 } { print }' \
  "$FAULTS/bus_plan_good/flat-shift-slow.segments" > "$FAULTS/bus_plan_gated/flat-shift-slow.segments"
differs "$FAULTS/bus_plan_good/flat-shift-slow.segments" "$FAULTS/bus_plan_gated/flat-shift-slow.segments"
awk '$1 == "enables" && $2 == "u_part2" { $7 = "-5.0" } { print }' \
  "$FAULTS/bus_plan_good/flat-shift-fast.segments" > "$FAULTS/bus_plan_window/flat-shift-fast.segments"
differs "$FAULTS/bus_plan_good/flat-shift-fast.segments" "$FAULTS/bus_plan_window/flat-shift-fast.segments"

# Print make's options that keep a case's timing copies from being timed again.
keep_timing() {
  for run in func-slow func-fast shift-slow shift-fast; do
    printf -- "-o %s " "$FAULTS/$1/flat-$run.segments"
  done
  for corner in slow fast; do
    printf -- "-o %s " "$FAULTS/$1/port-clocks-part-$corner.txt"
  done
}

run_case bus_plan_stage fail "bus: sq: latencies differ, \[1, 2\]" \
  make $MAKE_ARGS checks-bus-plan PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/bus_plan_stage" \
  CHECKS_TOP_NETLIST="$FAULTS/bus_plan_stage/6_final.v" $KEEP $(keep_timing bus_plan_stage)
run_case bus_plan_slack fail "bus: fn u_part3: setup slack -[0-9.]+ ps on the spine side" \
  make $MAKE_ARGS checks-bus-plan PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/bus_plan_slack" \
  $KEEP $(keep_timing bus_plan_slack)
run_case bus_plan_gated fail "bus: shift SS: 100 of [0-9]+ registers get no clock edge" \
  make $MAKE_ARGS checks-bus-plan PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/bus_plan_gated" \
  $KEEP $(keep_timing bus_plan_gated)
run_case bus_plan_window fail "bus: scan_en: u_part2: FF hold slack -5.0 ps at " \
  make $MAKE_ARGS checks-bus-plan PART_DIR="$PART_DIR" TOP_DIR="$TOP_DIR" CHECKS_DIR="$FAULTS/bus_plan_window" \
  $KEEP $(keep_timing bus_plan_window)
