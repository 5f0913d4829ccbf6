#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of the placed netlist against the RTL, unit by unit
# ============================================================================

set -euo pipefail

netlist=$(realpath "$1")
synth=$(realpath "$2")
work=$(realpath -m "$3")
faults=${4:+$(realpath "$4")}
budget=${EQUIV_BUDGET:-300}
threads=${THREADS:-4}
tools=$(dirname "$(realpath "$0")")

# ---------------------------------------------------------------- units
# Each unit is proved alone against its own RTL, with the units inside it
# as boxes. Clocks, the reset held for one tick and the constants are those
# that the level above gives it, and so is the parameter. The queue manager
# is split once more, because as a whole it stays undecided.
units=$(cat <<'UNITS'
oxb_clock_reset        clk_core,clk_apb,clk_scan  rst_core_n:0,rst_apb_n:0  scan_en:0,scan_mode:0  -
oxb_ingress            clk                        rst:1                     -                      -
oxb_staging            clk                        rst:1,rst_pre:1           -                      QUEUES_PER_PORT=4
oxb_write_xbar         clk                        rst:1                     -                      -
oxb_cell_buffer        clk                        rst:1,rst_pre:1           scan_en:0              -
oxb_queue_manager      clk                        rst:1,rst_pre:1           scan_en:0              QUEUES_PER_PORT=4
oxb_qm_allocator       clk                        rst:1                     -                      -
oxb_qm_link_arbiter    clk                        rst:1,rst_pre:1           -                      -
oxb_qm_pairing         clk                        rst:1                     -                      QUEUES_PER_PORT=4
oxb_qm_walker          clk                        rst:1                     -                      -
oxb_qm_table           clk                        rst:1,rst_pre:1           -                      QUEUES_PER_PORT=4
oxb_qm_read_scheduler  clk                        rst:1                     -                      -
oxb_egress_merge       clk                        rst:1                     -                      -
oxb_gate_engine        clk                        rst:1,rst_pre:1           scan_en:0              QUEUES_PER_PORT=4
oxb_fwd_input          clk                        rst:1,rst_pre:1           -                      QUEUES_PER_PORT=4
oxb_time_input         clk                        rst:1                     -                      -
oxb_apb_regs           clk_apb,clk_port,clk_core  rst_apb:1,rst_port:1      -                      QUEUES_PER_PORT=4
UNITS
)
unit_names=$(awk '{print $1}' <<<"$units")

rm -rf "$work"
mkdir -p "$work"
libs=$(PLATFORM_DIR=$PLATFORM_DIR tclsh <<'TCL'
source flow/libraries.tcl
puts [join [concat $slow_libs $macro_libs] " "]
TCL
)
lib_list=$(echo $libs | sed 's/ /, /g')
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done

# The stitched chains drive scan_out, which the RTL and synthesis tie low,
# so the port leaves a copy of a netlist. With a fault file, the first row
# that matches is applied to the copy first.
strip_scan() {
  python3 - "$@" <<'PY'
import re
import sys

source, target, faults = sys.argv[1:]
text = open(source).read()

if faults:
    for line in open(faults):
        if line.startswith("#") or not line.strip():
            continue
        name, pattern, replacement = line.rstrip("\n").split("\t")[:3]
        text, count = re.subn(pattern, replacement, text, count=1)
        if count:
            print("equivalence: fault %s applied" % name)
            break
    else:
        sys.exit("equivalence: no row of %s matches the netlist" % faults)

header = re.search(r"^module\s+oxblood_fb\s*\((.*?)\);", text, re.S | re.M)
ports = [port.strip() for port in header.group(1).split(",")]
if ports.count("scan_out") != 1:
    sys.exit("equivalence: %s names scan_out %d times" % (source, ports.count("scan_out")))
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

text, count = re.subn(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("equivalence: %s declares scan_out as an output %d times" % (source, count))
open(target, "w").write(text)
PY
}

# A module of the unit netlist alone, so that the units inside it are boxes
extract_module() {
  python3 - "$@" <<'PY'
import re
import sys

source, target, module = sys.argv[1:]
match = re.search(r"^module\s+%s\s*\(.*?^endmodule\s*\n" % re.escape(module), open(source).read(), re.S | re.M)
if not match:
    sys.exit("equivalence: no module %s in %s" % (module, source))
open(target, "w").write(match.group(0))
PY
}

# One folder and job for each step. eqcheck refuses inputs behind a
# symbolic link or in its working folder, so they lie one folder below.
# Only exit 0 counts as a pass.
declare -A verdict
order=()
run_step() {
  local step=$1
  local status=0
  order+=("$step")
  (cd "$work/$step" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  verdict[$step]=$status
  printf "equivalence: %-24s exit %d  %s\n" "$step" "$status" \
    "$(grep -o 'Verdict: [A-Z-]*' "$work/$step/run.log" | head -n 1)"
  if [ -n "$faults" ] && [ "$status" -eq 1 ]; then
    echo "equivalence: the faulty netlist differs from the RTL, as it must"
    exit 0
  fi
  return 0
}

yaml_list() {
  echo "['$(sed "s/,/', '/g" <<<"$1")']"
}

yaml_map() {
  echo "{$(sed 's/:/: /g; s/,/, /g' <<<"$1")}"
}

job_head() {
  cat <<YAML
liberty_files: [$lib_list]
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
YAML
}

# ---------------------------------------------------------------- unit synthesis
# The same script and settings as the flow, with the units kept. Stages and
# hints are written but not read here.
mkdir -p "$work/synthesis"
BUILD_DIR=$work/synthesis SYNTH_STAGES=$work/synthesis/stages SYNTH_NETLIST=$work/synthesis/units.v \
  TMPDIR=/tmp gatesyn "$tools/synth_units.tcl" $unit_names > "$work/synthesis/run.log" 2>&1 || {
  echo "equivalence: unit synthesis failed, see $work/synthesis/run.log"
  exit 1
}
rm -rf "$work/synthesis/stages"

# ---------------------------------------------------------------- 1 layout
# The placed netlist against the flow's own synthesis, register by register.
# Scan is held off, so the swapped flops and the gates' test enables act as
# in functional mode.
mkdir -p "$work/layout/in"
strip_scan "$synth" "$work/layout/in/synth.v" ""
strip_scan "$netlist" "$work/layout/in/placed.v" "$faults"
{
  cat <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/placed.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
registers: paired
clock: ['clk_core', 'clk_apb', 'clk_scan']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
YAML
  job_head
} > "$work/layout/job.yaml"
run_step layout

# ---------------------------------------------------------------- 2 bridge
# The flat and the unit synthesis place their clock gates apart. Inferred
# gates become enables of their registers in copies of both, and the copies
# must then agree register by register. That a gate acts as the enable is
# taken, not proved, because eqcheck leaves a netlist against its own copy
# undecided at this size. equiv_enables.py refuses a gate whose clock
# reaches anything but clock pins of plain flops.
mkdir -p "$work/bridge/in"
python3 "$tools/equiv_enables.py" "$synth" "$work/bridge/in/flat.v"
python3 "$tools/equiv_enables.py" "$work/synthesis/units.v" "$work/bridge/in/units.v"
{
  cat <<YAML
input_paths:
  - ['in/units.v']
  - ['in/flat.v']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
registers: paired
clock: ['clk_core', 'clk_apb', 'clk_scan']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
YAML
  job_head
} > "$work/bridge/job.yaml"
run_step bridge

# ---------------------------------------------------------------- 3 units
# Each module of the unit netlist (with enables) against its RTL. Each run
# of the netlist from the reset must be one that the RTL allows, and the
# RTL's x values stand for any value.
box_args=()
for unit in $unit_names; do
  box_args+=(--blackbox "$unit")
done

while read -r unit clocks reset constants parameter; do
  step=unit_${unit#oxb_}
  mkdir -p "$work/$step/in"
  extract_module "$work/bridge/in/units.v" "$work/$step/in/units.v" "$unit"
  parameter_args=()
  if [ "$parameter" != "-" ]; then
    parameter_args=(-G "$parameter")
  fi
  others=()
  for other in $unit_names; do
    [ "$other" = "$unit" ] || others+=(--blackbox "$other")
  done
  gatesyn ref --top "$unit" "${parameter_args[@]}" "${others[@]}" "${lib_args[@]}" -o "$work/$step/in/ref.v" \
    --findings "$work/$step/in/findings.txt" $RTL_FILES > "$work/$step/ref.log" 2>&1 || {
    echo "equivalence: no reference for $unit, see $work/$step/ref.log"
    exit 1
  }
  {
    cat <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/units.v', 'in/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(yaml_list "$clocks")
reset: $(yaml_map "$reset")
reset_cycles: 1
unset_registers: chosen_after_reset
YAML
    if [ "$constants" != "-" ]; then
      echo "constants: $(yaml_map "$constants")"
    fi
    if [[ $clocks == *,* ]]; then
      echo "control_rule: off"
    fi
    job_head
  } > "$work/$step/job.yaml"
  run_step "$step"
done <<<"$units"

# ---------------------------------------------------------------- 4 top level
# The top level of the unit netlist against that of the RTL, with every
# unit a box that is compared at its pins.
mkdir -p "$work/top/in"
gatesyn ref --top "$DESIGN" "${box_args[@]}" "${lib_args[@]}" --remove-port scan_out -o "$work/top/in/ref.v" \
  --findings "$work/top/in/findings.txt" $RTL_FILES > "$work/top/ref.log" 2>&1 || {
  echo "equivalence: no reference for the top level, see $work/top/ref.log"
  exit 1
}
extract_module "$work/bridge/in/units.v" "$work/top/top.v" "$DESIGN"
strip_scan "$work/top/top.v" "$work/top/in/top.v" ""
{
  cat <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/top.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_apb', 'clk_scan']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_core_n: 0, rst_apb_n: 0}
reset_cycles: 1
unset_registers: chosen_after_reset
YAML
  job_head
} > "$work/top/job.yaml"
run_step top

# ---------------------------------------------------------------- verdict
failed=0
differs=0
for step in "${order[@]}"; do
  case ${verdict[$step]} in
    0) ;;
    1) differs=1; failed=1 ;;
    *) failed=1 ;;
  esac
done

if [ -n "$faults" ]; then
  if [ "$differs" -eq 1 ]; then
    echo "equivalence: the faulty netlist differs from the RTL, as it must"
    exit 0
  fi
  echo "equivalence: no step tells the faulty netlist apart, where one must end with exit 1"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "equivalence: a step did not pass, see $work/<step>/run.log"
  exit 1
fi
echo "equivalence: the placed netlist equals the RTL in ${#order[@]} steps"
