#!/usr/bin/env bash
# Usage: tb/run_bench_checks.sh reads | reads-demo | latency-demo | enables-demo
#   reads         every bench run on the RTL with each SRAM read paired with its use
#   reads-demo    the same on a copy with broken SRAM chip enables, where every check must fire
#   latency-demo  the workload run expecting every latency one cycle longer, which must fail
#   enables-demo  sign-off's bench check on copies of the project with broken SRAM enables,
#                 where the SRAM models' access checks must fail every run
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
out=${OUT:-build/bench-checks}/$mode
design=${DESIGN_JSON:-design.json}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "$mode: FAIL: $*" >&2
  exit 1
}

case $mode in
  reads | reads-demo | latency-demo | enables-demo) ;;
  *) echo "usage: tb/run_bench_checks.sh reads | reads-demo | latency-demo | enables-demo" >&2; exit 2 ;;
esac

# ENABLE CHECKS UNDER SIGN-OFF
# Each copy of the project breaks one set of SRAM enables in its wrappers, and
# sign-off's bench check runs on it with its own output folder. Every run must
# fail, first on an access check of the named macro model.
if [[ $mode == enables-demo ]]; then
  for tool in signoff python3 tar; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
  done
  rm -rf "$out"
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  failed=""
  for copy in reads-demo queue-enable-high tree-enable-high tree-reads-cut; do
    project=$out/$copy/project
    mkdir -p "$project"
    tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$project" || fail "$copy: the project was not copied"

    case $copy in
      reads-demo)
        wrappers="dvf_sram_128x64 dvf_sram_256x128"
        cut=1
        model=fakeram7_128x64
        ;;
      queue-enable-high)
        wrappers=dvf_sram_256x128
        cut=0
        model=fakeram_256x128
        ;;
      tree-enable-high)
        wrappers=dvf_sram_256x32
        cut=0
        model=fakeram7_256x32
        ;;
      tree-reads-cut)
        wrappers=""
        cut=1
        model=fakeram7_256x32
        ;;
    esac
    for wrapper in $wrappers; do
      sed -i -E "s/\.ce_in( *)\(ce\)/.ce_in\1(1'b1)/" "$project/rtl/$wrapper.sv"
      grep -q "ce_in *(1'b1)" "$project/rtl/$wrapper.sv" || fail "$copy: the chip enable of $wrapper was not tied high"
    done
    if [[ $cut == 1 ]]; then
      sed -i -E 's/\.ce_in( *)\(ce\)/.ce_in\1(ce \&\& addr[0])/' "$project/rtl/dvf_sram_256x32.sv"
      grep -q 'ce_in *(ce && addr\[0\])' "$project/rtl/dvf_sram_256x32.sv" || fail "$copy: the reads of dvf_sram_256x32 were not cut"
    fi

    (cd "$project" && signoff run signoff/dvf.toml --only bench --out "$out/$copy/signoff") >"$out/$copy/signoff.log" 2>&1
    status=$?
    tail -n 1 "$out/$copy/signoff.log"
    report=$out/$copy/signoff/report.json
    [[ -r $report ]] || fail "$copy: sign-off wrote no report, see $out/$copy/signoff.log"
    [[ $status -ne 0 ]] || failed="$failed $copy"
    summary=$(python3 - "$report" "$out/$copy/signoff/bench" "$model" <<'PYTHON'
import json, pathlib, sys

report, logs, model = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3]
bench = json.load(open(report))["checks"]["bench"]
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
failed = [item["name"] for item in runs if item["status"] != "pass"]
caught = []
for item in runs:
    log = logs / ("run." + item["name"][len("run/"):] + ".log")
    lines = [line for line in log.read_text(errors="replace").splitlines() if "Assertion failed" in line]
    if lines and f"{model}.sv" in lines[0]:
        caught.append(item["name"])
print(bench["status"], len(runs), len(failed), len(caught))
PYTHON
    ) || fail "$copy: the report was not read"
    read -r status_text runs runs_failed runs_caught <<<"$summary"
    echo "$copy: bench $status_text, $runs_failed of $runs runs failed, $runs_caught first on the access check of $model"
    [[ $status_text == fail && $runs -gt 0 && $runs_failed -eq $runs ]] || failed="$failed $copy"

    # Cut reads take stale words, which the bench's own comparisons may see first.
    if [[ $copy == tree-reads-cut ]]; then
      [[ $runs_caught -gt 0 ]] || failed="$failed $copy"
    else
      [[ $runs_caught -eq $runs ]] || failed="$failed $copy"
    fi
  done
  [[ -z $failed ]] || fail "sign-off's bench did not fail on every run of$failed as it should"
  echo "enables-demo: every broken copy failed sign-off's bench on the SRAM access checks as it should"
  exit 0
fi

# INPUTS
for tool in python3 yosys verilator make; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -r $design ]] || fail "$design is missing"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design has no file list"
macros=$(python3 -c 'import json, sys; print(" ".join("macros/%s.sv" % name for name in json.load(open(sys.argv[1]))["macros"]))' "$design") \
  || fail "$design has no macro list"
for file in $rtl $macros tb/dvf_tb.sv tb/dvf_read_check.sv flow/kit_models.sh; do
  [[ -r $file ]] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"

flow/kit_models.sh "$out" >"$out/kit_models.log" 2>&1 || fail "kit cell models not built, see $out/kit_models.log"

# BROKEN COPY
# The track buffer and pair queue wrappers drive their macros' chip enables high, as the
# surviving mutants on those enables do, so that the macros also read while idle. The
# tree wrapper drops every read at an even address, so that a walk takes stale words.
sources="$rtl"
if [[ $mode == reads-demo ]]; then
  mkdir -p "$out/rtl"
  cp $rtl "$out/rtl/"
  for wrapper in dvf_sram_128x64 dvf_sram_256x128; do
    sed -i -E "s/\.ce_in( *)\(ce\)/.ce_in\1(1'b1)/" "$out/rtl/$wrapper.sv"
    grep -q "ce_in *(1'b1)" "$out/rtl/$wrapper.sv" || fail "the chip enable of $wrapper was not tied high"
  done
  sed -i -E 's/\.ce_in( *)\(ce\)/.ce_in\1(ce \&\& addr[0])/' "$out/rtl/dvf_sram_256x32.sv"
  grep -q 'ce_in *(ce && addr\[0\])' "$out/rtl/dvf_sram_256x32.sv" || fail "the reads of dvf_sram_256x32 were not cut"
  sources=$(for file in $rtl; do echo "$out/rtl/$(basename "$file")"; done)
fi

# BUILD
checker=tb/dvf_read_check.sv
[[ $mode == latency-demo ]] && checker=
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Irtl --top-module dvf_tb \
  --Mdir "$out/obj" -o bench -j 4 \
  "$out/kit_cells_verilator.v" $macros $sources tb/dvf_tb.sv $checker >"$out/build.log" 2>&1 \
  || fail "verilator did not build the bench, see $out/build.log"

# RUNS
run() {
  local name=$1
  shift
  "$out/obj/bench" "$@" +period_ns=0.891 </dev/null >"$out/$name.log" 2>&1
}

case $mode in
  reads)
    runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") \
      || fail "$design has no bench runs"
    while read -r plusargs; do
      name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g')
      run "$name" $plusargs
      status=$?
      grep -h '%Error' "$out/$name.log" | head -n 5
      grep -q '%Error' "$out/$name.log" && fail "$name: a read check failed, see $out/$name.log"
      [[ $status -eq 0 ]] || fail "$name: the bench exited with status $status"
      [[ $(tail -n 5 "$out/$name.log" | grep '^BENCH' | tail -n 1) == "BENCH PASS" ]] \
        || fail "$name: the run did not end with BENCH PASS"
      echo "$name: BENCH PASS, no read check failed"
    done <<<"$runs"
    echo "reads: PASS"
    ;;

  reads-demo)
    run workload +test=workload +max_failures=1000 +verilator+error+limit+1000000
    missing=""
    for check in u_track_buffer0_reads u_track_buffer1_reads g_lane[0].u_queue.u_queue_reads; do
      count=$(grep -F "$check" "$out/workload.log" | grep -c 'nothing takes')
      echo "$check: $count idle reads reported"
      [[ $count -gt 0 ]] || missing="$missing $check"
    done
    for check in u_tree_reads.g_bank[0] u_tree_reads.g_bank[1] u_tree_reads.g_bank[2] u_tree_reads.g_bank[3]; do
      count=$(grep -F "$check" "$out/workload.log" | grep -c 'no enabled read')
      echo "$check: $count stale words reported"
      [[ $count -gt 0 ]] || missing="$missing $check"
    done
    [[ -z $missing ]] || fail "nothing reported by$missing"
    echo "reads-demo: every check failed on the broken copy as it should"
    ;;

  latency-demo)
    run workload +test=workload +latency_offset=1 +max_failures=1000
    grep -m 1 'trigger latency 960 cycles, expected 961' "$out/workload.log"
    grep -m 1 'lane latency shortest' "$out/workload.log"
    grep -h '^LATENCY\|^BENCH FAIL test' "$out/workload.log"
    grep -q 'BENCH FAIL' "$out/workload.log" || fail "the bench passed with every expected latency one cycle off"
    grep -q 'trigger latency 960 cycles, expected 961' "$out/workload.log" \
      || fail "no word was reported at the wrong trigger latency"
    grep -q 'lane latency shortest 38 longest 38 over [0-9]* pairs, expected 39' "$out/workload.log" \
      || fail "the lane latency was not reported as off"
    echo "latency-demo: the bench failed on the moved latencies as it should"
    ;;
esac
