#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# status3_source.sh    STATUS[3] source monitor on the bench's ENABLE runs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

name=status3_source
design=${1:-}
work=${2:-}
replacements=${3:-}
monitor=tb/status3_source_monitor.sv
runs=(registers resets)
jobs=${STATUS3_JOBS:-4}
seconds=${STATUS3_SECONDS:-120}
stop() {
    echo "missing: $1"
    echo "CHECK FAIL $name"
    exit 1
}

[ -n "$design" ] && [ -n "$work" ] || stop "design file and work folder arguments"
[ -f "$design" ] || stop "design file $design"
[ -f "$monitor" ] || stop "monitor $monitor"
[ -z "$replacements" ] || [ -d "$replacements" ] || stop "replacements folder $replacements"
for tool in python3 verilator make yosys timeout; do
    command -v "$tool" >/dev/null || stop "tool $tool"
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
python3 - "$design" >"$work/sources.sh" <<'END' || stop "top, files and first clock in $design"
import json, shlex, sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
values = {
    "top":       bench["top"],
    "timescale": bench.get("timescale") or "1ns/1ps",
    "period":    f"+period_ns={period:g}" if period else "",
    "rtl":       design["files"],
    "bench":     bench["files"],
    "includes":  design.get("inc", []) + bench.get("inc", []),
    "macros":    design.get("macros", []),
}
for name, value in values.items():
    words = value if isinstance(value, list) else [value] if value else []
    print(f"{name}=({' '.join(shlex.quote(word) for word in words)})")
END
source "$work/sources.sh"
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || stop "file lists in $design"

if [ -n "$replacements" ]; then
    for i in "${!rtl[@]}"; do
        replacement="$replacements/$(basename "${rtl[$i]}")"
        if [ -f "$replacement" ] && ! cmp -s "$replacement" "${rtl[$i]}"; then
            echo "replacement: $replacement"
            rtl[$i]=$replacement
        fi
    done
fi

models=()
for macro in "${macros[@]}"; do
    models+=("models/$macro.sv")
done
for source in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
    [ -f "$source" ] || stop "$source"
done

mapfile -t cells < <(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' "${rtl[@]}" | sort -u)
if [ "${#cells[@]}" -gt 0 ]; then
    scripts/cell_models.sh "$work/cells.v" "${cells[@]}" >"$work/cells.log" 2>&1 \
        || stop "cell models (see $work/cells.log)"
    models+=("$work/cells.v")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The flags follow the sign-off's bench build. Its run selection compiles to
# one coroutine of about 25 MB of C++, so -O0 keeps the build near a minute.
folders=()
for folder in "${includes[@]}" $(printf '%s\n' "${rtl[@]}" "${bench[@]}" | xargs -n1 dirname | sort -u) .; do
    folders+=("-I$folder")
done
timeout 600 verilator --binary --timing --timescale "${timescale[0]}" -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "${top[0]}" --Mdir "$work/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
    "${folders[@]}" "${models[@]}" "${rtl[@]}" "$monitor" "${bench[@]}" >"$work/build.log" 2>&1 \
    || stop "build of the bench (see $work/build.log)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
declare -A codes
for run in "${runs[@]}"; do
    timeout "$seconds" "$work/obj/bench" +verilator+seed+1 +test=$run "${period[@]}" >"$work/$run.log" 2>&1
    codes[$run]=$?
    grep -E '^(status3 source:|run )' "$work/$run.log"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for run in "${runs[@]}"; do
    failure=$(grep -m1 '^BENCH FAIL' "$work/$run.log")
    if [ -n "$failure" ]; then
        echo "CHECK FAIL $name: $failure"
        exit 1
    fi
done

pattern="^status3 source: ([0-9]+) changes of the core's copy, ([0-9]+) mismatches$"
for run in "${runs[@]}"; do
    log=$work/$run.log
    code=${codes[$run]}
    [ "$code" -ne 124 ] || stop "verdict of run $run, stopped after $seconds s (see $log)"
    [ "$code" -eq 0 ] || stop "verdict of run $run, exit code $code (see $log)"
    ! grep -qE '%(Error|Fatal)' "$log" || stop "verdict of run $run, $(grep -m1 -E '%(Error|Fatal)' "$log")"
    grep -qx 'BENCH PASS' "$log" || stop "pass line of run $run (see $log)"

    summary=$(grep -m1 '^status3 source:' "$log")
    [[ $summary =~ $pattern ]] || stop "monitor summary of run $run (see $log)"
    if [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -ne 0 ]; then
        echo "CHECK FAIL $name: run $run, $summary"
        exit 1
    fi
done
echo "BENCH PASS"
echo "CHECK PASS $name"
