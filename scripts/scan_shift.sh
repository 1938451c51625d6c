#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh    Shift simulation through every scan chain
# ----------------------------------------------------------------------------
# Usage: [SCAN_WORK=folder] scripts/scan_shift.sh NETLIST.v [CHAINS.tsv]
# The chains table has the columns chain, position (0 at scan_in), instance
# and inverted (1 where the element receives the scan_in stream inverted).
# A last row with the instance scan_out[CHAIN] gives the output's inversion.
set -uo pipefail
cd "$(dirname "$0")/.."

name=scan_shift
# The work folder follows the check's output folder, so that the checks of
# two levels can run at once.
work=${SCAN_WORK:-build/checks/scan_shift}
stop() {
    echo "missing: $1"
    echo "CHECK FAIL $name"
    exit 1
}

netlist=${1:-}
chains=${2:-build/backend/scan_chains.tsv}
[ -n "$netlist" ] || stop "netlist argument"
[ -f "$netlist" ] || stop "netlist $netlist"
[ -f "$chains" ] || stop "chains table $chains"
for tool in python3 yosys iverilog vvp timeout; do
    command -v "$tool" >/dev/null || stop "tool $tool"
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || stop "FLOW_HOME does not hold the asap7 platform"
rm -rf "$work"
mkdir -p "$work"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || stop "top in design.json"
echo "$name: $netlist, chains $chains"
macro_models=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    [ -f "models/$macro.sv" ] || stop "model models/$macro.sv of macro $macro"
    macro_models+=("models/$macro.sv")
done

# ----------------------------------------------------------------------------
# Netlist query
# ----------------------------------------------------------------------------
library_reads=""
for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2[0-9]*.lib*; do
    case $library in *_250407.*) continue ;; esac
    library_reads+="read_liberty -lib -overwrite $library; "
done
yosys -q -l "$work/query.log" -p "$library_reads read_verilog $netlist; hierarchy -top $top;
    tee -q -o $work/cells.txt stat; tee -q -o $work/inputs.txt select -list $top/i:*;
    tee -q -o $work/instances.txt select -list $top/c:*; tee -q -o $work/latches.txt select -list $top/t:DLL* $top/t:DHL*;
    tee -q -o $work/inverting.txt select -list $top/t:SDF* $top/t:DFF*QN*" \
    >/dev/null 2>&1 || stop "netlist read (see $work/query.log)"
mapfile -t cells < <(grep -o '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$work/cells.txt" | sort -u)
[ "${#cells[@]}" -gt 0 ] || stop "kit cells in $netlist"
scripts/cell_models.sh "$work/cells.v" "${cells[@]}" || stop "cell models"

# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------
# Each chain shifts 0011 repeated, then its inverse. Its output must repeat
# the stream after as many clk_scan edges as it has flops, inverted as the
# last element receives it and again if that element has a QN output.
# Latches add no edge.
python3 - "$chains" "$work" "$top" <<'EOF' || stop "chains table $chains"
import sys

chains_path, work, top = sys.argv[1:4]
strip = lambda name: name.split("/", 1)[1].lstrip("\\")
instances = {strip(line.strip()) for line in open(f"{work}/instances.txt") if "/" in line}
latches = {strip(line.strip()) for line in open(f"{work}/latches.txt") if "/" in line}
inverting = {strip(line.strip()) for line in open(f"{work}/inverting.txt") if "/" in line}
inputs = [strip(line.strip()) for line in open(f"{work}/inputs.txt") if "/" in line]

chains = {}
outputs = {}
for number, line in enumerate(open(chains_path), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#") or fields[0] == "chain":
        continue
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"missing: {chains_path} line {number} is not 'chain position instance inverted'")
    chain, position, instance, inverted = int(fields[0]), int(fields[1]), fields[2], fields[3]
    instance = instance.replace("\\", "")
    if instance == f"scan_out[{chain}]":
        outputs[chain] = inverted in ("1", "yes")
        continue
    if instance not in instances:
        sys.exit(f"missing: {instance} of chain {chain} is not in the netlist")
    if inverted not in ("0", "1", "yes", "no"):
        sys.exit(f"missing: {chains_path} line {number} has inverted = {inverted}")
    chains.setdefault(chain, []).append((position, instance, inverted in ("1", "yes")))
if not chains:
    sys.exit(f"missing: no chains in {chains_path}")

pattern_bits = 16
expected = []
for chain in sorted(chains):
    elements = sorted(chains[chain])
    if [position for position, _, _ in elements] != list(range(len(elements))):
        sys.exit(f"missing: positions of chain {chain} are not 0 to {len(elements) - 1}")
    length = sum(1 for _, instance, _ in elements if instance not in latches)
    _, last, last_inverted = elements[-1]
    parity = (int(last_inverted) + (last in inverting)) % 2
    if chain in outputs:
        parity = int(outputs[chain])
    expected.append((chain, length, parity, len(elements) - length))
longest = max(length for _, length, _, _ in expected)

stream = [(bit // 2) % 2 for bit in range(pattern_bits // 2)]
stream += [1 - bit for bit in stream]
ties = [port for port in inputs if port not in ("clk_scan", "scan_mode", "scan_enable", "scan_in")]
with open(f"{work}/scan_driver.sv", "w") as driver:
    driver.write("`timescale 1ns / 1ps\n")
    driver.write("module scan_driver;\n")
    driver.write("  logic clk_scan = 1'b0;\n  logic [15:0] scan_in = '0;\n  wire [15:0] scan_out;\n")
    driver.write("  logic [%d:0] stream = %d'b%s;\n" % (len(stream) - 1, len(stream), "".join(str(b) for b in reversed(stream))))
    driver.write("  int mismatches [16];\n")
    driver.write(f"  {top} dut (.clk_scan(clk_scan), .scan_mode(1'b1), .scan_enable(1'b1), .scan_in(scan_in), .scan_out(scan_out)")
    for port in ties:
        driver.write(f", .{port}('0)")
    driver.write(");\n")
    driver.write("  always #5 clk_scan = ~clk_scan;\n")
    driver.write("  initial begin\n")
    driver.write(f"    for (int edge_count = 0; edge_count < {longest + len(stream)}; edge_count++) begin\n")
    for chain, length, parity, _ in expected:
        driver.write(f"      scan_in[{chain}] = edge_count < {len(stream)} ? stream[edge_count] : 1'b0;\n")
    driver.write("      @(posedge clk_scan);\n      @(negedge clk_scan);\n      #1;\n")
    for chain, length, parity, _ in expected:
        driver.write(f"      if (edge_count + 1 >= {length} && edge_count + 1 < {length + len(stream)}"
                     f" && scan_out[{chain}] !== (stream[edge_count + 1 - {length}] ^ 1'b{parity})) mismatches[{chain}]++;\n")
    driver.write("    end\n")
    for chain, length, parity, latch_count in expected:
        driver.write(f'    $display("chain %2d  %3d flops %2d latches  parity {parity}  mismatches %0d of {len(stream)} (limit 0)",'
                     f" {chain}, {length}, {latch_count}, mismatches[{chain}]);\n")
    driver.write("    $finish;\n  end\nendmodule\n")
EOF

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_driver "$work/scan_driver.sv" "$netlist" "$work/cells.v" "${macro_models[@]}" \
    >"$work/iverilog.log" 2>&1 || stop "Icarus build (see $work/iverilog.log)"
timeout 1800 vvp -n "$work/scan_shift.vvp" >"$work/run.log" 2>&1 || stop "simulation (see $work/run.log)"
grep '^chain ' "$work/run.log" || stop "chain results in $work/run.log"

if grep '^chain ' "$work/run.log" | grep -vq 'mismatches 0 of'; then
    echo "CHECK FAIL $name"
    exit 1
fi
echo "CHECK PASS $name"
