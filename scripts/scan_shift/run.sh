#!/bin/sh
# Scan shift check of a placed or routed design. Usage, from the repository root:
#   scripts/scan_shift/run.sh NETLIST.v|LAYOUT.def [+seed=N]
# SIMULATOR is the simulator's compile and run command, as the make include in tools/ sets it; it is
# given -f LIST --top TOP and the plusargs. A DEF is first written out as Verilog by OpenROAD.
set -u

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "scan shift: FAIL, give an existing netlist or DEF" >&2
  exit 1
fi
design=$1
shift

if [ -z "${SIMULATOR:-}" ]; then
  echo "scan shift: FAIL, SIMULATOR is not set" >&2
  exit 1
fi

# Settings from the make environment, else from the flow's own settings
setting() {
  sed -n "s/^export $1 = //p" flow/config.mk
}
here=$(dirname "$0")
work=${SCAN_SHIFT_WORK:-build/scan_shift}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
chains=${SCAN_CHAINS:-$(setting SCAN_CHAINS)}
limit=${SCAN_CHAIN_MAX:-$(setting SCAN_CHAIN_MAX)}
macros=${MACRO_NAMES:-$(setting MACRO_NAMES)}
if [ ! -d "$platform/verilog/stdcell" ] || [ -z "$chains" ] || [ -z "$limit" ]; then
  echo "scan shift: FAIL, no platform folder or scan settings" >&2
  exit 1
fi
mkdir -p "$work" || exit 1
start=$(date +%s)

# Netlist
case $design in
  *.def)
    netlist=$work/$(basename "$design" .def).v
    rm -f "$netlist"
    SCAN_DEF=$design SCAN_NETLIST=$netlist PLATFORM_DIR=$platform MACRO_NAMES=$macros \
      ${OPENROAD:-openroad} -no_init -exit "$here/netlist.tcl" > "$work/netlist.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
      tail -n 5 "$work/netlist.log"
      echo "scan shift: FAIL, no netlist from $design (log $work/netlist.log)"
      exit 1
    fi
    ;;
  *)
    netlist=$design
    ;;
esac

# Chains by tracing
rm -f "$work/scan_chains.svh" "$work/scan_elements.svh"
python3 "$here/chains.py" "$netlist" --chains "$chains" --limit "$limit" \
  ${SCAN_BALANCE:+--balance "$SCAN_BALANCE"} --include "$work/scan_chains.svh" \
  --reader "$work/scan_elements.svh" --list "$work/chains.txt"
trace_status=$?
if [ $trace_status -gt 1 ] || [ ! -f "$work/scan_chains.svh" ] || [ ! -f "$work/scan_elements.svh" ]; then
  echo "scan shift: FAIL, the chains could not be traced"
  exit 1
fi

# Cell models for this netlist
python3 "$here/models.py" "$netlist" --kit "$platform/verilog/stdcell" \
  --own tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv tb/models/icg_cell_model.sv \
  --out "$work/cells.v" || { echo "scan shift: FAIL, cell models missing"; exit 1; }

list=$work/files.f
{
  echo "+incdir+$work"
  echo tb/models/ha_macro_hooks_pkg.sv
  echo tb/models/fakeram_256x128.sv
  echo tb/models/fakeregfile_64x64.sv
  echo tb/models/icg_cell_model.sv
  echo "$work/cells.v"
  echo "$netlist"
  echo "$here/scan_shift_tb.sv"
} > "$list"

# Shift simulation
log=$work/shift.log
timeout "${SCAN_SHIFT_TIMEOUT:-900}" $SIMULATOR -f "$list" --top scan_shift_tb "$@" > "$log" 2>&1
status=$?
grep -E '^(chain |SCAN SHIFT)' "$log"
echo "scan shift: $(( $(date +%s) - start )) s"

if [ $status -eq 124 ]; then
  echo "scan shift: FAIL, the simulation timed out (log $log)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  [ $status -ne 0 ] && tail -n 12 "$log"
  echo "scan shift: FAIL (simulator exit $status, log $log)"
  exit 1
fi
if [ $trace_status -ne 0 ]; then
  echo "scan shift: FAIL, the chains break the rules above, though they shift"
  exit 1
fi
echo "scan shift: PASS"
