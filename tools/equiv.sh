#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of the placed netlist against the RTL
# ============================================================================

set -euo pipefail

netlist=$1
hints=$2
work=$(realpath -m "$3")
faults=${4:-}
budget=${EQUIV_BUDGET:-720}
threads=${THREADS:-4}

# eqcheck refuses inputs behind a symbolic link or in its working folder,
# so they are copied one folder below a real one.
rm -rf "$work"
mkdir -p "$work/in"
libs=$(PLATFORM_DIR=$PLATFORM_DIR tclsh <<'TCL'
source flow/libraries.tcl
puts [join [concat $slow_libs $macro_libs] " "]
TCL
)

if [ ! -f "$hints/hints.lec" ]; then
  echo "equivalence: no hints.lec in $hints (synthesis must write_hints)"
  exit 1
fi

# ---------------------------------------------------------------- reference
# The stitched chains drive scan_out, which the RTL ties low, so the port
# leaves both designs.
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1

# ---------------------------------------------------------------- netlist
# With a fault file, the first of its rows that matches is applied to the
# copy, and the check must then tell the designs apart.
python3 - "$netlist" "$work/in/net.v" "$faults" <<'PY'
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

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if ports.count("scan_out") != 1:
    sys.exit("equivalence: the netlist's port list names scan_out %d times" % ports.count("scan_out"))
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

text, count = re.subn(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text)
if count != 1:
    sys.exit("equivalence: the netlist declares scan_out as an output %d times" % count)
open(target, "w").write(text)
PY
cp -r "$hints" "$work/in/hints"

# ---------------------------------------------------------------- job
# Each run of the netlist from the reset must be one that the RTL allows
# (mode replace). Registers are free rather than paired by name, because
# inferred clock gates have no partner. The RTL's x values, such as reads
# past the end of the allocator's arrays, stand for any value. Scan is held
# off, so the swapped flops and the gates' test enables compare in
# functional mode.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(echo $libs | sed 's/ /, /g')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: ['clk_core', 'clk_apb', 'clk_scan']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_core_n: 0, rst_apb_n: 0}
reset_cycles: 12
unset_registers: chosen_after_reset
hints: ['in/hints']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
YAML

# Synthesis names in hints.lec the keys that its netlist needs
sed -n 's/^# the job needs //p' "$hints/hints.lec" | while read -r need; do
  if ! grep -qxF "$need" "$work/job.yaml"; then
    echo "equivalence: synthesis asks for '$need', which the job lacks"
    exit 1
  fi
done

# ---------------------------------------------------------------- run
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log | cut -c1-400 || true
if [ -n "$faults" ]; then
  if [ "$status" -eq 1 ]; then
    echo "equivalence: the faulty netlist differs from the RTL, as it must"
    exit 0
  fi
  echo "equivalence: exit $status on the faulty netlist, where only 1 (not equivalent) passes"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, see $work/run.log"
  exit 1
fi
echo "equivalence: the placed netlist equals the RTL"
