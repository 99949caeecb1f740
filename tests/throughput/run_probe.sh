#!/usr/bin/env bash
# Lane throughput probe
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/throughput
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(tests/throughput/lane_throughput_tb.sv
  rtl/dmc_lane.sv rtl/dmc_lane_banks.sv rtl/dmc_lane_control.sv rtl/dmc_lane_queue.sv
  rtl/dmc_operand_build.sv rtl/dmc_pass_sequencer.sv rtl/dmc_mult_array.sv rtl/dmc_mult_slice.sv
  rtl/dmc_accumulator.sv rtl/dmc_clock_gate.sv rtl/dmc_sram_512x64.sv rtl/dmc_sram_64x64.sv
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v")
slices=(4 5 6)
latencies=$(seq 16 39)

# Compile one lane for each slice count
for m in "${slices[@]}"; do
  echo "probe: compiling MULTIPLIERS=$m"
  iverilog -g2012 -DFUNCTIONAL -P lane_throughput_tb.MULTIPLIERS=$m -s lane_throughput_tb \
    -o "$out/lane_m$m.vvp" "${sources[@]}" 2> "$out/compile_m$m.log" ||
    { echo "PROBE FAIL: compiling MULTIPLIERS=$m, see $out/compile_m$m.log"; exit 1; }
done

# Run every case, four at a time
: > "$out/cases.txt"
shapes=("field 1" "field 2" "frame 1")
for m in "${slices[@]}"; do
  for shape in "${shapes[@]}"; do
    echo "$m $shape 0 0" >> "$out/cases.txt"
    for latency in $latencies; do
      echo "$m $shape 1 $latency" >> "$out/cases.txt"
    done
  done
done
echo "probe: running $(wc -l < "$out/cases.txt") cases"
{ xargs -P 4 -L 1 sh -c 'frame=0; [ "$1" = frame ] && frame=1
    vvp -n '"$out"'/lane_m$0.vvp +frame=$frame +parts=$2 +writes=$3 +latency=$4 | grep "^PROBE"' \
    < "$out/cases.txt" || true; } | sort -V > "$out/probe.log"
cat "$out/probe.log"

# Fail on any case that did not report
if grep -q "PROBE FAIL" "$out/probe.log" || [ "$(grep -c 'cycles per block' "$out/probe.log")" -ne "$(wc -l < "$out/cases.txt")" ]; then
  echo "PROBE FAIL: not every case reported a figure"
  exit 1
fi

# Summarize the write phases of each slice count and block shape
for m in "${slices[@]}"; do
  for shape in "${shapes[@]}"; do
    set -- $shape
    key="MULTIPLIERS=$m block=$1 parts=$2"
    none=$(grep "$key writes=0 " "$out/probe.log" | sed 's/.*: \([0-9.]*\) cycles.*/\1/')
    grep "$key writes=1 " "$out/probe.log" | sed 's/.*: \([0-9.]*\) cycles.*/\1/' |
      awk -v key="$key" -v none="$none" '
        NR == 1 { low = $1; high = $1 }
        { sum += $1; if ($1 < low) low = $1; if ($1 > high) high = $1 }
        END { printf "PROBE SUMMARY %s: no bank writes %.1f, bank writes %.1f to %.1f, mean %.1f cycles per block over %d phases\n", key, none, low, high, sum / NR, NR }'
  done
done
