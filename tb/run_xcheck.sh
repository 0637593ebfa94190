#!/usr/bin/env bash
# Usage: tb/run_xcheck.sh [plusargs for the bench]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
design=${DESIGN_JSON:-design.json}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# INPUTS
for tool in python3 yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -r $design ]] || fail "$design is missing"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design has no file list"
macros=$(python3 -c 'import json, sys; print(" ".join("macros/%s.sv" % name for name in json.load(open(sys.argv[1]))["macros"]))' "$design") \
  || fail "$design has no macro list"
for file in $rtl $macros tb/dvf_xcheck_tb.sv flow/kit_models.sh; do
  [[ -r $file ]] || fail "$file is missing"
done
mkdir -p "$out"

# KIT CELLS
flow/kit_models.sh "$out" >"$out/kit_models.log" 2>&1 || fail "kit cell models not built, see $out/kit_models.log"

# RTL TO VERILOG
# Icarus does not read all of the RTL's SystemVerilog, so yosys elaborates it first.
# The kit cells stay empty boxes there and take the kit's own models below.
cat >"$out/kit_blackboxes.v" <<'VERILOG'
(* blackbox *)
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input SETN, input RESETN, output QN);
endmodule
VERILOG
yosys -m slang -q -l "$out/convert.log" \
  -p "read_slang --top dvf --ignore-assertions --keep-hierarchy $out/kit_blackboxes.v $rtl $macros" \
  -p "hierarchy -top dvf; proc; opt_clean; write_verilog -noattr $out/dvf_rtl.v" >/dev/null 2>&1 \
  || fail "yosys did not convert the RTL, see $out/convert.log"

# BUILD AND RUN
iverilog -g2012 -o "$out/xcheck.vvp" -s dvf_xcheck_tb tb/dvf_xcheck_tb.sv "$out/dvf_rtl.v" \
  "$out/kit_cells_icarus.v" >"$out/iverilog.log" 2>&1 \
  || fail "iverilog did not build the bench, see $out/iverilog.log"
vvp -n "$out/xcheck.vvp" "$@" >"$out/xcheck.log" 2>&1
status=$?
grep -v '^$' "$out/xcheck.log" | tail -n 25
[[ $status -eq 0 ]] || fail "vvp exited with status $status"
grep -q 'XCHECK FAIL' "$out/xcheck.log" && fail "a control output is unknown or the run did not complete"
[[ $(grep '^XCHECK' "$out/xcheck.log" | tail -n 1) == "XCHECK PASS" ]] || fail "the run ended without a verdict"
echo "xcheck: PASS"
