#!/usr/bin/env bash
# Usage: BUILD=build/flow checks/floorplan_check_demo.sh
set -euo pipefail

build=${BUILD:?BUILD is not set}
placed=$build/place.odb
bad=$build/demo/place_pin_moved.odb
[[ -r $placed ]] || { echo "demo: cannot read $placed" >&2; exit 1; }
mkdir -p "$(dirname "$bad")"

# BAD COPY
# trig_valid is moved from the east edge to the middle of the west edge.
cat >"$build/demo/move_pin.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set die [\$block getDieArea]
set bpin [lindex [[\$block findBTerm trig_valid] getBPins] 0]
set box [lindex [\$bpin getBoxes] 0]
set layer [\$box getTechLayer]
set width [\$box getDX]
set height [\$box getDY]
set y [expr {[\$die yMax] / 2 + 211}]
odb::dbBox_destroy \$box
odb::dbBox_create \$bpin \$layer [\$die xMin] \$y [expr {[\$die xMin] + \$width}] [expr {\$y + \$height}]
write_db $bad
TCL
openroad -no_init -exit "$build/demo/move_pin.tcl" >"$build/demo/move_pin.log" 2>&1

# CHECK ON THE BAD COPY
set +e
ODB=$bad openroad -no_init -exit checks/floorplan_check.tcl >"$build/demo/check.log" 2>&1
status=$?
set -e
grep -E '^(FAIL|FLOORPLAN CHECK)' "$build/demo/check.log" || true

if [[ $status -ne 0 ]] && grep -q 'FAIL: pin trig_valid is on the west edge, not east' "$build/demo/check.log"; then
  echo "demo: the check rejected the moved pin as it should"
else
  echo "demo: the check did not reject the moved pin (exit $status)" >&2
  exit 1
fi
