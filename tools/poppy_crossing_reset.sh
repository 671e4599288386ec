#!/bin/sh
# Reset drops against the crossing and tower input enables in Poppy (tb/crossing_reset_tb.sv)
# Usage: poppy_crossing_reset.sh [PLUSARG...]
# RTL_DIR points the run at another copy of the RTL, DESIGN_JSON names the
# grade's design file (design.json by default) and OUT the run's folder.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
design=${DESIGN_JSON:-design.json}
case $design in
  /*) ;;
  *) design=$root/$design ;;
esac
if [ ! -f "$design" ] || [ ! -d "$rtl" ]; then
  echo "crossing reset check FAILED: no design file $design or RTL folder $rtl"
  exit 1
fi
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + name for name in (json.load(open(sys.argv[1]))["defines"] or [])))' "$design")
out=${OUT:-$root/build/crossing_reset/$(basename "$design" .json)}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
rm -rf "$out"
mkdir -p "$out"

# The reset synchronizers' bypass is an LVT cell, and the kit ships Verilog
# for its RVT cells only, so a run-time copy renames the AO library's modules.
sed -E "s/^(\s*module\s+[A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_L/" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$out/asap7_cells_L.v"

# File list, the package first
list=$out/files.f
{
  echo "$rtl/eg_pkg.sv"
  for file in "$rtl"/*.sv; do
    if [ "$(basename "$file")" != eg_pkg.sv ]; then
      echo "$file"
    fi
  done
  for model in "$root"/macros/fakeregfile_*.v; do
    echo "$model"
  done
  echo "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$out/asap7_cells_L.v"
  echo "$root/tb/crossing_reset_tb.sv"
} > "$list"

# poppy sim exits 1 on $error. A full run takes about 2 ms of simulated time
# and a minute and a half, so 20 minutes is a hang.
log=$out/run.log
start=$(date +%s)
status=0
timeout 1200 poppy sim $defines -f "$list" --top crossing_reset_tb --seed 1 --threads 1 "$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "^(status handshake|counts before a core drop|drops):|CROSSING RESET (PASS|FAIL)" "$log" || true)
if [ "$status" -ne 0 ]; then
  echo "crossing reset check FAILED on $rtl ($(basename "$design")): exit $status after $seconds s, see $log"
  grep -m 12 -E "changed to|reads 0x|Error|error" "$log" || true
  grep -E "moves between edges$" "$log" | sed "s/^/enable /" || true
  echo "$summary"
  exit 1
fi
if ! grep -qE "^CROSSING RESET PASS: [1-9][0-9]* drops" "$log"; then
  echo "crossing reset check FAILED on $rtl ($(basename "$design")): no pass line in $log"
  exit 1
fi
echo "$summary"
echo "crossing reset check passed on $(basename "$design") in $seconds s"
