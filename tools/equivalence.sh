#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck against a reference from gatesyn.
# Usage: tools/equivalence.sh NETLIST STAGES_FOLDER WORK_FOLDER
# Environment: DESIGN_TOP, DESIGN_FILES, TRACKER_ENTRIES, PLATFORM_DIR, VT_FLAVOURS, CORNER, MACRO_NAMES, THREADS
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
# eqcheck refuses paths through a symbolic link and inputs in its own folder: it runs in the real
# folder, with its inputs one folder below.
work=$(realpath "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
root=$(pwd)

# Liberty of every cell in the netlist, and the SRAM views, whose instances stay black boxes
libraries=()
for flavour in $VT_FLAVOURS; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    file=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${CORNER}_nldm_* | sort | head -1)
    case $file in
      *.gz) gunzip -c "$file" > "$work/in/$(basename "${file%.gz}")" ;;
      *) cp "$file" "$work/in/" ;;
    esac
    libraries+=("in/$(basename "${file%.gz}")")
  done
done
for macro in $MACRO_NAMES; do
  cp "$PLATFORM_DIR/lib/NLDM/$macro.lib" "$work/in/"
  libraries+=("in/$macro.lib")
done
reference_libraries=()
for file in "${libraries[@]}"; do
  reference_libraries+=(--lib "$work/$file")
done

# Reference without the scan outputs, which the RTL ties low and the layout stitches
sources=()
for file in $DESIGN_FILES; do
  sources+=("$root/$file")
done
gatesyn ref --top "$DESIGN_TOP" "${reference_libraries[@]}" -G "TRACKER_ENTRIES=$TRACKER_ENTRIES" \
  --remove-port scan_out --threads "$THREADS" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}"

# The netlist's copy keeps scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out;", r"wire\1scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
EOF

cp -r "$stages" "$work/in/stages"

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# Both clocks count, so the glitch and crossing rule is off; scan is held in functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: ['mesh_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIVALENCE_WALL:-1500}
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
