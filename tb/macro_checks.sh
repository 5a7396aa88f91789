#!/bin/sh
set -e

if [ $# -lt 1 ]; then
  echo "usage: tb/macro_checks.sh OUT_DIR [NETLIST] [+PLUSARG ...]" >&2
  exit 2
fi
out=$1
shift
netlist=
case "$1" in
  *.v|*.sv) netlist=$1; shift ;;
esac
mkdir -p "$out"

# BUILD
# A netlist of the top takes the place of rtl/trieste_eq.sv, and the other RTL files stay for the tile.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/trieste_eq.json"))["files"]))')
if [ -n "$netlist" ]; then
  rtl=$(echo "$rtl" | sed 's| rtl/trieste_eq.sv||')
fi

# A netlist that keeps the tiles as eq_tile instances runs their RTL, and the bound probes find every tap. A
# flattened netlist has lost the names, so its window register clocks are found from the netlist's structure.
probes=
if [ -n "$netlist" ] && ! grep -q '^ *eq_tile ' "$netlist"; then
  python3 tb/window_clocks.py "$netlist" > "$out/window_clocks.sv"
  probes=$out/window_clocks.sv
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4 \
  -Itb -Irtl --Mdir "$out/obj" -o bench --top-module trieste_eq_tb \
  $netlist sim/fakeram7_128x64.v sim/fakeram_256x64.v $rtl tb/trieste_eq_tb.sv tb/macro_enable_checks.sv $probes \
  > "$out/build.log" 2>&1

# RUNS
python3 -c 'import json; print("\n".join(json.load(open("designs/trieste_eq.json"))["bench"]["plusargs"]))' \
  > "$out/runs.txt"
failed=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  "$out/obj/bench" $run +period_ns=1 "$@" > "$out/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q '^BENCH FAIL' "$out/$name.log"; then
    echo "pass $name: $(grep '^macro enables' "$out/$name.log")"
  else
    echo "FAIL $name: $(grep -m 1 '^BENCH FAIL' "$out/$name.log" || echo no verdict)"
    failed=1
  fi
done < "$out/runs.txt"
exit $failed
