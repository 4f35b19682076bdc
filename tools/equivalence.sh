#!/usr/bin/env bash
set -euo pipefail
: "${SETTINGS:?}"       # the level's flow variables, as NAME: value lines
: "${NETLIST:?}"        # the netlist of the layout
: "${STAGES:?}"         # the synthesis stages, as hints
: "${CLOCKS:?}"         # every clock port
: "${HOLD:?}"           # inputs held at 0
: "${SCAN_OUTPUTS:?}"   # outputs that only the scan chains will drive
: "${FOLDER:?}"         # where the check runs

value() { sed -n "s/^$1: *//p" "$SETTINGS"; }
design=$(value DESIGN_NAME)
boxes=$(value SYNTH_BLACKBOXES)

# Libraries of the slow corner, less the views of the black boxes
libs=()
for lib in $(value SLOW_LIB_FILES); do
  name=$(basename "$lib")
  for box in $boxes; do
    [[ $name == "${box}_"* ]] && continue 2
  done
  libs+=("$lib")
done

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
folder=$(realpath -m "$FOLDER")
rm -rf "$folder"
mkdir -p "$folder/in"

# REFERENCE
# The RTL flat, with the black boxes as ports and without the scan outputs.
options=()
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
for box in $boxes; do options+=(--blackbox "$box"); done
for port in $SCAN_OUTPUTS; do options+=(--remove-port "$port"); done
gatesyn ref --top "$design" "${options[@]}" -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" \
  $(value VERILOG_FILES) > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }

# CANDIDATE
# A copy of the netlist without the scan outputs, with the open scan
# inputs tied low until the chains are stitched, and with the scan lockup
# latches as wires, since the RTL joins the scan inputs to the partitions.
options=()
for port in $SCAN_OUTPUTS; do options+=(--drop-output "$port"); done
python3 scripts/equivalence_netlist.py "$NETLIST" "$folder/in/net.v" --top "$design" "${options[@]}" \
  --tie-open 'sg13g2_sdf:SCD' --bypass 'sg13g2_dllrq:scan_lockup_'

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $design"
  echo "verilog_design2_top: $design"
  echo "liberty_files: [$(quoted "${libs[@]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $CLOCKS)]"
  # Several clocks: glitches and crossings are left to the sign-off checks.
  echo "control_rule: off"
  echo "constants: {$(printf '%s: 0, ' $HOLD | sed 's/, $//')}"
  echo "hints: ['$(realpath "$STAGES")']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: ${THREADS:-8}"
  echo "budget_wall_s: 1800"
} > "$folder/job.yaml"

# PROOF
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log || tail -5 run.log
exit $status
