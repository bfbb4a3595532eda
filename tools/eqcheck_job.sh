#!/bin/sh
# -----------------------------------------------------------------------------
# eqcheck_job.sh : eqcheck job for the layout netlist against the RTL
# -----------------------------------------------------------------------------
# tools/eqcheck_job.sh DIR TOP THREADS WALL_S LIBERTY...
set -eu
dir=$1 top=$2 threads=$3 wall=$4
shift 4
libraries=""
for library in "$@"; do
    test -r "$library" || { echo "eqcheck_job: cannot read $library" >&2; exit 1; }
    libraries="$libraries${libraries:+, }'$library'"
done
# Open values of the RTL (x, undriven nets, full_case) may take any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$dir/in/ref.v.findings"; then
    golden_x=dont_care
fi
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['pix_clk', 'sns_clk']
constants: {scan_en: 0}
reset: {pix_rst_n: 0, sns_rst_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB
