#!/usr/bin/env bash
# Table write wait probe (run P2)
set -euo pipefail

out=build/probe_table_wait
mkdir -p "$out"

# Build the bench as sign-off does, for its command line
echo "probe: sign-off bench build"
signoff run signoff/iringa_dmc.toml --only design,bench --out "$out/signoff" > "$out/signoff.log"
tail -n 1 "$out/signoff.log"

# Rebuild it with the probe bound into the core registers
echo "probe: bench with the probe"
sed -e "s#--Mdir [^ ]*#--Mdir $PWD/$out/obj#" -e 's#--cc --main#--cc --build -j 4 --main#' \
  -e "s#\(/tb/iringa_dmc_tb.sv\)#\1 $PWD/tests/registers/table_wait_probe.sv#" \
  "$out/signoff/bench/build.log.cmd" > "$out/build.sh"
bash "$out/build.sh" > "$out/build.log" 2>&1

# Run the bench's runs that load tables
for test in workload table sweep review; do
  echo "probe: run $test"
  "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=8.333 | grep -E "^PROBE|^BENCH (PASS|FAIL)"
done
