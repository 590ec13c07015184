#!/bin/bash
# usage: scripts/scan_flush.sh [--break] NETLIST CHAINS_REPORT WORK
# --break ties one scan input low in a copy of the netlist, and the flush must then fail
set -euo pipefail
cd "$(dirname "$0")/.."

broken=0
if [ "${1:-}" = --break ]; then
    broken=1
    shift
fi
[ $# -eq 3 ] || { echo "usage: $0 [--break] NETLIST CHAINS_REPORT WORK"; exit 2; }
netlist=$1
report=$2
work=$3
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${TIME_LIMIT:-900}

fail() {
    echo "scan_flush: FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$report" tb/scan/scan_cells.v tb/scan/scan_flush_tb.sv; do
    [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work"

# chain lengths from the stitcher, held to the netlist's scan flop count
python3 - "$netlist" "$report" "$work/lengths.hex" <<'PY' || exit 1
import re
import sys

netlist, report, out = sys.argv[1:]
rows = [line.split() for line in open(report).read().splitlines()[1:] if line.strip()]
lengths = {int(row[0]): int(row[1]) for row in rows}
if sorted(lengths) != list(range(16)):
    sys.exit(f"scan_flush: FAIL: {report} lists chains {sorted(lengths)}, not 0 to 15")
flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", open(netlist).read(), flags=re.M))
if sum(lengths.values()) != flops:
    sys.exit(f"scan_flush: FAIL: the chains hold {sum(lengths.values())} flops and the netlist has {flops}")
longest = max(lengths.values())
if longest > 500:
    sys.exit(f"scan_flush: FAIL: a chain of {longest} flops, over 500")
with open(out, "w") as handle:
    for chain in range(16):
        handle.write(f"{lengths[chain]:x}\n")
print(f"scan_flush: {flops} scan flops in the netlist, chains of {min(lengths.values())} to {longest}")
PY

# the break cuts the seventh chain halfway, where its 175th flop takes its scan input
if [ $broken -eq 1 ]; then
    python3 - "$netlist" "$work/netlist.v" <<'PY' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
chain_in = "scan_in[6]"
net = re.escape(chain_in) if re.search(r"\.SI\(" + re.escape(chain_in) + r"\)", text) else None
drivers = {}
for match in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
    drivers[pins["SI"].strip()] = (match.group(1), pins.get("QN", "").strip())
current = chain_in
for _ in range(174):
    if current not in drivers:
        sys.exit(f"scan_flush: FAIL: cannot follow chain 6 from {chain_in} at {current}")
    current = drivers[current][1]
name = drivers[current][0]
pattern = re.compile(r"(" + re.escape(name) + r"\s*\((?:.|\n)*?\.SI\()" + re.escape(current) + r"(\s*\))")
text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
if count != 1:
    sys.exit(f"scan_flush: FAIL: could not break {name}")
open(sys.argv[2], "w").write(text)
print(f"scan_flush: chain 6 broken at {name}, its scan input tied low")
PY
    netlist=$work/netlist.v
fi

# combinational cells from the kit's RVT models, one copy for each threshold voltage
models=()
for group in AO OA INVBUF SIMPLE; do
    source_model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$source_model" ] || fail "no $group model under $cells"
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$source_model" > "$work/${group}_${flavour}.v"
        models+=("$work/${group}_${flavour}.v")
    done
done
[ -f "$cells/empty.v" ] || fail "no $cells/empty.v"
for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$cells/empty.v" > "$work/empty_${flavour}.v"
    models+=("$work/empty_${flavour}.v")
done

if ! iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb "${models[@]}" tb/scan/scan_cells.v rtl/macros/*.sv \
    "$netlist" tb/scan/scan_flush_tb.sv > "$work/compile.log" 2>&1; then
    grep -v 'Timing checks are not supported' "$work/compile.log" | head -20
    fail "the netlist does not compile with the bench"
fi

set +e
timeout "$time_limit" vvp -n "$work/flush.vvp" +lengths="$work/lengths.hex" > "$work/flush.log" 2>&1
result=$?
set -e
grep '^scan_flush:' "$work/flush.log" || true
passed=0
if [ $result -eq 0 ] && grep -q '^scan_flush: PASS' "$work/flush.log" && ! grep -q '^scan_flush: FAIL' "$work/flush.log"; then
    passed=1
fi
[ $result -eq 124 ] && echo "scan_flush: FAIL: no result within $time_limit s"

if [ $broken -eq 1 ]; then
    if [ $passed -eq 1 ]; then
        echo "scan_flush: FAIL: the flush passed a broken chain"
        exit 1
    fi
    echo "scan_flush: the broken chain was rejected, as it must be"
    exit 0
fi
[ $passed -eq 1 ] || exit 1
