#!/bin/bash
# usage: scripts/run_four_state.sh [lisp_pipe|lisp_engine|all]
# PIPE_NETLIST and TOP_NETLIST choose the netlists, WORK the scratch folder
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-all}
pipe_netlist=${PIPE_NETLIST:-build/lisp_pipe/1_synth.v}
top_netlist=${TOP_NETLIST:-build/lisp_engine/1_synth.v}
work=${WORK:-build/four_state}
time_limit=${TIME_LIMIT:-1800}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "four_state: FAIL: $*"
    exit 1
}

case $level in
    lisp_pipe) levels=(lisp_pipe) ;;
    lisp_engine) levels=(lisp_engine) ;;
    all) levels=(lisp_pipe lisp_engine) ;;
    *) fail "unknown level $level" ;;
esac

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$pipe_netlist" tb/four_state/seq_cells.v tb/four_state/pipe_four_state_tb.sv tb/four_state/engine_four_state_tb.sv; do
    [ -f "$file" ] || fail "$file not found"
done
if [[ " ${levels[*]} " == *" lisp_engine "* ]]; then
    [ -f "$top_netlist" ] || fail "$top_netlist not found"
fi
mkdir -p "$work"

# rtl probe
if iverilog -g2012 -o "$work/rtl_probe.vvp" -s lisp_engine rtl/lisp_pkg.sv rtl/lib/*.sv rtl/macros/*.sv rtl/pipe/*.sv \
    rtl/top/*.sv > "$work/rtl_probe.log" 2>&1; then
    echo "four_state: Icarus reads the RTL, but this run simulates the netlists"
else
    echo "four_state: Icarus cannot read the RTL ($(grep -m1 -E 'sorry|error' "$work/rtl_probe.log")), so the netlists are simulated"
fi

# cell models, one copy for each threshold voltage
# the kit ships RVT models only, and the sequential cells come from tb/four_state
models=()
for group in AO OA INVBUF SIMPLE; do
    source_model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$source_model" ] || fail "no $group model under $cells"
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$source_model" > "$work/${group}_${flavour}.v"
        models+=("$work/${group}_${flavour}.v")
    done
done
for flavour in R L; do
    sed "s/_ASAP7_75t_L\b/_ASAP7_75t_${flavour}/g" tb/four_state/seq_cells.v > "$work/seq_${flavour}.v"
    models+=("$work/seq_${flavour}.v")
done
if [ -f "$cells/empty.v" ]; then
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$cells/empty.v" > "$work/empty_${flavour}.v"
        models+=("$work/empty_${flavour}.v")
    done
fi

status=0
for name in "${levels[@]}"; do
    netlists=("$pipe_netlist")
    bench=tb/four_state/pipe_four_state_tb.sv
    top=pipe_four_state_tb
    if [ "$name" = lisp_engine ]; then
        # synthesis keeps the partition's parameters on its black-box instances, which the hardened block does not have
        python3 - "$top_netlist" "$work/lisp_engine.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(\s*lisp_pipe\s*)#\s*\((?:[^()]|\([^()]*\))*\)", r"\1", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
        netlists+=("$work/lisp_engine.v")
        bench=tb/four_state/engine_four_state_tb.sv
        top=engine_four_state_tb
    fi

    if ! iverilog -g2012 -o "$work/$name.vvp" -s $top "${models[@]}" rtl/macros/*.sv "${netlists[@]}" $bench \
        > "$work/$name.compile.log" 2>&1; then
        grep -v 'Timing checks are not supported' "$work/$name.compile.log" | head -20
        echo "four_state: FAIL: $name: the netlist does not compile with the bench"
        status=1
        continue
    fi

    started=$(date +%s)
    set +e
    timeout "$time_limit" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    result=$?
    set -e
    grep '^four_state:' "$work/$name.log" || true
    echo "four_state: $name: $(( $(date +%s) - started )) s of simulation, log in $work/$name.log"
    if [ $result -ne 0 ] || ! grep -q "^four_state: PASS: $name\$" "$work/$name.log" || grep -q '^four_state: FAIL' "$work/$name.log"; then
        [ $result -eq 124 ] && echo "four_state: FAIL: $name: no result within $time_limit s"
        echo "four_state: FAIL: $name"
        status=1
    fi
done
exit $status
