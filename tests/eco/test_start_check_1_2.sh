#!/usr/bin/env bash
# The release 1.2 stage starts from the release 1.1 database. Its manifest
# must list both start files, and the check must refuse a changed one.
set -euo pipefail
manifest=$(pwd)/runs/handoff-1.1.rst
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cd "$work"
mkdir -p build/eco1/final
printf 'changed\n' > build/eco1/final/pamlico_tx.def
printf 'changed\n' > build/eco1/final/pamlico_tx.odb
for file in build/eco1/final/pamlico_tx.def build/eco1/final/pamlico_tx.odb; do
  if output=$(bash "$OLDPWD/scripts/check_start.sh" "$manifest" "$file"); then
    echo "FAIL: a changed $file passed the start check"
    exit 1
  fi
  echo "$output"
  case "$output" in
    *"the manifest lists"*) ;;
    *)
      echo "FAIL: the manifest lists no hash for $file"
      exit 1
      ;;
  esac
done
echo "PASS: the 1.1 manifest lists both start files, and a changed file is refused"
