#!/bin/bash
# Equivalence of a level's last flow netlist with its RTL
#
# Usage: tools/eqcheck.sh TOP DATABASE|NETLIST STAGES_DIR FILE_LIST [BLACK_BOX...]
# Runs in the real build folder, since the checker refuses paths through links
# and inputs in its own working folder.
set -euo pipefail

top=$1
database=$2
stages=$3
file_list=$4
black_boxes=("${@:5}")
cpus=${CPUS:-4-7}
threads=${THREADS:-4}
work=$(realpath build)/$top/eqcheck

echo "eqcheck: preparing $work"
rm -rf "$work"
mkdir -p "$work/net" "$work/ref"
cp -r "$stages" "$work/stages"

# Write the netlist copy without taps and scan outputs
# A synthesized netlist has no chains yet, so it keeps its scan outputs, which
# the RTL drives as well.
remove_ports=()
if [[ $database == *.v ]]; then
    echo "eqcheck: netlist $database"
    cp "$database" "$work/net/$top.v"
else
    echo "eqcheck: netlist from $database"
    EQCHECK_DB=$database EQCHECK_NETLIST=$work/net/$top.v \
        taskset -c "$cpus" laypnr -exit -no_splash tools/eqcheck_netlist.tcl >"$work/netlist.log" 2>&1 \
        || { tail -20 "$work/netlist.log"; exit 1; }
    remove_ports=(--remove-port scan_out)
fi

# Write the reference from the RTL, without scan outputs
libraries=$(tclsh <<'TCL'
source flow/common/kit.tcl
puts [join [concat $slow_libs $macro_libs] "\n"]
TCL
)
library_flags=()
while read -r library; do
    library_flags+=(--lib "$library")
done <<<"$libraries"
echo "eqcheck: reference of $top"
mapfile -t sources <"$file_list"
box_flags=()
for module in "${black_boxes[@]}"; do
    box_flags+=(--blackbox "$module")
done
taskset -c "$cpus" gatesyn ref --top "$top" "${library_flags[@]}" "${remove_ports[@]}" "${box_flags[@]}" \
    --findings "$work/ref/findings.txt" -o "$work/ref/$top.v" "${sources[@]}" >"$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Write the job
# Scan is held off by its enable; the check is of functional mode alone.
library_list=$(echo "$libraries" | sed "s/.*/'&'/" | paste -sd, -)
cat >"$work/job.yaml" <<JOB
input_paths:
  - ['ref/$top.v', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Prove; only exit 0 passes
echo "eqcheck: proving $top"
cd "$work"
status=0
taskset -c "$cpus" eqcheck --config job.yaml >run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -20 run.log
if [ "$status" -ne 0 ]; then
    echo "eqcheck: $top FAILED (exit $status)"
    exit 1
fi
echo "eqcheck: $top passed"
