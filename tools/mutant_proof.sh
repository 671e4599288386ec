#!/bin/sh
# Gather engine mutant against the RTL at eight banks, from the project root

set -u

PATCH=${1:-tests/cases/mutant_102_first_row_every_cycle.patch}
NAME=$(basename "$PATCH" .patch)
OUT=${2:-build/eg_finder_b8/mutant_proof/$NAME}
THREADS=${THREADS:-4}
WALL=${WALL:-1800}
FULL=${FULL:-no}
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
YOSYS=${YOSYS:-yosys}

# Kit cells and macros that the RTL instantiates
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
LIBS="$LIB_DIR/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
$LIB_DIR/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$LIB_DIR/fakeregfile_64x64.lib
$LIB_DIR/fakeregfile_128x64.lib"
DEFINES=$(python3 -c 'import json; print(" ".join("-D " + d for d in json.load(open("design_b8.json"))["defines"]))')
FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design_b8.json"))["files"]))')
ROOT=$(pwd -P)
WRAPPER=$ROOT/tests/cases/gather_engine_granted.sv
MASK=$ROOT/tests/cases/engine_grants_masked.patch

# Source copies
rm -rf "$OUT"
mkdir -p "$OUT/in"
OUT=$(cd "$OUT" && pwd -P)
for copy in golden mutant; do
  mkdir -p "$OUT/$copy"
  cp -r rtl "$OUT/$copy/rtl"
done
patch -s -p1 -d "$OUT/mutant" < "$PATCH" || exit 1
for copy in golden mutant; do
  cp -r "$OUT/$copy" "$OUT/${copy}_masked"
  patch -s -p1 -d "$OUT/${copy}_masked" < "$MASK" || exit 1
done

# eqcheck takes word-level cells only on the golden side, so both designs
# are lowered from their references to Yosys gate cells.
netlist() {
  design=$1
  top=$2
  shift 2
  (cd "$OUT/$design" && $GATESYN ref --top "$top" $(printf -- '--lib %s ' $LIBS) $DEFINES "$@" \
    --findings "$OUT/in/${design}_$top.findings" -o "$OUT/in/${design}_${top}_ref.v") \
    > "$OUT/${design}_$top.ref.log" 2>&1 || { cat "$OUT/${design}_$top.ref.log"; exit 1; }
  cat > "$OUT/$design/${top}_gates.ys" <<EOF
$(printf 'read_liberty -lib %s\n' $LIBS)
read_verilog -icells $OUT/in/${design}_${top}_ref.v
hierarchy -top $top
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr $OUT/in/${design}_$top.v
EOF
  TMPDIR=/tmp $YOSYS -q -l "$OUT/${design}_$top.gates.log" "$OUT/$design/${top}_gates.ys" > /dev/null 2>&1 \
    || { tail -5 "$OUT/${design}_$top.gates.log"; exit 1; }
}

ENGINE_FILES="rtl/eg_pkg.sv rtl/gather_engine.sv $WRAPPER"
netlist golden gather_engine_granted $ENGINE_FILES
netlist mutant gather_engine_granted -D ENGINE_MUTANT $ENGINE_FILES
netlist golden gather_engine rtl/eg_pkg.sv rtl/gather_engine.sv
netlist mutant gather_engine -G MUTANT=1 rtl/eg_pkg.sv rtl/gather_engine.sv
for design in golden mutant golden_masked mutant_masked; do
  netlist $design eg_finder $FILES
done

# One job file and run per proof
prove() {
  job=$1
  golden=$2
  candidate=$3
  top=$4
  shift 4
  {
    echo "input_paths: ['in/$golden.v', 'in/$candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $LIBS | sed 's/, $//')]"
    echo "fine_cells: both"
    for line in "$@"; do
      echo "$line"
    done
    echo "threads: $THREADS"
    echo "budget_wall_s: $WALL"
    echo "report_json: '$job.json'"
    echo "log_file: '$job.log'"
    echo "trace_vcd: '$job.vcd'"
  } > "$OUT/$job.yaml"
  start=$(date +%s)
  (cd "$OUT" && $EQCHECK --config "$job.yaml" > "$job.out" 2>&1)
  status=$?
  echo "$job: exit $status after $(($(date +%s) - start)) s"
  grep -h "Verdict" "$OUT/$job.out" || tail -3 "$OUT/$job.out"
  return $status
}

failed=0

# Gate cells against their references
for netlist in golden_gather_engine_granted mutant_gather_engine_granted; do
  prove lower_$netlist ${netlist}_ref $netlist gather_engine_granted \
    "coarse_cells: true" "registers: paired" "clock: ['clk']" || failed=1
done
for design in golden mutant golden_masked mutant_masked; do
  prove lower_${design}_eg_finder ${design}_eg_finder_ref ${design}_eg_finder eg_finder \
    "coarse_cells: true" "registers: paired" "clock: ['clk', 'pclk']" "control_rule: off" || failed=1
done

# The engine alone, with grants only on requested banks
prove engine golden_gather_engine_granted mutant_gather_engine_granted gather_engine_granted \
  "mode: reset" "reset: {rst: 1}" "reset_cycles: 1" "clock: ['clk']" || failed=1

# The engine at its own ports, where a grant can come without a request.
# Mutant 102 differs here, so this result is printed and not counted.
prove bare golden_gather_engine mutant_gather_engine gather_engine \
  "mode: reset" "reset: {rst: 1}" "reset_cycles: 1" "clock: ['clk']"

# The arbiters give no other grants, in the golden and in the mutant
for design in golden mutant; do
  prove grants_$design ${design}_eg_finder ${design}_masked_eg_finder eg_finder \
    "registers: paired" "clock: ['clk', 'pclk']" "control_rule: off" || failed=1
done

# The whole finder in one proof ended undecided after 22 minutes at four
# threads, so it runs only with FULL=yes.
if [ "$FULL" = yes ]; then
  prove finder golden_eg_finder mutant_eg_finder eg_finder \
    "mode: reset" "reset: {rst_n: 0, presetn: 0}" "reset_cycles: 4" "clock: ['clk', 'pclk']" \
    "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" || failed=1
fi

exit $failed
