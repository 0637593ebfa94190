#!/usr/bin/env bash
# Usage: checks/vt_mix.sh NETLIST [MAX_SLVT_PERCENT]
set -euo pipefail

netlist=${1:?netlist}
limit=${2:-25}
[[ -r $netlist ]] || { echo "vt_mix: cannot read $netlist" >&2; exit 1; }

grep -oE '^\s+[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)\s' "$netlist" | awk -v limit="$limit" '
  { sub(/.*_75t_/, ""); count[$1]++; total++ }
  END {
    if (total == 0) { print "vt_mix: no ASAP7 cells found"; exit 1 }
    for (vt in count) printf "%-4s %7d  %5.1f%%\n", vt, count[vt], 100 * count[vt] / total
    share = 100 * count["SL"] / total
    if (share > limit) { printf "vt_mix: SLVT is %.1f%% of cells, above %d%%\n", share, limit; exit 1 }
  }'
