#!/usr/bin/env bash
# The test description must refuse RTL that its netlist does not match, and RTL
# that lacks a field it describes
set -euo pipefail
cd "$(dirname "$0")/.."/..

netlist=${1:-build/final/pamlico_tx.v}
chains=${2:-build/testsim/chains.json}
work=${3:-build/testsim/tap_mismatch}

rm -rf "$work"
mkdir -p "$work"

# case name, file under the release 1.0 rtl/, sed expression, line the run must print
cases=(
  "idcode|jtag_tap.sv|s/32'h15054001/32'h15054003/|^FAIL: after reset the data register"
  "status_order|mbist.sv|s/tp_fail\[7:1\], sp_fail, tp_fail\[0\]/tp_fail[7:1], tp_fail[0], sp_fail/|^FAIL: status bit 0 is the fail flag of u_ci_ram0"
  "code|jtag_tap.sv|s/IR_BIST_STATUS = 4'b0101/IR_BIST_STATUS = 4'b0110/|^FAIL: code 0101"
  "no_idcode|jtag_tap.sv|/localparam logic \[31:0\] IDCODE/d|no IDCODE in the RTL"
)

passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name file expression expected <<< "$entry"
  copy=$work/$name
  mkdir -p "$copy"
  cp -r releases/1.0/rtl "$copy/rtl"
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "releases/1.0/rtl/$file" "$copy/rtl/$file"; then
    echo "$name: the change did not apply to $file"
    failed=$((failed + 1))
    continue
  fi
  if python3 scripts/test_doc.py "$netlist" --chains "$chains" --rtl "$copy/rtl" > "$copy/run.log" 2>&1; then
    echo "$name: the test description passed on changed RTL"
    failed=$((failed + 1))
  elif grep -q -- "$expected" "$copy/run.log"; then
    echo "$name: refused ($(grep -m1 -- "$expected" "$copy/run.log"))"
    passed=$((passed + 1))
  else
    echo "$name: failed, but not as expected"
    tail -n 5 "$copy/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
