#!/bin/bash
# flat timing of the whole die in sta, one session for each mode and corner
# NO_SPEF=1 times the netlists without parasitics, which never passes
set -uo pipefail
cd "$(dirname "$0")/.."

export TOP=${TOP:-lisp_engine}
export BLOCK=${BLOCK:-lisp_pipe}
export TOP_NETLIST=${TOP_NETLIST:-build/signoff/$TOP/layout/final.v}
export BLOCK_NETLIST=${BLOCK_NETLIST:-build/signoff/$BLOCK/layout/final.v}
export SDC_FILES=${SDC_FILES:-flow/sdc/$TOP.sdc}
export KIT_TCL=${KIT_TCL:-build/kit/kit.tcl}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export MACRO_LIBS=${MACRO_LIBS:-$platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib}
export NO_SPEF=${NO_SPEF:-0}
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
work=${WORK:-build/flat_timing}
threads=${THREADS:-3}

command -v sta >/dev/null || { echo "flat_timing: FAIL: sta not found"; exit 1; }
mkdir -p "$work"
[ -f "$TOP_NETLIST" ] || { echo "flat_timing: FAIL: $TOP_NETLIST not found"; exit 1; }

# a synthesized top keeps the block's parameters on its black-box instances, which sta does not read
if grep -q "^ *$BLOCK *#" "$TOP_NETLIST"; then
    python3 - "$TOP_NETLIST" "$work/$TOP.v" "$BLOCK" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(rf"^(\s*{sys.argv[3]}\s*)#\s*\((?:[^()]|\([^()]*\))*\)", r"\1", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
    export TOP_NETLIST=$work/$TOP.v
fi

status=0
for mode in $modes; do
    for corner in $corners; do
        # signoff 1.6 names its extraction files by corner (SS.spef), earlier versions by extraction (slow.spef)
        case $corner in
            SS) extraction=slow ;;
            FF) extraction=fast ;;
            TT) extraction=typical ;;
            *) echo "flat_timing: FAIL: unknown corner $corner"; exit 1 ;;
        esac
        export MODE=$mode CORNER=$corner
        export TOP_SPEF=${TOP_SPEF_PATTERN:-build/signoff/$TOP/parasitics/CORNER.spef}
        export BLOCK_SPEF=${BLOCK_SPEF_PATTERN:-build/signoff/$BLOCK/parasitics/CORNER.spef}
        for name in TOP_SPEF BLOCK_SPEF; do
            pattern=${!name}
            if [ -f "${pattern//CORNER/$corner}" ]; then
                export $name="${pattern//CORNER/$corner}"
            else
                export $name="${pattern//CORNER/$extraction}"
            fi
        done

        log=$work/${mode}_${corner}.log
        sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
        result=$?
        grep '^flat_timing:' "$log"
        if ! grep -q '^flat_timing: \(PASS\|FAIL\|INCOMPLETE\)' "$log"; then
            tail -5 "$log"
            echo "flat_timing: FAIL: $mode $corner: sta ended without a result (exit $result), log in $log"
            result=1
        fi
        if [ $result -eq 1 ] || { [ $result -ne 0 ] && [ $result -ne 2 ]; }; then
            status=1
        elif [ $result -eq 2 ] && [ $status -eq 0 ]; then
            status=2
        fi
    done
done
exit $status
