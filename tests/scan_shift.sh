#!/usr/bin/env bash
# Scan shift through every chain of a level's stitched netlist, built with the kit's cell models.
# Usage: tests/scan_shift.sh rbf_slice|rbf_cluster [--netlist FILE] [--chains FILE] [--slice-chains FILE]
# Environment: SCAN_STAGE (stage whose netlist is shifted, default 4_place), SCAN_OUT (work folder),
# SCAN_BUILD_JOBS.
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/scan_shift.sh rbf_slice|rbf_cluster [--netlist FILE] [--chains FILE] [--slice-chains FILE]"
  exit 2
}

block=${1:-}
[ -n "$block" ] || usage
shift
stage=${SCAN_STAGE:-4_place}
netlist=build/$block/$stage.v
chains=build/$block/scan_chains.txt
slice_netlist=build/rbf_slice/$stage.v
slice_chains=build/rbf_slice/scan_chains.txt
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --slice-chains) slice_chains=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
case $block in
  rbf_slice)
    count=4
    sources=("$netlist")
    inputs=("$netlist" "$chains")
    defines=()
    ;;
  rbf_cluster)
    count=37
    # The slices are abstracts in the top's netlist; their own netlist stands in for them.
    sources=("$netlist" "$slice_netlist")
    inputs=("$netlist" "$slice_netlist" "$chains" "$slice_chains")
    defines=(-DSCAN_REG_CLK)
    ;;
  *) usage ;;
esac
for file in "${inputs[@]}" "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$file" ] || fail "missing $file"
done

out=${SCAN_OUT:-build/scan/$block}
mkdir -p "$out/cells"

# Chain lengths: the slice's chains k stand as chains 4s+k of the cluster
awk '!/^#/ && !/^ / {print $1, $3}' "$chains" > "$out/lengths.txt"
if [ "$block" = rbf_cluster ]; then
  for slice in 0 1 2 3 4 5 6 7; do
    awk -v base=$((4 * slice)) '!/^#/ && !/^ / {print base + $1, $3}' "$slice_chains" >> "$out/lengths.txt"
  done
fi
found=$(wc -l < "$out/lengths.txt")
[ "$found" -eq "$count" ] || fail "$found chain lengths for $count chains in $chains"

# Combinational cells use the kit's models. The kit ships RVT models only;
# the LVT and SLVT cells are the same functions, so their models are the RVT
# ones renamed, without the shared primitives, and kept under build/.
models=()
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$cells"/empty.v; do
  models+=("$file")
  for vt in L SL; do
    copy=$out/cells/$(basename "$file" .v)_$vt.v
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$file" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$copy"
    models+=("$copy")
  done
done

# Sequential cells get plain models of our own. The kit's table-based models
# let the simulator take a flop behind a clock gate after its neighbours on the
# ungated clock had already moved, which shifts two places in one edge.
sequential=$out/cells/sequential.v
: > "$sequential"
for cell in $(grep -ohE '^ *(SDF|DFF|DHL|DLL|ICG)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "${sources[@]}" | sort -u); do
  case $cell in
    SDFH*)
      printf 'module %s (output reg QN, input D, SE, SI, CLK);\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' "$cell" ;;
    DFFHQN*)
      printf 'module %s (output reg QN, input D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' "$cell" ;;
    DFFASRHQN*)
      printf 'module %s (output reg QN, input D, RESETN, SETN, CLK);\n  always @(posedge CLK or negedge RESETN or negedge SETN)\n    if (!RESETN) QN <= 1%sb1;\n    else if (!SETN) QN <= 1%sb0;\n    else QN <= ~D;\nendmodule\n' "$cell" "'" "'" ;;
    ICG*)
      printf 'module %s (output GCLK, input ENA, SE, CLK);\n  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' "$cell" ;;
    *) fail "no model for the sequential cell $cell" ;;
  esac >> "$sequential"
done
models+=("$sequential")

# A build newer than its netlists is reused, since the lengths are read at run time
built=1
for file in "${sources[@]}" tests/scan_shift_tb.sv; do
  [ "$out/obj/shift" -nt "$file" ] || built=0
done
if [ $built -eq 0 ]; then
  tools/verilate.sh --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-PINMISSING -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    --top-module scan_shift_tb --Mdir "$out/obj" -o shift -j "${SCAN_BUILD_JOBS:-4}" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "-DSCAN_TOP=$block" "-DSCAN_CHAINS=$count" "${defines[@]}" \
    rtl/models/*.sv "${models[@]}" "${sources[@]}" tests/scan_shift_tb.sv > "$out/build.log" 2>&1 ||
    { grep -m 5 '%Error' "$out/build.log"; fail "scan shift build failed, see $out/build.log"; }
fi

"$out/obj/shift" +verilator+rand+reset+2 +verilator+seed+1 "+lengths=$out/lengths.txt" > "$out/run.log" 2>&1
code=$?
grep -v '^- ' "$out/run.log" | tail -$((count + 4))
[ $code -eq 0 ] && grep -q '^SCAN PASS' "$out/run.log"
