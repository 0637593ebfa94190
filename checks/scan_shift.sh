#!/usr/bin/env bash
# Usage: checks/scan_shift.sh NETLIST CHAIN_LIST OUT_DIR
set -euo pipefail

netlist=$(realpath "${1:?netlist}")
chains=$(realpath "${2:?chain list}")
out=${3:?output folder}
root=$(realpath "$(dirname "$0")/..")
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

for file in "$netlist" "$chains"; do
  [[ -r $file ]] || { echo "scan_shift: cannot read $file" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/liberty"

# CELL MODELS
# Yosys builds every kit cell from the typical Liberty. It skips the clock
# gates, whose statetable it cannot read, so those are written here.
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 \
      SIMPLE_${vt}_TT_nldm_211120; do
    gzip -dc "$library/asap7sc7p5t_$group.lib.gz" >"$out/liberty/$group.lib"
  done
  cp "$library/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib" "$out/liberty/SEQ_${vt}.lib"
done
reads=$(for file in "$out"/liberty/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' "$file"; done)
yosys -q -p "$reads proc; write_verilog -noattr $out/kit_cells.v"

for cell in $(grep -ho 'cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)' "$out"/liberty/SEQ_*.lib | sed 's/cell (\(.*\))/\1/'); do
  cat >>"$out/kit_cells.v" <<VERILOG

module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG
done

# TESTBENCH
python3 "$root/checks/scan_shift_tb.py" "$netlist" "$chains" >"$out/tb_scan_shift.sv"

# BUILD AND RUN
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module tb_scan_shift -Mdir "$out/obj" \
  "$out/kit_cells.v" "$root"/macros/*.sv "$netlist" "$out/tb_scan_shift.sv" >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log" >&2; echo "scan_shift: the Verilator build failed" >&2; exit 1; }
"$out/obj/Vtb_scan_shift" | tee "$out/run.log"
grep -q '^scan_shift: PASS' "$out/run.log"
