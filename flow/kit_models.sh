#!/usr/bin/env bash
# Usage: flow/kit_models.sh OUT_DIR
set -euo pipefail

out=${1:?output folder}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
liberty=$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
kit_verilog=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

for file in "$liberty" "$kit_verilog"; do
  [[ -r $file ]] || { echo "kit_models: cannot read $file" >&2; exit 1; }
done

# VERILATOR
# The kit's UDP models release the reset synchronizer early under Verilator, so
# the flop is built from Liberty. Yosys skips the clock gate's statetable, so
# its latch is written out below.
yosys -q -p "read_liberty -ignore_miss_func $liberty; hierarchy -top DFFASRHQNx1_ASAP7_75t_L; proc; write_verilog -noattr $out/kit_cells_verilator.v"
cat >>"$out/kit_cells_verilator.v" <<'VERILOG'

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# ICARUS
# Four-state runs take the kit's own UDP models, renamed to the LVT flavour.
sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_verilog" >"$out/kit_cells_icarus.v"

for cell in DFFASRHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L; do
  for file in "$out/kit_cells_verilator.v" "$out/kit_cells_icarus.v"; do
    grep -q "^module $cell\b" "$file" || { echo "kit_models: $cell missing from $file" >&2; exit 1; }
  done
done
