#!/bin/sh
set -eu

top=$1
netlist=$2
stages=$3
work=$4
shift 4

# The checker refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with every input one level below.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# REFERENCE
# The RTL ties the scan outputs low and the stitched netlist drives them from the chains, so both sides drop them.
/usr/local/bin/gatesyn ref --top "$top" $(for lib in $EQ_LIBERTY; do printf ' --lib %s' "$lib"; done) \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# The job leaves an x of the reference free, so the netlist must agree whatever value it takes, and the
# finding is only shown. The other kinds would need dont_care, which proves less, so they stop the check.
grep -E '^x ' "$work/in/findings.txt" | sed 's/^/equivalence: reference finding: /' || true
if grep -Eq '^(z|undriven|full_case|parallel_case|stop) ' "$work/in/findings.txt"; then
    grep -E '^(z|undriven|full_case|parallel_case|stop) ' "$work/in/findings.txt"
    echo "equivalence: the reference of $top holds unknown values" >&2
    exit 1
fi

# JOB
libraries=$(printf "'%s', " $EQ_LIBERTY)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit 0 is a proof. A difference gives 1 and no answer 2.
cd "$work"
/usr/local/bin/eqcheck --config job.yaml
