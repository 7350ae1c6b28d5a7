#!/bin/sh
# Four-state check of the top's control outputs in Poppy
# usage: tools/xcheck.sh [--netlist] OUT_DIR SOURCE...
# The sources are the design and its memory models. With --netlist they are
# netlists, and the kit's cells are modelled from its Liberty first.

netlist=0
if [ "$1" = --netlist ]; then
  netlist=1
  shift
fi
out=$1
shift
mkdir -p "$out"
for source in "$@"; do
  if [ ! -f "$source" ]; then
    echo "XCHECK FAIL: $source not found"
    exit 1
  fi
done

sources="$out/sources.f"
: > "$sources"
if [ $netlist -eq 1 ]; then
  if ! python3 "$(dirname "$0")/../scripts/cell_models.py" --out "$out/cells" "$@" > "$sources"; then
    echo "XCHECK FAIL: no cell models"
    exit 1
  fi
fi
for source in "$@"; do
  realpath "$source" >> "$sources"
done
realpath "$(dirname "$0")/../tb/asb_tb_clocks.sv" >> "$sources"
realpath "$(dirname "$0")/../tb/asb_xcheck_tb.sv" >> "$sources"

# Every variable starts unknown, since no option gives them a value.
poppy sim -f "$sources" --top asb_xcheck_tb --seed 1 --timescale 1ns/1ps --threads 4 > "$out/sim.log" 2>&1
status=$?

if grep -qiE 'error|XCHECK' "$out/sim.log"; then
  grep -iE 'error|XCHECK' "$out/sim.log" | head -25
else
  tail -5 "$out/sim.log"
fi
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$out/sim.log"; then
  exit 0
fi
echo "XCHECK FAIL: poppy exited $status, see $out/sim.log"
exit 1
