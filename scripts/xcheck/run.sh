#!/bin/sh
# Four-state reset check of the top. Usage, from the repository root:
#   scripts/xcheck/run.sh FILES.f [+x_data]
# FILES.f lists the design's RTL, one path a line. SIMULATOR is the four-state simulator's compile and
# run command, as the make include in tools/ sets it; it is given -f LIST --top TOP and the plusargs.
set -u

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "xcheck: give the RTL file list" >&2
  exit 2
fi
rtl_list=$1
shift

if [ -z "${SIMULATOR:-}" ]; then
  echo "xcheck: SIMULATOR is not set" >&2
  exit 2
fi

# Own working folder under build/
work=${XCHECK_WORK:-build/xcheck}
mkdir -p "$work" || exit 2
list=$work/files.f
here=$(dirname "$0")

# Macro and clock-gate models, then the design, then the bench
{
  echo tb/models/ha_macro_hooks_pkg.sv
  echo tb/models/fakeram_256x128.sv
  echo tb/models/fakeregfile_64x64.sv
  echo tb/models/icg_cell_model.sv
  grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' "$rtl_list" | grep -v -e 'tb/models/'
  echo "$here/xcheck_tb.sv"
} > "$list"

log=$work/xcheck.log
$SIMULATOR -f "$list" --top xcheck_tb "$@" > "$log" 2>&1
status=$?
tail -n 12 "$log"

if [ $status -ne 0 ]; then
  echo "xcheck: FAIL (simulator exit $status, log $log)"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: FAIL (log $log)"
  exit 1
fi
echo "xcheck: PASS"
