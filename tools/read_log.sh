#!/bin/sh
# Register file access log of one testbench run in Poppy
# Usage: read_log.sh [-a SOURCE]... RTL_DIR TEST OUT_DIR [keep]
# Writes OUT_DIR/TEST.log (simulator output) and OUT_DIR/TEST.access. The
# access log is kept only after a clean run that ends in BENCH PASS, unless
# the fourth argument is "keep", which a run on a faulty copy of the RTL needs.
# Each -a SOURCE is compiled after the logger, for a fault bound into the bench.
# DESIGN_JSON names the grade's design file (design.json by default), which
# gives the file list, the defines and the clk period.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN_JSON:-design.json}
case $design in
  /*) ;;
  *) design=$root/$design ;;
esac
added=""
while getopts a: option; do
  case $option in
    a) added="$added $(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG")" ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
rtl=$(cd "$1" && pwd)
test=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
keep=${4:-}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

log=$out/$test.log
access=$out/$test.access
rm -f "$log" "$access" "$access.partial"

# The reset synchronizer's bypass is an LVT cell, and the kit ships Verilog
# for its RVT cells only, so a run-time copy renames the module.
sed -E "s/^(\s*module\s+[A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_L/" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" > "$out/asap7_ao_L.v"

# Files in the order of design.json, the macro and cell models first
list=$out/files.f
{
  echo "$root/macros/fakeregfile_64x64.v"
  echo "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$out/asap7_ao_L.v"
  python3 -c "
import json, sys
design = json.load(open('$design'))
for name in design['files']:
    print('$rtl/' + name.split('/', 1)[1])
for name in design['bench']['files']:
    print('$root/' + name)
"
  echo "$root/scripts/register_file_log.sv"
  for source in $added; do
    echo "$source"
  done
} > "$list"
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + name for name in (json.load(open(sys.argv[1]))["defines"] or [])))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# The design starts from random two-state values (seed 1), as in the sign-off
# testbench, because a four-state start fails the design's assertions at the
# two clock edges before the bench first asserts rst_n. One thread keeps the
# log's lines in the order the simulator ran them.
start=$(date +%s.%N)
status=0
timeout 600 poppy sim $defines -f "$list" -nospecify --top eg_finder_tb --two-state=random:1 --two-state-module eg_finder \
  --threads 1 +test="$test" +period_ns="$period" +register_file_log="$access.partial" > "$log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "$test on $rtl: simulator exit code $status, $seconds s"

if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  echo "register file log FAILED: $test on $rtl did not end in BENCH PASS, see $log"
  grep -m 10 -E '^ERROR|^BENCH|[Ee]rror:' "$log" || tail -5 "$log"
  if [ "$keep" = keep ] && [ -f "$access.partial" ]; then
    mv "$access.partial" "$access"
  fi
  exit 1
fi
if [ ! -s "$access.partial" ]; then
  echo "register file log FAILED: $test on $rtl wrote no access log"
  exit 1
fi
mv "$access.partial" "$access"
