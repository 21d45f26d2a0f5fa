#!/bin/bash
# Equivalence of a laid-out netlist against an earlier netlist of the same layout
# usage: tools/equiv_layout.sh GOLDEN_NETLIST CANDIDATE_NETLIST LIBRARY_WORK_DIR WORK_DIR
# LIBRARY_WORK_DIR is the work folder of an RTL run of tools/equiv.sh, whose
# unpacked libraries and box list are reused.
set -euo pipefail

golden=$1
candidate=$2
libraries=$(realpath "$3")
# The checker refuses paths through a link and inputs in its own folder.
work=$(realpath -m "$4")

rm -rf "$work"
mkdir -p "$work/in"
cp "$libraries"/in/*.lib "$libraries/in/ref.v.boxes" "$work/in/"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

libs=()
for lib in "$work"/in/*.lib; do libs+=("in/$(basename "$lib")"); done

# Both sides hold the same registers under the same names, so they are
# compared register by register.
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/ref.v.boxes']"
  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: strict"
  echo "clock: [$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')]"
  # With two clocks, glitches and crossings are left to the crossing check of sign-off.
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  # The clock tree stage copies each clock gate for every cluster of its registers.
  echo "cloned_gates: allow"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIV_BUDGET:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
