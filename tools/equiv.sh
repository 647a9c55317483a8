#!/usr/bin/env bash
# Proves a netlist of a level equal to the RTL of that level.
#   equiv.sh TOP NETLIST OUT_FOLDER CLOCKS RTL_FILES...
# NETLIST is a synthesis folder (its TOP.v, with the stages as hints) or a
# final, scan-stitched netlist file. A final netlist loses its scan outputs,
# as does the reference, and both compare in functional mode.
# eqcheck refuses paths through links and inputs in its working folder, so
# the inputs go one folder below the real working folder.
set -euo pipefail
top=$1 netlist=$2 out=$3 clocks=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

removed=()
hints=""
if [ -d "$netlist" ]; then
  cp "$netlist/$top.v" "$work/in/"
  cp -r "$netlist/stages" "$work/in/"
  hints="hints: ['in/stages']"
else
  # scan outputs become plain wires in the netlist's copy
  python3 - "$netlist" "$work/in/$top.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index(f"module {top} ")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"\n\s*scan_out,", "", body, count=1)
body = re.sub(r",\s*\n\s*scan_out\);", ");", body, count=1)
body = re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", body, count=1)
open(target, "w").write(text[:start] + body + text[end:])
PY
  removed=(--remove-port scan_out)
fi

# the partition stays a box at the top, as in its synthesis
boxes=()
if [ "$top" = dmc_top ]; then
  boxes=(--blackbox dmc_sw)
fi
library_flags=()
for lib in "${libs[@]}"; do
  library_flags+=(--lib "$lib")
done
"${GATESYN:-gatesyn}" ref --top "$top" "${library_flags[@]}" "${boxes[@]}" "${removed[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$top.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
clock_gates: as_enables
constants: {test_mode: 0, scan_en: 0}
$hints
budget_wall_s: 1800
threads: ${TOOL_THREADS:-8}
JOB

cd "$work"
# With EQUIV_EXPECT=different, a faulty case passes only on eqcheck's own
# verdict that the designs differ; a crash or an undecided proof fails it.
if [ "${EQUIV_EXPECT:-equal}" = different ]; then
  status=0
  "${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 || status=$?
  if [ "$status" -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" eqcheck.log; then
    echo "equiv: $top differs from the RTL, as the case expects"
    exit 0
  fi
  echo "equiv: $top was expected to differ from the RTL (exit $status)"
  exit 1
fi
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1
