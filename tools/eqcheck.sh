#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$2
hints=$3
folder=$4
lib_dir=$5
threads=$6
shift 6
blackbox=()
while [ "$1" != "--" ]; do
  case $1 in
    --blackbox) blackbox+=(--blackbox "$2"); shift 2 ;;
    *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
shift
sources=("$@")

# LIBRARIES
# The same views as synthesis: slow corner, all three Vt for logic, RVT flops, then the SRAMs.
libs=()
for vt in RVT LVT SLVT; do
  for group in SIMPLE INVBUF AO OA; do
    libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz)
  done
done
libs+=("$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeram_256x128.lib")

# FOLDER
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

# REFERENCE
ref_libs=()
for lib in "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeram_256x128.lib"; do
  ref_libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${ref_libs[@]}" "${blackbox[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# An x, undriven net or open case of the RTL is listed for the reader. The proof still holds the netlist to
# every value of such an x (golden_x: free).
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
hints: ['in/hints']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and above a refused input.
cd "$work"
eqcheck --config job.yaml
