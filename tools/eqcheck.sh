#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

work_link=$1
netlist=$2
stages=$3
shift 3
sources=("$@")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
bank=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
log_ram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Work in the real folder, with every input one folder below it
mkdir -p "$work_link"
work=$(realpath "$work_link")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# Write the reference without the scan outputs
echo "eqcheck: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top obelisk_ofm --lib "$cells" --lib "$bank" --lib "$log_ram" --unit-per-file \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${sources[@]}"

# Show what the reference leaves open, since golden_x: free holds the netlist to any value of an x
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt" || echo "eqcheck: the reference leaves no value open"

# Copy the netlist without the scan outputs
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/placed.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+obelisk_ofm\s*\((.*?)\);", text, re.S)
ports = [port for port in re.split(r"\s*,\s*", header[1].strip()) if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s*\[7:0\]\s*)scan_out\s*;", r"\1wire\2scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("scan_out is not declared once as an 8-bit output")
open(sys.argv[2], "w").write(text)
PYTHON

# Hints from synthesis
cp -r "$stages" "$work/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/placed.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'obelisk_ofm'"
  echo "verilog_design2_top: 'obelisk_ofm'"
  echo "liberty_files: ['$cells', '$bank', '$log_ram']"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_video']"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove
echo "eqcheck: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAILED with exit code $status (0 passes, 1 differs, 2 undecided)"
  exit 1
fi
echo "eqcheck: PASSED"
