#!/bin/sh
# The AHB-Lite slave under a skewed core reset, in Poppy
# usage: tools/slave_skew.sh OUT_DIR [RTL_DIR]
out=$1
rtl=${2:-rtl}
mkdir -p "$out"
root="$(dirname "$0")/.."
sources="$out/sources.f"
python3 -c "import json, sys; print('\n'.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open(sys.argv[2]))['files']))" \
  "$rtl" "$root/designs/asb_top.json" | xargs realpath > "$sources"
for source in "$root"/tb/cells/*.sv "$root"/macros/*.sv "$root"/tb/asb_model_pkg.sv "$root"/tb/asb_tb_clocks.sv \
    "$root"/tb/asb_tb_ahb_master.sv "$root"/tb/asb_slave_skew_tb.sv; do
  realpath "$source" >> "$sources"
done

poppy sim -f "$sources" --top asb_slave_skew_tb --seed 1 --timescale 1ns/1ps --threads 4 > "$out/sim.log" 2>&1
status=$?
tail -n 3 "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/sim.log"; then
  exit 1
fi
