#!/usr/bin/env bash
# The start check must refuse a changed file and a file that the manifest lacks.
set -euo pipefail
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

printf 'design\n' > "$work/start.def"
hash=$(sha256sum "$work/start.def" | cut -d' ' -f1)
printf '%s  %s  %s\n' "$work/start.def" 6 "$hash" > "$work/manifest.rst"

bash scripts/check_start.sh "$work/manifest.rst" "$work/start.def"

printf 'changed\n' > "$work/start.def"
if bash scripts/check_start.sh "$work/manifest.rst" "$work/start.def"; then
  echo "FAIL: a changed start file passed"
  exit 1
fi
if bash scripts/check_start.sh "$work/manifest.rst" "$work/other.def"; then
  echo "FAIL: a file without a listed hash passed"
  exit 1
fi
echo "PASS: the start check refuses a changed or unlisted file"
