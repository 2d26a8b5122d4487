#!/usr/bin/env bash
# The four-state check must fail on release 1.0 RTL where the spi_miso flop has no reset
set -euo pipefail
cd "$(dirname "$0")/.."/..

copy=build/testsim/lost_reset
rm -rf "$copy"
mkdir -p "$copy"
cp -r releases/1.0/rtl "$copy/rtl"

# The flop keeps its clocked clear outside reads, so only the reset pulse
# before the first clock edge can show it unknown.
python3 - "$copy/rtl/spi_target.sv" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
block = re.compile(r"always_ff @\(posedge clk or negedge rst_n\) begin\n(\s*)if \(!rst_n\) begin\n"
                   r"\s*spi_miso <= 1'b0;\n[^\n]*\n\s*end else ")
text, count = block.subn(r"always_ff @(posedge clk) begin\n\1", text)
if count != 1:
    sys.exit(f"no reset of spi_miso in {path}")
open(path, "w").write(text)
print("removed the reset of spi_miso and its shift register")
EOF

log=$copy/four_state.log
if make --no-print-directory four-state-rtl FOURSTATE_RTL="$copy/rtl" FOURSTATE_RUN="$copy" \
    FOURSTATE_SEEDS=1 > "$log" 2>&1; then
  echo "the four-state check passed without the reset"
  echo "0 passed, 1 failed"
  exit 1
fi
if grep -q "spi_miso is x" "$log" && ! grep -v "spi_miso" "$log" | grep -q " is [xz]"; then
  grep -m 1 "spi_miso is x" "$log"
  echo "the four-state check found the flop without reset"
  echo "1 passed, 0 failed"
else
  tail -n 20 "$log"
  echo "the four-state check failed, but not on spi_miso alone"
  echo "0 passed, 1 failed"
  exit 1
fi
