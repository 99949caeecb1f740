#!/bin/bash
# Scan shift run of one level
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 lane|top output_folder lane_netlist [top_netlist]" >&2
  exit 2
fi
level=$1
out=$2
lane_netlist=$3
top_netlist=${4:-}
here=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
timeout_seconds=${SCAN_TIMEOUT:-3600}
start=$(date +%s)

# Clear the last run's results
mkdir -p "$out"
rm -f "$out"/chains.json "$out"/chains.svh "$out"/trace.log "$out"/compile.log "$out"/scan.vvp \
  "$out"/simulation.log "$out"/summary.txt
echo "scan $level: netlists $lane_netlist $top_netlist"

# Cell models and SRAM stubs
python3 "$here"/cell_models.py --stdcell "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  --macros "$kit"/sg13g2_sram/verilog/*.v --cells-out "$out"/cells.v --stubs-out "$out"/sram_stubs.v
models=$?

# Trace the chains
trace=$models
if [ $models -eq 0 ]; then
  python3 "$here"/trace_chains.py --level "$level" --lane "$lane_netlist" ${top_netlist:+--top "$top_netlist"} \
    --cells "$out"/cells.v "$out"/sram_stubs.v --out "$out" | tee "$out"/trace.log
  trace=$?
fi

# Compile the testbench with the netlists
compile=
if [ $trace -eq 0 ]; then
  echo "scan $level: compiling"
  netlists=$lane_netlist
  define=
  if [ "$level" = top ]; then
    netlists="$top_netlist $lane_netlist"
    define=-DSCAN_TOP
  fi
  iverilog -g2012 -s scan_tb $define -I "$out" -o "$out"/scan.vvp "$here"/scan_tb.sv \
    "$out"/cells.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$out"/sram_stubs.v $netlists > "$out"/compile.log 2>&1
  compile=$?
  messages=$(grep -vc 'sorry: ifnone with an edge-sensitive path' "$out"/compile.log)
  echo "scan $level: compiled with exit $compile, $messages messages besides the kit's specify notes"
fi

# Shift
simulation=
if [ "$compile" = 0 ]; then
  echo "scan $level: simulating"
  timeout "$timeout_seconds" vvp -n "$out"/scan.vvp | tee "$out"/simulation.log
  simulation=$?
fi
echo "scan $level: $(( $(date +%s) - start )) s"

# Verdict
python3 "$here"/scan_summary.py --out "$out" --trace-status "$trace" ${compile:+--compile-status "$compile"} \
  ${simulation:+--simulation-status "$simulation"} | tee "$out"/summary.txt
exit "${PIPESTATUS[0]}"
