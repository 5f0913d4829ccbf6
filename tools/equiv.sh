#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of the placed netlist against the RTL
# ============================================================================

set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")

# eqcheck refuses inputs behind a symbolic link or in its working folder,
# so they are copied one folder below a real one.
rm -rf "$work"
mkdir -p "$work/in"
libs=$(PLATFORM_DIR=$PLATFORM_DIR tclsh <<'TCL'
source flow/libraries.tcl
puts [join [concat $slow_libs $macro_libs] " "]
TCL
)

# ---------------------------------------------------------------- reference
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# ---------------------------------------------------------------- job
# Registers pair by name. Scan is held off, so the swapped flops compare in
# functional mode.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(echo $libs | sed 's/ /, /g')]
coarse_cells: true
clock: ['clk_core', 'clk_apb', 'clk_scan']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
YAML

# ---------------------------------------------------------------- run
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 3 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, see $work/run.log"
  exit 1
fi
echo "equivalence: the placed netlist equals the RTL"
