#!/bin/sh
# Four-state reset check of eg_finder in Poppy (tb/reset_x_tb.sv), on the RTL or a netlist
# Usage: poppy_reset_check.sh rtl | netlist NETLIST
# RTL_DIR points the RTL run at another copy of the RTL.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-rtl}
rtl=${RTL_DIR:-$root/rtl}
out=$root/build/reset_x/$mode
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries="AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101"
rm -rf "$out"
mkdir -p "$out"

# The kit ships Verilog for its RVT cells only. LVT and SLVT cells have the same
# function, so run-time copies rename the modules.
for flavour in L SL; do
  for library in $libraries; do
    sed -E "s/^(\s*module\s+[A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/" "$kit/asap7sc7p5t_$library.v"
  done > "$out/asap7_cells_$flavour.v"
done

# File list, the package first
list=$out/files.f
case $mode in
  rtl)
    {
      echo "$rtl/eg_pkg.sv"
      for file in "$rtl"/*.sv; do
        if [ "$(basename "$file")" != eg_pkg.sv ]; then
          echo "$file"
        fi
      done
    } > "$list"
    ;;
  netlist)
    # Every flop that synthesis built with a synchronous reset (named $_SDFF...)
    # must be known once the resets have acted. Unlike an always_ff block, the
    # kit's flop model takes X from a clock edge into or out of X, so a register
    # behind a gate that the reset leaves shut stays unknown in the netlist.
    if [ ! -f "${2:-}" ]; then
      echo "reset X check FAILED: no netlist ${2:-given}"
      exit 1
    fi
    netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
    registers=$out/reset_x_registers.svh
    {
      echo "// Flops with a synchronous reset in $netlist, written by tools/poppy_reset_check.sh"
      echo "task automatic check_reset_registers();"
      echo "  int unknown = 0;"
      awk '$1 ~ /^DFF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ && $2 ~ /\$_SDFF/ {
        name = substr($2, 2)
        sub(/\$_SDFF.*$/, "", name)
        printf "  if ($isunknown(dut.%s .QN)) begin\n", $2
        printf "    unknown++;\n"
        printf "    if (unknown <= 20) $error(\"register %%s unknown at the end of the reset\", \"%s\");\n", name
        printf "  end\n"
        count++
      }
      END {
        printf "  $display(\"reset registers: %%0d of %d unknown at the end of the reset\", unknown);\n", count
        printf "  errors += unknown;\n"
        if (count == 0) {
          printf "  $error(\"no register with a synchronous reset in the netlist\");\n"
          printf "  errors++;\n"
        }
      }' "$netlist"
      echo "endtask"
    } > "$registers"
    {
      echo "-DNETLIST"
      echo "+incdir+$out"
      echo "-nospecify"
      echo "$netlist"
    } > "$list"
    ;;
  *)
    echo "reset X check: unknown mode $mode"
    exit 1
    ;;
esac
{
  echo "$root/macros/fakeregfile_64x64.v"
  for library in $libraries; do
    echo "$kit/asap7sc7p5t_$library.v"
  done
  echo "$out/asap7_cells_L.v"
  echo "$out/asap7_cells_SL.v"
  echo "$root/tb/reset_x_tb.sv"
} >> "$list"

# Three seeds of traffic; poppy sim exits 1 on $error and on a failed assertion
for seed in 1 2 3; do
  log=$out/seed_$seed.log
  if ! poppy sim -f "$list" --top reset_x_tb --seed "$seed" --threads 4 > "$log" 2>&1; then
    echo "reset X check FAILED on the $mode with seed $seed, see $log"
    grep -m 10 -i "error" "$log" || true
    exit 1
  fi
  if ! grep -q "RESET X PASS" "$log"; then
    echo "reset X check FAILED on the $mode with seed $seed: no pass line in $log"
    exit 1
  fi
  grep -h "^reset registers:\|RESET X PASS" "$log" | sed "s/^/$mode seed $seed: /"
done
echo "reset X check passed on the $mode"
