#!/bin/sh
# Equivalence job for one level
set -eu

dir=$1 top=$2 clocks=$3 wall=$4 threads=$5
shift 5

# Let an x of the reference take any value only where the reference has one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: the reference holds x, so golden_x is dont_care:" >&2
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$dir/in/ref.findings" | sed 's/^/  /' >&2
fi

# Name every clock; with several, pulses on clocks and resets go unchecked
clock_list=$(printf "'%s', " $clocks | sed 's/, $//')
control_rule=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule="control_rule: off"
fi

libraries=""
for lib in "$@"; do
    libraries="$libraries${libraries:+, }'$(realpath "$lib")'"
done

cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clock_list]
$control_rule
hints: ['in/stages']
budget_wall_s: $wall
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF
