#!/bin/sh
# Four-state reset check of eg_finder in Poppy (tb/reset_x_tb.sv)
# RTL_DIR points the check at another copy of the RTL.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/reset_x
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit ships Verilog for its RVT cells only. The RTL may use the same cells in LVT, whose
# function is identical, so a run-time copy renames the modules.
lvt=$out/asap7_cells_lvt.v
for library in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed -E 's/^(\s*module\s+[A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_L/' "$kit/asap7sc7p5t_$library.v"
done > "$lvt"

# File list, package first
list=$out/files.f
{
  echo "$rtl/eg_pkg.sv"
  for file in "$rtl"/*.sv; do
    if [ "$(basename "$file")" != eg_pkg.sv ]; then
      echo "$file"
    fi
  done
  echo "$root/macros/fakeregfile_64x64.v"
  for library in AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$kit/asap7sc7p5t_$library.v"
  done
  echo "$lvt"
  echo "$root/tb/reset_x_tb.sv"
} > "$list"

# Three seeds; poppy sim exits 1 on $error
for seed in 1 2 3; do
  log=$out/seed_$seed.log
  if ! poppy sim -f "$list" --top reset_x_tb --seed "$seed" --threads 4 > "$log" 2>&1; then
    echo "reset X check FAILED with seed $seed, see $log"
    grep -m 10 -i "error" "$log" || true
    exit 1
  fi
  if ! grep -q "RESET X PASS" "$log"; then
    echo "reset X check FAILED with seed $seed: no pass line in $log"
    exit 1
  fi
done
echo "reset X check passed"
