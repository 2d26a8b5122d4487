#!/usr/bin/env bash
# The freeze check passes on rtl/ as listed and fails on a changed, a missing
# and an unlisted file
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
list=$root/freeze/rtl-b.sha256
failures=0

expect() {
  local name=$1 want=$2
  shift 2
  local copy
  copy=$(mktemp -d)
  cp -r "$root/rtl" "$copy/rtl"
  "$@" "$copy"
  if bash "$root/scripts/rtl_freeze.sh" --check "$list" "$copy" > "$copy/out" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok   $name: $got ($(tail -n 1 "$copy/out"))"
  else
    echo "FAIL $name: $got, expected $want"
    cat "$copy/out"
    failures=$((failures + 1))
  fi
  rm -rf "$copy"
}

expect "rtl as listed" pass true
expect "a constant changed" fail sh -c 'sed -i "s/16'"'"'h0200/16'"'"'h0201/" "$0/rtl/reg_file.sv" && grep -q "16'"'"'h0201" "$0/rtl/reg_file.sv"'
expect "a file missing" fail sh -c 'rm "$0/rtl/scrambler.sv"'
expect "a file added" fail sh -c 'echo "module spare; endmodule" > "$0/rtl/spare.sv"'

echo "$failures failed"
[ $failures -eq 0 ]
