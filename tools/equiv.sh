#!/bin/bash
# Equivalence of a synthesised or laid-out netlist against the RTL
# usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
# EQUIV_TOP names the level, EQUIV_CLOCKS its clocks, EQUIV_BLACKBOX a hardened
# block that both sides keep as a box. EQUIV_SCAN=1 takes the stitched scan
# outputs off both sides.
set -euo pipefail

netlist=$1
stages=$2
# The checker refuses paths through a link and inputs in its own folder.
work=$(realpath -m "$3")
shift 3
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"

# cell libraries, unpacked
libs=()
for vt in $CELL_VT; do
  for file in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    gunzip -c "$lib_dir/asap7sc7p5t_$file.lib.gz" > "$work/in/$file.lib"
    libs+=("in/$file.lib")
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/SEQ_${vt}.lib"
  libs+=("in/SEQ_${vt}.lib")
done
# macros, compared at their pins
for macro in fakeram7_128x64 fakeram_256x128 fakeram7_256x256; do
  cp "$lib_dir/$macro.lib" "$work/in/$macro.lib"
  libs+=("in/$macro.lib")
done

# reference from the RTL
remove=()
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
  remove=(--remove-port scan_out)
fi
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$work/$lib"); done
box=()
if [ -n "${EQUIV_BLACKBOX:-}" ]; then
  box=(--blackbox "$EQUIV_BLACKBOX")
fi
gatesyn ref --top "$EQUIV_TOP" "${box[@]}" "${lib_args[@]}" "${remove[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# candidate
# The stitched chains drive scan_out, which the RTL ties low: keep the nets but drop the port.
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
  python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(");")
ports = re.sub(r",\s*scan_out\b", "", text[:end])
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(ports + body)
PY
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $EQUIV_CLOCKS | sed 's/, $//')]"
  # With two clocks, glitches and crossings are left to the crossing check of sign-off.
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  # The layout copies each clock gate for every cluster of its registers.
  echo "cloned_gates: allow"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIV_BUDGET:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
