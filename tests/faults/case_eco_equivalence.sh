#!/bin/bash
# ECO equivalence step on a hidden change

set -u
cd "$(dirname "$0")/../.."

FAULTS=${FAULTS:-build/faults}
THREADS=${THREADS:-4}
PYTHON=${PYTHON:-python3}
TEST_PATCH=tests/cases/eco_status_raise.patch
folder=$FAULTS/eco_equivalence
failed=0

rm -rf "$folder"
mkdir -p "$folder/edit/a/rtl" "$folder/edit/b/rtl"
for input in "$TEST_PATCH" build/top/6_final.odb build/part/scupper_part.lef eco/base.md5; do
  if [ ! -f "$input" ]; then
    echo "eco equivalence: FAIL missing $input"
    exit 1
  fi
done

# Write a second patch on top of the test patch: the symbol's last block
# becomes 62 instead of 63. The changed compare needs block 62 or 63 at a
# block's last row, which none of the cone value patterns reaches.
echo "eco equivalence: planting a change that the cone values do not show"
cp rtl/packet_decoder.sv "$folder/edit/a/rtl/"
patch -d "$folder/edit/a" -p1 -s --no-backup-if-mismatch < "$TEST_PATCH" || { echo "eco equivalence: FAIL $TEST_PATCH does not apply"; exit 1; }
sed "s/^        in_symbol <= block != 6'd63;$/        in_symbol <= block != 6'd62;/" "$folder/edit/a/rtl/packet_decoder.sv" \
  > "$folder/edit/b/rtl/packet_decoder.sv"
(cd "$folder/edit" && diff -u a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv) | sed '1,2s/\t.*//' > "$folder/hidden.patch"
if ! grep -q "^+ *in_symbol <= block != 6'd62;" "$folder/hidden.patch"; then
  echo "eco equivalence: FAIL the plant left packet_decoder.sv unchanged"
  exit 1
fi

# Run the stage up to its equivalence check, once with the test patch alone
# and once with the hidden change added.
for name in good hidden; do
  patches=$TEST_PATCH
  if [ $name = hidden ]; then
    patches="$TEST_PATCH $folder/hidden.patch"
  fi
  echo "eco equivalence: $name: stage up to the equivalence check with $patches"
  make --no-print-directory THREADS="$THREADS" PYTHON="$PYTHON" eco-equivalence ECO_PATCHES="$patches" \
    ECO_DIR="$folder/$name" ECO_TOP_DIR="$folder/$name/top" > "$folder/$name.log" 2>&1
  echo "$?" > "$folder/$name.status"
  grep -h "^eco: [0-9]* of [0-9]* cone ends differ\|^eco: changed\|^eco: equivalence took\|^eco: FAIL" "$folder/$name.log" \
    | sed "s/^/eco equivalence:   /"
done

# The good run must pass the check.
if [ "$(cat "$folder/good.status")" -ne 0 ] || [ ! -f "$folder/good/top/equivalence.ok" ]; then
  echo "eco equivalence: FAIL the test patch alone did not pass the equivalence check"
  tail -5 "$folder/good.log" | sed "s/^/eco equivalence:   /"
  failed=$((failed + 1))
fi

# The hidden change must pass the cone values unseen, then stop the stage
# at the equivalence check, before the layout, with in_symbol named.
top=$folder/hidden/top
if [ "$(cat "$folder/hidden.status")" -eq 0 ]; then
  echo "eco equivalence: FAIL the stage passed a patch that misses the hidden change"
  failed=$((failed + 1))
elif ! grep -q "^eco: FAIL the patched netlist is not proved equal to the new netlist" "$folder/hidden.log"; then
  echo "eco equivalence: FAIL the stage stopped before the equivalence check"
  tail -5 "$folder/hidden.log" | sed "s/^/eco equivalence:   /"
  failed=$((failed + 1))
elif grep -q "in_symbol" "$top/patch.txt"; then
  echo "eco equivalence: FAIL the cone values showed the hidden change, so the case tests nothing"
  failed=$((failed + 1))
elif [ -e "$top/6_final.odb" ] || [ -e "$top/equivalence.ok" ]; then
  echo "eco equivalence: FAIL the stage went on to the layout"
  failed=$((failed + 1))
elif ! grep -qs "u_decoder\.in_symbol" "$top"/equivalence/*.log; then
  echo "eco equivalence: FAIL the check stopped without naming u_decoder.in_symbol"
  failed=$((failed + 1))
else
  echo "eco equivalence: hidden change stopped at the equivalence check, which names u_decoder.in_symbol"
fi

if [ $failed -eq 0 ]; then
  echo "eco equivalence: PASS the stage stopped at the equivalence check on the hidden change"
else
  echo "eco equivalence: FAIL $failed checks"
  exit 1
fi
