#!/usr/bin/env bash
# proves the placed netlist, scan outputs removed and scan_en held low,
# equal to the rtl: equivalence.sh WORKDIR NETLIST STAGES LIBERTY... -- RTL...
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
libs=()
while [ "$1" != "--" ]; do
  libs+=("$1")
  shift
done
shift
rtl=("$@")

# the checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top kanyakumari "${lib_args[@]}" --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/findings.txt" "${rtl[@]}"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: kanyakumari
verilog_design2_top: kanyakumari
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, hclk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 4
budget_wall_s: ${EQUIV_BUDGET_S:-1800}
report_json: report.json
log_file: equivalence.log
JOB

cd "$work"
eqcheck --config job.yaml
