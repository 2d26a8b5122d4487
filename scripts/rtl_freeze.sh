#!/usr/bin/env bash
# Write or check the list of revision B's frozen RTL files with their SHA-256.
# usage: rtl_freeze.sh --write|--check LIST [ROOT] [REASON]
set -euo pipefail
mode=$1
list=$(realpath -m "$2")
reason=${4:-}
cd "${3:-.}"

files() {
  find rtl -type f | LC_ALL=C sort
}

case $mode in
  --write)
    {
      echo "# Revision B's RTL at its freeze, made by scripts/rtl_freeze.sh --write"
      if [ -n "$reason" ]; then
        echo "# $reason"
      fi
      files | xargs sha256sum
    } > "$list"
    ;;
  --check)
    [ -s "$list" ] || { echo "rtl freeze: no list at $list"; exit 1; }
    status=0
    grep -v '^#' "$list" | sha256sum --check --quiet - || status=1
    if ! diff <(grep -v '^#' "$list" | awk '{print $2}') <(files) > /dev/null; then
      echo "rtl freeze: the files under rtl/ differ from the list:"
      diff <(grep -v '^#' "$list" | awk '{print $2}') <(files) | grep '^[<>]' || true
      status=1
    fi
    if [ $status -eq 0 ]; then
      echo "rtl freeze: $(grep -vc '^#' "$list") files of rtl/ equal to the frozen list"
    fi
    exit $status
    ;;
  *)
    echo "usage: rtl_freeze.sh --write|--check LIST [ROOT] [REASON]"
    exit 2
    ;;
esac
