#!/usr/bin/env bash
# The scan simulation must fail on a netlist with one scan connection cut
set -euo pipefail
cd "$(dirname "$0")/.."/..

netlist=${1:-build/final/pamlico_tx.v}
chains=${2:-build/testsim/chains.json}
broken=${3:-build/testsim/broken}
chain=3

rm -rf "$broken"
mkdir -p "$broken"

# We tie the scan input of the middle flop of one chain to ground. The chain
# description stays that of the good netlist, so the simulation expects the
# full chain and must see it stuck from that flop on.
python3 - "$netlist" "$chains" "$chain" "$broken/pamlico_tx.v" <<'EOF'
import json
import re
import sys

netlist, chains, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
elements = json.load(open(chains))["chains"][chain]["elements"]
flops = [element for element in elements if element["kind"] == "flop"]
flop = flops[len(flops) // 2]["name"]

text = open(netlist).read()
start = text.find(f"\\{flop} ")
if start < 0:
    sys.exit(f"{flop} is not in {netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.SCD\((\\\S+ |[^()]*)\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{flop} has no single SCD connection")
open(out, "w").write(text[:start] + cell + text[end:])
print(f"cut the scan input of {flop}, position {len(flops) // 2 + 1} of chain {chain}")
EOF

log=$broken/scan_sim.log
if make --no-print-directory scan-sim-run SCAN_NETLIST="$broken/pamlico_tx.v" SCAN_RUN="$broken" \
  CHAINS_JSON="$chains" SCAN_SEEDS=1 > "$log" 2>&1; then
  echo "the scan simulation passed on the cut chain"
  echo "0 passed, 1 failed"
  exit 1
fi
if grep -q "^chain $chain: .* wrong" "$log" && [ "$(grep -c "^chain .* wrong" "$log")" = 1 ]; then
  grep "^chain $chain:" "$log"
  echo "the scan simulation found the cut chain"
  echo "1 passed, 0 failed"
else
  tail -n 20 "$log"
  echo "the scan simulation failed, but not on chain $chain alone"
  echo "0 passed, 1 failed"
  exit 1
fi
