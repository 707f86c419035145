#!/usr/bin/env bash
# Equivalence of a level's netlist from the layout with its RTL: tools/eqcheck.sh BLOCK NETLIST
# Takes the library and source lists that the Makefile exports.
set -euo pipefail

block=$1
netlist=$2
stages=build/$block/synth/stages
for file in "$netlist" "$stages/ladder.txt"; do
  if [ ! -f "$file" ]; then
    echo "eqcheck: missing $file"
    exit 1
  fi
done

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below
work=$(readlink -f build)/eqcheck/$block/$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work/in"
libraries=()
for library in $STD_LIB_FILES $MACRO_LIB_FILES $BLOCK_LIB_FILES; do
  libraries+=("$(readlink -f "$library")")
done
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$block" "${library_options[@]}" --remove-port test_scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $SYNTH_SOURCES > "$work/ref.log" 2>&1 ||
  { tail -5 "$work/ref.log"; echo "eqcheck: no reference for $block"; exit 1; }

# Netlist without the scan outputs and the cells that hold no logic
perl -0pe '
  s/^(module\s+\w+\s*\()(.*?)\);/$1 . join(",", grep { !m{^\s*test_scan_out\s*$} } split(m{,}, $2)) . ");"/se;
  s/^(\s*)output(\s+\[\d+:\d+\])?\s+test_scan_out;/$1wire$2 test_scan_out;/m;
  s/^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\);\n//mg;
' "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

clocks=clk
control=
if [ "$block" = rbf_cluster ]; then
  # With two clocks the rule against new pulses is off, so glitches and
  # crossings stay unchecked here; the crossing check of sign-off covers them.
  clocks="clk, reg_clk"
  control="control_rule: off"
fi
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$block'
verilog_design2_top: '$block'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
constants: {test_scan_en: 0}
$control
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: ${EQCHECK_BUDGET_S:-3600}
threads: $THREADS
EOF

cd "$work"
start=$(date +%s)
code=0
eqcheck --config job.yaml > run.log 2>&1 || code=$?
tail -5 run.log
echo "eqcheck: $block, $(basename "$netlist"), exit $code after $(($(date +%s) - start)) s"
exit $code
