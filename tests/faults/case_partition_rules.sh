#!/bin/bash
# Partition input rules on a broken stimulus

set -u
cd "$(dirname "$0")/../.."

FAULTS=${FAULTS:-build/faults}
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
CASE_SECONDS=${CASE_SECONDS:-300}
folder=$FAULTS/partition_rules
expected="^BENCH FAIL broken_rule: cycle [0-9]+: input rule 8 broken: broadcast words in consecutive cycles"

rm -rf "$folder"
mkdir -p "$folder"

# Build the partition's bench from the sources that its sign-off
# configuration lists, as the sign-off bench check builds it.
sources=$("$PYTHON" -c "import json; design = json.load(open('designs/scupper_part.json')); \
print(' '.join(design['files'] + design['bench']['files']))") || exit 1
models="tb/macros/fakeram_256x128.sv tb/macros/fakeram7_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv"
echo "rules: building the partition bench in $folder"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" \
    --top-module scupper_part_tb --Mdir "$folder/obj" -o bench -Irtl -Itb $models $sources \
    > "$folder/build.log" 2>&1; then
  grep -h "%Error" "$folder/build.log" | head -10 | sed "s/^/rules:   /"
  echo "rules: FAIL the bench did not build"
  exit 1
fi

# Send one scale word a cycle after another, which input rule 8 forbids.
echo "rules: running +test=broken_rule"
timeout "$CASE_SECONDS" "$folder/obj/bench" +test=broken_rule +period_ns=0.941 > "$folder/run.log" 2>&1
status=$?
seen=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$folder/run.log")
echo "rules: status $status, ${seen:-no verdict}"

# verdict
if [ $status -eq 124 ]; then
  echo "rules: FAIL the run was stopped after $CASE_SECONDS s"
  exit 1
fi
if [ $status -eq 0 ] || grep -q "^BENCH PASS" "$folder/run.log"; then
  echo "rules: FAIL the bench passed a broken input rule"
  exit 1
fi
if ! grep -q -E "$expected" "$folder/run.log"; then
  echo "rules: FAIL the run did not fail first on input rule 8"
  tail -5 "$folder/run.log" | sed "s/^/rules:   /"
  exit 1
fi
echo "rules: PASS the bench failed on input rule 8"
