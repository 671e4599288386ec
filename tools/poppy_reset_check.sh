#!/bin/sh
# Four-state reset check of eg_finder in Poppy (tb/reset_x_tb.sv), on the RTL or a netlist
# Usage: poppy_reset_check.sh rtl | netlist NETLIST
# RTL_DIR points the RTL run at another copy of the RTL. DESIGN_JSON names the
# grade's design file (design.json by default), whose defines both runs take.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-rtl}
rtl=${RTL_DIR:-$root/rtl}
design=${DESIGN_JSON:-design.json}
case $design in
  /*) ;;
  *) design=$root/$design ;;
esac
defines=$(python3 -c 'import json, sys; print(" ".join("-D" + name for name in (json.load(open(sys.argv[1]))["defines"] or [])))' "$design")
# One folder for each grade, since the grades can run side by side
out=$root/build/reset_x/$(basename "$design" .json)/$mode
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

    # Clock gates and register files of the elaborated RTL
    cells=""
    for library in AO OA SIMPLE INVBUF SEQ; do
      for threshold in RVT LVT SLVT; do
        for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${library}_${threshold}_TT_nldm_*.lib*; do
          cells="$cells read_liberty -lib $file;"
        done
      done
    done
    models=""
    for model in "$root"/macros/fakeregfile_*.v; do
      models="$models read_verilog -lib $model;"
    done
    if ! yosys -q -p "$models $cells
        read_slang --ignore-assertions $defines $(tr '\n' ' ' < "$list") --top eg_finder; hierarchy -top eg_finder; flatten;
        tee -q -o $out/gates.raw select -list t:ICGx*_ASAP7_75t_*;
        tee -q -o $out/macros.raw select -list t:fakeregfile_*" > "$out/instances.log" 2>&1; then
      echo "reset X check FAILED on the rtl: no instance list, see $out/instances.log"
      exit 1
    fi
    sed 's|^eg_finder/||' "$out/gates.raw" | LC_ALL=C sort > "$out/gates.txt"
    sed 's|^eg_finder/||' "$out/macros.raw" | LC_ALL=C sort > "$out/macros.txt"
    ;;
  netlist)
    # Every flop that synthesis built with a synchronous reset (named $_SDFF...)
    # must be known once the resets have acted, and in a layout's netlist also
    # every spare flop that a functional ECO put on a clock, whose reset is
    # folded into its D. Unlike an always_ff block, the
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
      awk '$1 ~ /^(DFF|SDFH)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ && ($2 ~ /\$_SDFF/ || ($2 ~ /^spare_/ && $3 ~ /^\(\.CLK\(clknet_/)) {
        name = $2
        if (name ~ /^\\/) {
          name = substr(name, 2)
        }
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

    # Clock gates and register files of the netlist
    awk '$1 ~ /^ICGx[0-9]+_ASAP7_75t_[A-Z]+$/ && $2 != "" { sub(/^\\/, "", $2); print $2 }' "$netlist" | LC_ALL=C sort > "$out/gates.txt"
    awk '$1 ~ /^fakeregfile_[0-9]+x64$/ && $2 != "" { sub(/^\\/, "", $2); print $2 }' "$netlist" | LC_ALL=C sort > "$out/macros.txt"

    {
      echo "-DNETLIST"
      if grep -q '^ *SDFH' "$netlist"; then
        echo "-DSTITCHED"
      fi
      echo "-nospecify"
      echo "$netlist"
    } > "$list"
    ;;
  *)
    echo "reset X check: unknown mode $mode"
    exit 1
    ;;
esac

# Gate pins and register-file clock pins, as nets of the bench. A netlist
# names each instance by its RTL path, escaped.
for kind in gates macros; do
  if [ ! -s "$out/$kind.txt" ]; then
    echo "reset X check FAILED on the $mode: no $kind found, see $out/$kind.txt"
    exit 1
  fi
done
awk -v mode="$mode" -v source="$([ "$mode" = rtl ] && echo "$rtl" || echo "$netlist")" '
  function pin(name, port) {
    return mode == "rtl" ? "dut." name "." port : "dut.\\" name " ." port
  }
  FILENAME ~ /gates.txt$/ { gate[gates++] = $1 }
  FILENAME ~ /macros.txt$/ { macro[macros++] = $1 }
  END {
    printf "// Clock gates and register files in %s, written by tools/poppy_reset_check.sh\n", source
    printf "localparam int GATES = %d;\n", gates
    printf "localparam int MACRO_CLOCK_PINS = %d;\n", 2 * macros
    print "wire [GATES-1:0] gate_enable;"
    print "wire [GATES-1:0] gate_output;"
    print "wire [MACRO_CLOCK_PINS-1:0] macro_clock;"
    print "string gate_name [GATES];"
    print "string macro_clock_name [MACRO_CLOCK_PINS];"
    for (g = 0; g < gates; g++) {
      printf "assign gate_enable[%d] = %s;\n", g, pin(gate[g], "ENA")
      printf "assign gate_output[%d] = %s;\n", g, pin(gate[g], "GCLK")
    }
    for (m = 0; m < macros; m++) {
      printf "assign macro_clock[%d] = %s;\n", 2 * m, pin(macro[m], "rclk")
      printf "assign macro_clock[%d] = %s;\n", 2 * m + 1, pin(macro[m], "wclk")
    }
    print "initial begin"
    for (g = 0; g < gates; g++) {
      printf "  gate_name[%d] = \"%s\";\n", g, gate[g]
    }
    for (m = 0; m < macros; m++) {
      printf "  macro_clock_name[%d] = \"%s.rclk\";\n", 2 * m, macro[m]
      printf "  macro_clock_name[%d] = \"%s.wclk\";\n", 2 * m + 1, macro[m]
    }
    print "end"
  }' "$out/gates.txt" "$out/macros.txt" > "$out/reset_x_clocks.svh"

{
  echo "+incdir+$out"
  for model in "$root"/macros/fakeregfile_*.v; do
    echo "$model"
  done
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
  if ! poppy sim $defines -f "$list" --top reset_x_tb --seed "$seed" --threads 4 > "$log" 2>&1; then
    echo "reset X check FAILED on the $mode with seed $seed, see $log"
    grep -m 10 -i "error" "$log" || true
    grep -h "^reset registers:\|^gate enables:\|^clock pins:" "$log" || true
    exit 1
  fi
  if ! grep -q "RESET X PASS" "$log"; then
    echo "reset X check FAILED on the $mode with seed $seed: no pass line in $log"
    exit 1
  fi
  grep -h "^reset registers:\|^gate enables:\|^clock pins:\|RESET X PASS" "$log" | sed "s/^/$mode seed $seed: /"
done
echo "reset X check passed on the $mode"
