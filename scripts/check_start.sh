#!/usr/bin/env bash
# Compares files with the SHA-256 that a hand-off manifest lists for them.
# usage: check_start.sh MANIFEST FILE...
set -euo pipefail
manifest=$1
shift

for file in "$@"; do
  expected=$(awk -v name="$file" '$1 == name {print $3}' "$manifest")
  if [ -z "$expected" ]; then
    echo "start check: $manifest lists no hash for $file"
    exit 1
  fi
  actual=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$actual" != "$expected" ]; then
    echo "start check: $file has SHA-256 $actual, the manifest lists $expected"
    exit 1
  fi
  echo "start check: $file matches $manifest ($actual)"
done
