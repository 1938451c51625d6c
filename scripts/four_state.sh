#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state.sh    Unknown control outputs after reset, RTL in Icarus
# ----------------------------------------------------------------------------
# Usage: scripts/four_state.sh [REPLACEMENT.sv ...]
# A replacement file stands in for the RTL file that declares the same module.
set -uo pipefail
cd "$(dirname "$0")/.."

name=four_state
work=build/checks/four_state
stop() {
    echo "missing: $1"
    echo "CHECK FAIL $name"
    exit 1
}

for tool in python3 yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || stop "tool $tool"
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || stop "FLOW_HOME does not hold the asap7 platform"
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || stop "top in design.json"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#sources[@]}" -gt 0 ] || stop "file list in design.json"
for replacement in "$@"; do
    [ -f "$replacement" ] || stop "$replacement"
    for module in $(sed -n 's/^ *module *\([A-Za-z_0-9]*\).*/\1/p' "$replacement"); do
        kept=()
        for source in "${sources[@]}"; do
            grep -q "^ *module *$module\b" "$source" || kept+=("$source")
        done
        sources=("${kept[@]}")
    done
    sources+=("$replacement")
    echo "replacement: $replacement"
done
sources+=(models/fakeregfile_64x64.sv)
for source in "${sources[@]}"; do
    [ -f "$source" ] || stop "$source"
done

# ----------------------------------------------------------------------------
# Kit cells and control outputs of the top
# ----------------------------------------------------------------------------
library_reads=""
for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2[0-9]*.lib*; do
    case $library in *_250407.*) continue ;; esac
    library_reads+="read_liberty -lib -overwrite $library; "
done
yosys -q -l "$work/query.log" -p "$library_reads read_slang --top $top --ignore-assertions ${sources[*]};
    tee -q -o $work/cells.txt stat; tee -q -o $work/outputs.txt select -list $top/o:*" >/dev/null 2>&1 \
    || stop "elaboration of the RTL (see $work/query.log)"
mapfile -t cells < <(grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$work/cells.txt" | sort -u)
[ "${#cells[@]}" -gt 0 ] || stop "kit cells in the RTL"
echo "kit cells: ${cells[*]}"
scripts/cell_models.sh "$work/cells.v" "${cells[@]}" || stop "cell models"

sed 's|.*/||' "$work/outputs.txt" | grep -E '(valid|ready|credit|opcode|bogus|bresp|rresp)$|^clk_ctl_out$' \
    | sort > "$work/control_outputs.txt"
[ -s "$work/control_outputs.txt" ] || stop "control outputs of $top"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Icarus has no concurrent assertions: the RTL's reset checks are left out here
# (-gsupported-assertions) and run in the Verilator bench.
iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s wcb_four_state \
    scripts/wcb_four_state.sv "${sources[@]}" "$work/cells.v" >"$work/iverilog.log" 2>&1 \
    || stop "Icarus build (see $work/iverilog.log)"

failures=0
for reset_case in joint ctl_late; do
    log="$work/$reset_case.log"
    timeout 600 vvp -n "$work/four_state.vvp" +case=$reset_case >"$log" 2>&1
    grep -E '^(case|unknown) ' "$log"
    if ! grep -q "^RESULT $reset_case pass$" "$log"; then
        grep -q "^RESULT $reset_case " "$log" || echo "missing: result of case $reset_case (see $log)"
        failures=$((failures + 1))
    fi
done

# Every control output of the top is watched, and nothing else.
grep '^watch ' "$work/joint.log" | awk '{print $2}' | sort > "$work/watched.txt"
if ! diff -q "$work/control_outputs.txt" "$work/watched.txt" >/dev/null; then
    echo "watched outputs differ from the top's control outputs:"
    diff "$work/control_outputs.txt" "$work/watched.txt" | grep '^[<>]'
    failures=$((failures + 1))
else
    echo "watched outputs: $(wc -l <"$work/watched.txt"), every control output of $top"
fi

if [ "$failures" -gt 0 ]; then
    echo "CHECK FAIL $name"
    exit 1
fi
echo "CHECK PASS $name"
