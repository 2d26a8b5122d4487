#!/usr/bin/env bash
# The BIST drop check passes on the simulated activity, and fails with a limit
# under its drop and with activity on too few pins
set -uo pipefail
cd "$(dirname "$0")/.."

dir=${DROP_TEST_DIR:-build/physchecks/test_drop}
saif=${BIST_SAIF:-build/physchecks/drop/pins.saif.gz}
if [ ! -s "$saif" ]; then
  echo "0 passed, 1 failed: no activity in $saif (make check-bist-drop writes it)"
  exit 1
fi
rm -rf "$dir"
mkdir -p "$dir"
passed=0
failed=0

check() {
  local name=$1 expected=$2 verdict=$3
  shift 3
  mkdir -p "$dir/$name"
  env BIST_SAIF="$saif" "$@" DROP_DIR="$dir/$name" \
    ${OPENROAD:-openroad} -exit -no_init scripts/check_bist_drop.tcl > "$dir/$name/drop.log" 2>&1
  local status=$?
  echo "== $name"
  cat "$dir/$name/drop.rpt" 2>/dev/null
  if [ "$status" -eq "$expected" ] && grep -q "$verdict" "$dir/$name/drop.rpt" 2>/dev/null; then
    passed=$((passed + 1))
  else
    echo "$name: exit $status, expected $expected with '$verdict' in the report"
    failed=$((failed + 1))
  fi
}

# the activity as simulated
check good 0 '^VSS .* ok$'

# a limit under the drop at both scales
check limit 1 ' over$' DROP_LIMIT_PCT=0.2 DROP_SCALED_LIMIT_PCT=0.25

# the same activity with the cells taken out, so that only the ports keep theirs
zcat "$saif" | awk '/^\(INSTANCE / && ++scopes > 2 { skip = 2; next }
  skip { if ($0 == ")") skip--; next }
  { print }' | gzip > "$dir/ports_only.saif.gz"
check ports_only 1 ' low$' BIST_SAIF="$dir/ports_only.saif.gz"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
