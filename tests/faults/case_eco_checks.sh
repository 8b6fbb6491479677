#!/bin/bash
# ECO checks on a bad input

set -u
cd "$(dirname "$0")/../.."

FAULTS=${FAULTS:-build/faults}
PYTHON=${PYTHON:-python3}
ECO_TOP_DIR=${ECO_TOP_DIR:-build/eco_test/top}
TOP_DIR=${TOP_DIR:-build/top}
PART_DIR=${PART_DIR:-build/part}
folder=$FAULTS/eco_checks
failed=0

rm -rf "$folder"
mkdir -p "$folder"
for input in "$ECO_TOP_DIR/6_final.v" "$ECO_TOP_DIR/patch.txt" "$TOP_DIR/6_final.v" "$PART_DIR/6_final.v"; do
  if [ ! -f "$input" ]; then
    echo "eco checks: FAIL missing $input, run make eco-test first"
    exit 1
  fi
done

# The base check must pass on the recorded checksums, and fail once one
# digit of them is changed.
echo "eco checks: base check against the recorded checksums"
if ! md5sum --strict --quiet -c eco/base.md5 > "$folder/base_good.log" 2>&1; then
  echo "eco checks: FAIL the base differs from eco/base.md5 already, so the changed checksum tests nothing"
  head -3 "$folder/base_good.log" | sed "s/^/eco checks:   /"
  exit 1
fi
echo "eco checks: base check against a changed checksum"
awk 'NR == 1 { first = substr($0, 1, 1); $0 = (first == "0" ? "1" : "0") substr($0, 2) } { print }' eco/base.md5 \
  > "$folder/base.md5"
if md5sum --strict --quiet -c "$folder/base.md5" > "$folder/base.log" 2>&1; then
  echo "eco checks: FAIL the base check passed a wrong checksum"
  failed=$((failed + 1))
else
  echo "eco checks: base check failed as expected: $(grep -m1 FAILED "$folder/base.log")"
fi

# Swap the scan inputs of err_sync's register and the next flop of the file:
# the chain check must fail.
echo "eco checks: chain check on a netlist with two scan inputs swapped"
"$PYTHON" - "$ECO_TOP_DIR/6_final.v" "$folder/6_final.v" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("u_decoder.err_sync$")
inputs = list(re.finditer(r"\.SI\(([^)]*)\)", text[start:]))[:2]
first, second = inputs
swapped = (text[:start + first.start(1)] + second.group(1) + text[start + first.end(1):start + second.start(1)]
           + first.group(1) + text[start + second.end(1):])
open(sys.argv[2], "w").write(swapped)
print(f"eco checks: swapped SI nets {first.group(1)} and {second.group(1)}")
PYTHON
"$PYTHON" flow/eco/chains.py --base "$TOP_DIR/6_final.v" --eco "$folder/6_final.v" --block "$PART_DIR/6_final.v" \
  --patch "$ECO_TOP_DIR/patch.txt" --lef $(tclsh flow/kit_files.tcl lefs scupper) "$PART_DIR/scupper_part.lef" \
  > "$folder/chains.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "eco checks: FAIL the chain check passed swapped scan inputs"
  failed=$((failed + 1))
elif grep -q "^chains: FAIL" "$folder/chains.log"; then
  echo "eco checks: chain check failed as expected: $(grep -m1 '^chains: FAIL' "$folder/chains.log")"
else
  echo "eco checks: FAIL the chain check stopped without a verdict"
  tail -3 "$folder/chains.log" | sed "s/^/eco checks:   /"
  failed=$((failed + 1))
fi

if [ $failed -eq 0 ]; then
  echo "eco checks: PASS both checks failed on their bad inputs"
else
  echo "eco checks: FAIL $failed checks passed a bad input"
  exit 1
fi
