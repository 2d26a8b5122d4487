#!/usr/bin/env bash
# Revision B's own checks on a stage with no files: every check must fail on
# its missing input, and the whole rule with them
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/b/checks/test-absent}
rm -rf "$out"
mkdir -p "$out"

make --no-print-directory b-own-checks B_CHECK_STAGE=absent B_CHECK_OUT="$out" > "$out/own_checks.log" 2>&1
status=$?
cat "$out/summary.txt" 2>/dev/null

rules=$(make --no-print-directory -s -f Makefile -f <(printf 'print-own-checks:\n\t@echo $(B_OWN_CHECKS)\n') \
  print-own-checks)
passed=0
failed=0
for rule in $rules; do
  if grep -q "^$rule  *FAIL " "$out/summary.txt" && grep -q "missing input: " "$out/logs/$rule.log"; then
    passed=$((passed + 1))
  else
    echo "$rule: no failure on its missing input"
    failed=$((failed + 1))
  fi
done
if [ "$status" -eq 0 ] || [ -z "$rules" ]; then
  echo "make b-own-checks exited $status with $(echo $rules | wc -w) checks"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
