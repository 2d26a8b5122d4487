#!/usr/bin/env bash
# Writes out_copy_mutant, the output copy unit with previous_valid stuck at a value after reset
set -euo pipefail

if [ $# -ne 3 ] || [[ ! "$1" =~ ^[01]$ ]]; then
  echo "usage: $0 0|1 RTL_OUT_COPY OUTPUT" >&2
  exit 2
fi
value=$1
source=$2
output=$3

# edited lines, each exactly once in the source
module_line='^module out_copy ($'
advance_line="^      previous_valid  <= 1'b1;\$"
hold_line='^      settle <= settle >> 1;$'
for pattern in "$module_line" "$advance_line" "$hold_line"; do
  if [ "$(grep -c "$pattern" "$source")" -ne 1 ]; then
    echo "$0: '$pattern' is not in $source exactly once" >&2
    exit 1
  fi
done

# The sign-off's survivor forces the next previous_valid to 1 once the reset and crossing branch
# is passed, so both the advance branch and the hold branch take the value.
sed -e "s/$module_line/module out_copy_mutant (/" \
    -e "s/$advance_line/      previous_valid  <= 1'b$value;/" \
    -e "s/$hold_line/      previous_valid <= 1'b$value;\n&/" \
    "$source" > "$output"
