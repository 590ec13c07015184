#!/bin/bash
# usage: scripts/scan_flush.sh [--break] NETLIST CHAINS_REPORT WORK
# --break ties one chain's scan input low halfway along in a copy of the netlist (chain 6 of the partition, 130 of
# the top, or BREAK_CHAIN), and the flush must then fail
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
time_limit=${TIME_LIMIT:-300}

fail() {
    echo "scan_flush: FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$report" tb/scan/scan_cells.v tb/scan/scan_flush_tb.sv tb/scan/scan_flush_top_tb.sv \
    tb/scan/lisp_pipe_stub.v; do
    [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work"

# chains of the netlist's own level, held to its scan flop count and to the level's clock domains
python3 - "$netlist" "$report" "$work" <<'PY' || exit 1
import re
import sys

netlist, report, work = sys.argv[1:]
text = open(netlist).read()
modules = re.findall(r"^module\s+(\w+)", text, flags=re.M)
level = next((name for name in ("lisp_engine", "lisp_pipe") if name in modules), None)
if level is None:
    sys.exit(f"scan_flush: FAIL: {netlist} defines {modules}, neither lisp_engine nor lisp_pipe")
start = re.search(r"^module\s+" + level + r"\b", text, flags=re.M).start()
end = text.find("\nendmodule", start)
if end < 0:
    sys.exit(f"scan_flush: FAIL: no endmodule for {level} in {netlist}")
body = text[start:end]

setting = re.search(r"^SCAN_DOMAINS\s*[:?]?=\s*(\S.*)$", open(f"flow/{level}.mk").read(), flags=re.M)
if setting is None:
    sys.exit(f"scan_flush: FAIL: no SCAN_DOMAINS in flow/{level}.mk")
clock_of = {}
for item in setting.group(1).split():
    match = re.fullmatch(r"(\w+):(\d+)-(\d+)", item)
    if match is None:
        sys.exit(f"scan_flush: FAIL: SCAN_DOMAINS item {item} is not CLOCK:LOW-HIGH")
    for chain in range(int(match.group(2)), int(match.group(3)) + 1):
        clock_of[chain] = match.group(1)

lines = open(report).read().splitlines()
header = "chain length output band_y_low band_y_high first last".split()
if not lines or lines[0].split() != header:
    sys.exit(f"scan_flush: FAIL: {report} does not start with the header {' '.join(header)}")
lengths = {}
for number, line in enumerate(lines[1:], start=2):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("inverter", "buffer"):
        sys.exit(f"scan_flush: FAIL: unparsed line {number} of {report}: {line}")
    chain, length = int(fields[0]), int(fields[1])
    if chain in lengths:
        sys.exit(f"scan_flush: FAIL: chain {chain} is listed twice in {report}")
    if fields[2] != ("inverter" if length % 2 else "buffer"):
        sys.exit(f"scan_flush: FAIL: chain {chain} of {length} flops ends in a {fields[2]}")
    lengths[chain] = length
if sorted(lengths) != sorted(clock_of):
    sys.exit(f"scan_flush: FAIL: {report} lists chains {sorted(lengths)}, SCAN_DOMAINS of {level} gives {sorted(clock_of)}")

flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", body, flags=re.M))
if sum(lengths.values()) != flops:
    sys.exit(f"scan_flush: FAIL: the chains hold {sum(lengths.values())} flops and {level} has {flops}")
longest = max(lengths.values())
if longest > 500:
    sys.exit(f"scan_flush: FAIL: a chain of {longest} flops, over 500")

# scan bits outside the level's own chains belong to the partitions, which the top's flush replaces by a stub with
# one flop a bit on clk
width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", body, flags=re.M)
if width is None:
    sys.exit(f"scan_flush: FAIL: no scan_in bus in {level}")
partition_bits = [bit for bit in range(int(width.group(1)) + 1) if bit not in clock_of]
if level == "lisp_pipe" and partition_bits:
    sys.exit(f"scan_flush: FAIL: scan_in bits {partition_bits} of lisp_pipe are on no chain")

with open(f"{work}/chains.txt", "w") as handle:
    for chain in sorted(lengths):
        handle.write(f"{clock_of[chain]} {chain} {lengths[chain]}\n")
    for bit in partition_bits:
        handle.write(f"clk {bit} 1\n")
open(f"{work}/level", "w").write(level + "\n")
clocks = ", ".join(f"{sum(1 for chain in lengths if clock_of[chain] == clock)} on {clock}"
                   for clock in dict.fromkeys(clock_of.values()))
print(f"scan_flush: {level}: {flops} scan flops in {len(lengths)} chains ({clocks}), chains of "
      f"{min(lengths.values())} to {longest}")
if partition_bits:
    print(f"scan_flush: {len(partition_bits)} partition scan bits through the stub, one flop each")
PY
level=$(cat "$work/level")

# the break cuts the chain halfway, where its middle flop takes its scan input
if [ $broken -eq 1 ]; then
    case $level in
        lisp_pipe) default_chain=6 ;;
        lisp_engine) default_chain=130 ;;
    esac
    python3 - "$netlist" "$work/chains.txt" "${BREAK_CHAIN:-$default_chain}" "$work/netlist.v" <<'PY' || exit 1
import re
import sys

source, chains, chain, out = sys.argv[1:]
length = {row.split()[1]: int(row.split()[2]) for row in open(chains)}.get(chain)
if length is None or length < 2:
    sys.exit(f"scan_flush: FAIL: no chain {chain} of two flops or more to break")
text = open(source).read()
chain_in = f"scan_in[{chain}]"
drivers = {}
for match in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", match.group(2)))
    drivers[pins["SI"].strip()] = (match.group(1), pins.get("QN", "").strip())
current = chain_in
for _ in range((length - 1) // 2):
    if current not in drivers:
        sys.exit(f"scan_flush: FAIL: cannot follow chain {chain} from {chain_in} at {current}")
    current = drivers[current][1]
if current not in drivers:
    sys.exit(f"scan_flush: FAIL: cannot follow chain {chain} from {chain_in} at {current}")
name = drivers[current][0]
pattern = re.compile(r"(" + re.escape(name) + r"\s*\((?:.|\n)*?\.SI\()" + re.escape(current) + r"(\s*\))")
text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
if count != 1:
    sys.exit(f"scan_flush: FAIL: could not break {name}")
open(out, "w").write(text)
print(f"scan_flush: chain {chain} broken at {name}, flop {(length - 1) // 2 + 1} of {length}, its scan input tied low")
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

# the kit's set-reset flop, which only the reset synchronisers use, with the two primitives that it needs under
# their guards, because the combinational models may define them already
sequential=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -1)
[ -n "$sequential" ] || fail "no SEQ model under $cells"
{
    echo '`timescale 1ns/10ps'
    awk '/^`ifdef _udp_def_altos_dff_sr_(err_|0)$/ { keep = !seen[$2]++ } keep { print } /^`endif/ { keep = 0 }' "$sequential"
    for flavour in R L SL; do
        sed -n '/^module DFFASRHQNx1_ASAP7_75t_R /,/^endmodule/p' "$sequential" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g"
    done
} > "$work/set_reset_flop.v"
grep -q '^module DFFASRHQNx1_ASAP7_75t_L ' "$work/set_reset_flop.v" || fail "no DFFASRHQNx1 model in $sequential"
models+=("$work/set_reset_flop.v")

benches=(tb/scan/scan_flush_tb.sv)
bench_top=scan_flush_tb
if [ "$level" = lisp_engine ]; then
    benches=(tb/scan/lisp_pipe_stub.v tb/scan/scan_flush_tb.sv tb/scan/scan_flush_top_tb.sv)
    bench_top=scan_flush_top_tb
fi
if ! iverilog -g2012 -o "$work/flush.vvp" -s $bench_top "${models[@]}" tb/scan/scan_cells.v rtl/macros/*.sv \
    "$netlist" "${benches[@]}" > "$work/compile.log" 2>&1; then
    grep -v 'Timing checks are not supported' "$work/compile.log" | head -20
    fail "the netlist does not compile with the bench"
fi

set +e
timeout "$time_limit" vvp -n "$work/flush.vvp" +chains="$work/chains.txt" > "$work/flush.log" 2>&1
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
    chain=${BREAK_CHAIN:-$default_chain}
    if ! grep -q '^scan_flush: FAIL: 1 of [0-9]* chains$' "$work/flush.log" \
        || ! grep "^scan_flush: chain $chain: " "$work/flush.log" | grep -qv ', 0 mismatches$'; then
        echo "scan_flush: FAIL: the flush did not fail on chain $chain alone"
        exit 1
    fi
    echo "scan_flush: the broken chain was rejected, as it must be"
    exit 0
fi
[ $passed -eq 1 ] || exit 1
