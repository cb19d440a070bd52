#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the four-state reset simulation
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/four_state
rtl=${RTL_DIR:-$root/rtl}
netlist=${FOUR_STATE_NETLIST:-}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

level=rtl
work=${WORK_DIR:-$root/build/four_state}
if [ -n "$netlist" ]; then
    level=netlist
    work=${WORK_DIR:-$root/build/four_state_netlist}
fi

# A case breaks a copy of the design and must make the check fail
case_name=
if [ $# -ge 2 ] && [ "$1" = "--case" ]; then
    case_name=$2
    work=$work/case_$case_name
elif [ $# -gt 0 ]; then
    echo "usage: [FOUR_STATE_NETLIST=NETLIST] run.sh [--case NAME]"
    exit 2
fi

mkdir -p "$work"
report=$work/report.txt
rm -f "$report" "$work/four_state_tb.vvp" "$work/run.log"

fail() {
    echo "FAIL four_state $level: $1" | tee "$report"
    exit 1
}

start=$(date +%s)

# ============================================================================
# Inputs and tools
# ============================================================================

[ -d "$cells" ] || fail "no kit cell models in $cells"
for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done
if [ $level = netlist ]; then
    [ -s "$netlist" ] || fail "no netlist $netlist"
fi

if [ -n "$case_name" ]; then
    script=$here/cases/$case_name.sh
    [ -f "$script" ] || fail "no case $case_name"
    if [ $level = rtl ]; then
        rm -rf "$work/rtl"
        cp -r "$rtl" "$work/rtl"
        bash "$script" rtl "$work/rtl" > "$work/case.log" 2>&1 || fail "case $case_name did not apply"
        diff -rq "$rtl" "$work/rtl" > /dev/null && fail "case $case_name changed nothing"
        rtl=$work/rtl
    else
        bash "$script" netlist "$netlist" "$work/case_netlist.v" > "$work/case.log" 2>&1 \
            || fail "case $case_name did not apply"
        netlist=$work/case_netlist.v
    fi
fi

# ============================================================================
# Sources
# ============================================================================

sources=()
defines=()
if [ $level = rtl ]; then
    # RTL in the order of design.json
    for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      "$root/design.json"); do
        sources+=("$rtl/$(basename "$file")")
    done
    sources+=("$root"/models/*.sv
              "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
              "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
else
    # The kit has RVT models only, so the LVT and SLVT cells are renamed
    # copies. Flop outputs change 1 ps after the clock, so that a zero-delay
    # clock through gates and buffers has reached every flop before data moves.
    mkdir -p "$work/cells"
    for flavour in R L SL; do
        for model in "$cells"/asap7sc7p5t_*.v; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                -e 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' \
                -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.001 (\2, \3);/' \
                "$model" > "$work/cells/$(basename "$model" .v)_$flavour.v"
        done
    done

    # Every flop and clock gate latch, counted after the drain
    awk '/^ +(DFF|ICG)[A-Za-z0-9_]+ / {
            name = $2
            path = name
            if (name ~ /^\\/) {
                path = name " "
                sub(/^\\/, "", name)
            }
            pin = ($1 ~ /^ICG/) ? "int_fwire_IQ" : "QN"
            printf "total++;\nif ($isunknown(dut.%s.%s)) begin\n", path, pin
            printf "    unknown++;\n    $display(\"UNKNOWN_FLOP %s\");\nend\n", name
         }' "$netlist" > "$work/flop_census.svh"
    flops=$(grep -c "^total++" "$work/flop_census.svh")
    [ "$flops" -gt 0 ] || fail "no flops found in $netlist"

    # The macro models skip a write under an unknown enable, as an if does in
    # RTL, so enables and address are checked at the pins
    awk '/^ +fakeram[A-Za-z0-9_]+ / {
            name = $2
            path = name
            if (name ~ /^\\/) {
                path = name " "
                sub(/^\\/, "", name)
            }
            macro = "dut." path
            printf "always @(posedge %s.clk)\n", macro
            printf "    if (core_checking && ($isunknown(%s.ce_in) || %s.ce_in && $isunknown({%s.we_in, %s.addr_in})))\n", macro, macro, macro, macro
            printf "        record(9, \"%s\");\n", name
         }' "$netlist" > "$work/macro_checks.svh"
    macros=$(grep -c "^always" "$work/macro_checks.svh")
    [ "$macros" -gt 0 ] || fail "no macros found in $netlist"

    sources+=("$netlist" "$root"/models/*.sv "$work"/cells/*.v)
    defines+=(-DNETLIST)
fi

# ============================================================================
# Simulation
# ============================================================================

# Icarus prints "sorry" for the kit models' ifnone edge paths, which only
# carry zero delays here.
if ! iverilog -g2012 "${defines[@]}" -I"$work" -o "$work/four_state_tb.vvp" -s four_state_tb \
        "$here/four_state_tb.sv" "${sources[@]}" > "$work/build.log" 2>&1; then
    grep -v sorry "$work/build.log" | head -20
    fail "build"
fi

# Icarus before version 13 leaves the delayed signals of $setuphold
# undriven, so every kit flop would hold x
if grep -q "will not be driven" "$work/build.log"; then
    grep -m 3 "will not be driven" "$work/build.log"
    fail "$(command -v iverilog) does not drive the kit models' delayed signals"
fi

timeout 1200 vvp -n "$work/four_state_tb.vvp" > "$work/run.log" 2>&1
grep -v "^UNKNOWN_FLOP" "$work/run.log"
runtime=$(( $(date +%s) - start ))

verdict=$(grep -E "^(PASS|FAIL) four_state" "$work/run.log" | tail -1)
if [ -z "$verdict" ]; then
    verdict="FAIL four_state no result"
elif grep -q "^ERROR" "$work/run.log"; then
    verdict=${verdict/#PASS/FAIL}
fi
if [ $level = netlist ] && ! grep -q "^FLOPS [0-9]* of $flops " "$work/run.log"; then
    verdict="FAIL four_state no count of all $flops flops"
fi

# ============================================================================
# Report
# ============================================================================

# Unknown flops by register, bit and generate indices folded
grep "^UNKNOWN_FLOP" "$work/run.log" | awk '{print $2}' \
    | sed -E 's/(\[[0-9]+\])?_reg$//; s/\[[0-9]+\]/[]/g' \
    | sort | uniq -c | sort -k1,1nr -k2 > "$work/unknown_flops.txt"

{
    echo "Four-state reset simulation, $level${case_name:+, case $case_name}"
    echo
    if [ $level = rtl ]; then
        echo "design       RTL of $rtl"
    else
        echo "design       $netlist, $flops flops and clock gate latches, $macros macros"
        echo "models       kit cells renamed for LVT and SLVT, 1 ps clock to output; macros models/*.sv"
    fi
    echo "simulator    $(iverilog -V 2>&1 | head -1)"
    echo "runtime      $runtime s"
    echo
    grep -E "^(RELEASE|FLOPS|INFO|ERROR)" "$work/run.log"
    if [ -s "$work/unknown_flops.txt" ]; then
        echo
        echo "Unknown flops by register, largest first (all in unknown_flops.txt):"
        head -15 "$work/unknown_flops.txt"
    fi
    echo
    echo "$verdict"
} > "$report"

echo "four_state $level $runtime s"
[[ "$verdict" == PASS* ]]
