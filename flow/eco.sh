#!/bin/sh
set -u
: "${BUILD:?}" "${SDC:?}" "${THREADS:?}"
rounds=${ECO_ROUTE_ROUNDS:-3}
plain_minutes=${ECO_PLAIN_ROUTE_MINUTES:-150}
export BUILD SDC

# OPENROAD PROCESSES
run() {
  log=$1
  script=$2
  /usr/bin/time -o "$BUILD/$log.time" -f 'Elapsed %e s, peak %M kB' \
    ${limit:+timeout --signal=TERM --kill-after=60 $limit} \
    openroad -no_init -threads "$THREADS" -exit "$script" >"$BUILD/$log.log" 2>&1
  status=$?
  echo "$log: $(tail -n 1 "$BUILD/$log.time"), exit $status"
  return $status
}
fail() {
  echo "ECO stage failed: $*"
  exit 1
}

# OLD OUTPUTS
rm -f "$BUILD"/eco.odb "$BUILD"/eco_edit.odb "$BUILD"/eco_nets*.txt "$BUILD"/eco_round_*.odb "$BUILD"/eco_plain.odb
rm -rf "$BUILD"/eco_check_*
limit=

# EDIT
run eco flow/eco.tcl || { tail -n 20 "$BUILD/eco.log"; fail "the edit step stopped"; }
grep -E '^(Routed design|No violations|Rerouting|Patched)' "$BUILD/eco.log"
[ -f "$BUILD/eco_edit.odb" ] && [ -f "$BUILD/eco_nets.txt" ] || fail "the edit step wrote no database or net list"

# TOUCHED-NET ROUNDS
routed=$BUILD/eco_edit.odb
nets=$BUILD/eco_nets.txt
if [ ! -s "$nets" ]; then
  echo "ECO route: no touched nets, path: none"
else
  round=1
  clean=0
  while [ "$round" -le "$rounds" ]; do
    ECO_IN=$routed ECO_NETS=$nets ECO_OUT=$BUILD/eco_round_$round.odb \
      ECO_NEXT=$BUILD/eco_nets_$((round + 1)).txt ECO_ROUND=$round \
      run eco_route_$round flow/eco_route_round.tcl
    status=$?
    grep -E '^ECO route' "$BUILD/eco_route_$round.log"
    [ -f "$BUILD/eco_round_$round.odb" ] || { tail -n 20 "$BUILD/eco_route_$round.log"; fail "round $round wrote no database"; }
    routed=$BUILD/eco_round_$round.odb
    [ "$status" -eq 0 ] || [ "$status" -eq 3 ] || { tail -n 20 "$BUILD/eco_route_$round.log"; fail "round $round stopped"; }
    next=$BUILD/eco_nets_$((round + 1)).txt
    base=/dev/null
    [ "$status" -eq 3 ] && base=$next
    ECO_IN=$routed ECO_NETS=$nets ECO_BASE=$base ECO_NEXT=$next ECO_ROUND=$round \
      run eco_check_$round flow/eco_drc_check.tcl
    check=$?
    grep -E '^ECO check' "$BUILD/eco_check_$round.log" | grep -v 'set aside ('
    [ "$check" -eq 0 ] || [ "$check" -eq 3 ] || { tail -n 20 "$BUILD/eco_check_$round.log"; fail "the check of round $round stopped"; }
    if [ "$status" -eq 0 ] && [ "$check" -eq 0 ]; then
      clean=1
      echo "ECO route: path: touched-net router, clean after round $round"
      break
    fi
    nets=$next
    round=$((round + 1))
  done

  # PLAIN ROUTE
  if [ "$clean" -eq 0 ]; then
    echo "ECO route: markers left after $rounds rounds, the plain router takes over with a limit of $plain_minutes minutes"
    limit=${plain_minutes}m
    ECO_IN=$routed ECO_NETS=$nets ECO_OUT=$BUILD/eco_plain.odb run eco_plain flow/eco_plain_route.tcl
    status=$?
    limit=
    grep -E '^ECO plain' "$BUILD/eco_plain.log"
    # The plain router may move any wire, so its result is checked over the
    # whole die, with one process for each strip. A single process over four
    # strips grew to 38 GB and was stopped by the kernel.
    check=1
    if [ "$status" -eq 0 ] && [ -f "$BUILD/eco_plain.odb" ]; then
      check=0
      strip=0
      while [ "$strip" -lt 8 ]; do
        ECO_IN=$BUILD/eco_plain.odb ECO_NETS=$nets ECO_BASE=$nets ECO_NEXT=$BUILD/eco_nets_plain_$strip.txt \
          ECO_ROUND=plain_$strip ECO_STRIP=$strip/8 run eco_check_plain_$strip flow/eco_drc_check.tcl
        strip_check=$?
        grep -E '^ECO check' "$BUILD/eco_check_plain_$strip.log" | grep -v 'set aside ('
        [ "$strip_check" -eq 0 ] || [ "$strip_check" -eq 3 ] || { tail -n 20 "$BUILD/eco_check_plain_$strip.log"; fail "the check of strip $strip stopped"; }
        [ "$strip_check" -eq 0 ] || check=1
        strip=$((strip + 1))
      done
    fi
    if [ "$check" -ne 0 ]; then
      [ "$status" -eq 124 ] && echo "ECO plain route: stopped at its time limit"
      for report in "$BUILD"/eco_check_plain_*/eco_check.rpt "$BUILD/eco_plain_drc.rpt" \
        "$BUILD/eco_check_$rounds/eco_check.rpt" "$BUILD/eco_route_$rounds/eco_route_drc.rpt"; do
        if [ -s "$report" ]; then
          echo "Markers left ($report):"
          grep -A 2 'violation type:' "$report" | head -n 60
          break
        fi
      done
      fail "no route without markers"
    fi
    routed=$BUILD/eco_plain.odb
    echo "ECO route: path: plain router after $rounds touched-net rounds, clean"
  fi
fi

# TIMING
ECO_ROUTED=$routed run eco_timing flow/eco_timing.tcl || { tail -n 20 "$BUILD/eco_timing.log"; fail "the timing step stopped"; }
grep -E '^Setup after the ECO' "$BUILD/eco_timing.log"
[ -f "$BUILD/eco.odb" ] || fail "the timing step wrote no eco.odb"
