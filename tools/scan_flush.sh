#!/bin/sh
# Scan flush of a netlist in Poppy (scripts/scan_flush.sv)
# Arguments: netlist, chain list from scripts/scan_chains.tcl, cell models, output folder
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
chains=$2
models=$3
out=$4
mkdir -p "$out"

list=$out/files.f
{
  echo "$models"
  echo "$root/scripts/ICGx1_ASAP7_75t_R.v"
  echo "$root/scripts/ICGx4_ASAP7_75t_SL.v"
  echo "$root/macros/fakeregfile_64x64.v"
  echo "$root/macros/fakeregfile_128x64.v"
  echo "$netlist"
  echo "$root/scripts/scan_flush.sv"
} > "$list"

# Length, polarity and clock of each chain as plusargs
args=$(awk '$1 == "chain" {printf "+chain%d_clock=%s +chain%d_flops=%d +chain%d_inverted=%d ", $2, $4, $2, $6, $2, $10}' "$chains")

# poppy sim exits 1 on $error and $fatal
log=$out/scan_flush.log
status=0
timeout 300 poppy sim -f "$list" $args --top scan_flush --threads 4 > "$log" 2>&1 || status=$?
grep '^scan flush:' "$log" || true
if [ "$status" -ne 0 ]; then
  echo "scan flush FAILED with exit code $status, see $log"
  grep -m 10 -E 'ERROR|FATAL|[Ee]rror:' "$log" || tail -5 "$log"
  exit 1
fi
if ! grep -q '^SCAN FLUSH PASS' "$log"; then
  echo "scan flush FAILED: no pass line in $log"
  exit 1
fi
echo "scan flush passed"
