#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# snoops_wrap.sh    The bench's SNOOPS wrap run on the RTL
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

name=snoops_wrap
design=${1:-}
work=${2:-}
replacements=${3:-}
jobs=${WRAP_JOBS:-4}
seconds=${WRAP_SECONDS:-120}
stop() {
    echo "missing: $1"
    echo "CHECK FAIL $name"
    exit 1
}

[ -n "$design" ] && [ -n "$work" ] || stop "design file and work folder arguments"
[ -f "$design" ] || stop "design file $design"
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
    "top": bench["top"],
    "timescale": bench.get("timescale") or "1ns/1ps",
    "period": f"+period_ns={period:g}" if period else "",
    "rtl": design["files"],
    "bench": bench["files"],
    "includes": design.get("inc", []) + bench.get("inc", []),
    "macros": design.get("macros", []),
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
# The flags follow the sign-off's bench build, with the deposit compiled in.
# The bench's run selection becomes one coroutine of about 25 MB of C++, which
# takes minutes to optimise, so everything is compiled at -O0 (about 50 s).
folders=()
for folder in "${includes[@]}" $(printf '%s\n' "${rtl[@]}" "${bench[@]}" | xargs -n1 dirname | sort -u) .; do
    folders+=("-I$folder")
done
timeout 600 verilator --binary --timing --timescale "${timescale[0]}" -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= -DSNOOPS_DEPOSIT --x-initial unique --x-assign unique \
    --top-module "${top[0]}" --Mdir "$work/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" \
    "${folders[@]}" "${models[@]}" "${rtl[@]}" "${bench[@]}" >"$work/build.log" 2>&1 \
    || stop "build of the bench (see $work/build.log)"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$work/run.log
timeout "$seconds" "$work/obj/bench" +verilator+seed+1 +test=$name "${period[@]}" >"$log" 2>&1
code=$?
grep -E '^(snoops wrap:|run )' "$log"

failure=$(grep -m1 '^BENCH FAIL' "$log")
if [ -n "$failure" ]; then
    echo "CHECK FAIL $name: $failure"
    exit 1
fi
[ "$code" -ne 124 ] || stop "verdict of the run, stopped after $seconds s (see $log)"
[ "$code" -eq 0 ] || stop "verdict of the run, exit code $code (see $log)"
! grep -qE '%(Error|Fatal)' "$log" || stop "verdict of the run, $(grep -m1 -E '%(Error|Fatal)' "$log")"
grep -qx 'BENCH PASS' "$log" || stop "pass line of the run (see $log)"
echo "BENCH PASS"
echo "CHECK PASS $name"
