#!/bin/sh
# sizing on the extraction after the repair rounds (flow/eco_size.tcl), judged by an
# extraction in a session of its own (flow/eco.tcl, step extract). where that extraction
# reads worse than the rounds' kept database (more electrical misses, or less setup
# slack), the kept database is passed on instead.
#
# usage: FLOW_LEVEL=... FLOW_OUT=... flow/eco_size.sh openroad-command...
# the result is 6_size.odb, with the summary in 6_size.summary.
set -eu
out=$FLOW_OUT
summary=$out/6_size.summary
: > "$summary"
log=$out/6_size.size.log
if ! FLOW_ECO_DB=$out/6_eco.odb FLOW_ECO_SPEF=$out/6_eco.spef FLOW_ECO_RESULT=$out/6_size.new.odb \
    "$@" flow/eco_size.tcl > "$log" 2>&1; then
  tail -40 "$log"
  echo "eco_size: sizing failed, log in $log"
  exit 1
fi
grep '^eco:' "$log" | tee -a "$summary"
if grep -q '^eco: setup met on the extraction' "$log"; then
  mv "$out/6_size.new.odb" "$out/6_size.odb"
  echo "eco_size: the rounds' database passed on unchanged" | tee -a "$summary"
  exit 0
fi

status=$out/6_size.status
rm -f "$status"
if ! FLOW_ECO_STEP=extract FLOW_ECO_DB=$out/6_size.new.odb FLOW_ECO_SPEF=$out/6_size.spef FLOW_ECO_STATUS=$status \
    "$@" flow/eco.tcl > "$out/6_size.extract.log" 2>&1; then
  tail -20 "$out/6_size.extract.log"
  echo "eco_size: extraction failed, log in $out/6_size.extract.log"
  exit 1
fi
if [ ! -s "$status" ]; then
  echo "eco_size: the extraction wrote no status"
  exit 1
fi
echo "sized: $(cat "$status")" | tee -a "$summary"

# the rounds' kept database and its status
round=$(sed -n 's/^eco: .* passed on after \([0-9]*\) repair rounds$/\1/p' "$out/6_eco.rounds")
if [ -z "$round" ] || [ ! -s "$out/6_eco.$round.status" ]; then
  echo "eco_size: no status of the rounds' kept database in $out/6_eco.rounds"
  exit 1
fi
echo "rounds: $(cat "$out/6_eco.$round.status")" | tee -a "$summary"
misses=$(cut -d' ' -f2 "$status")
slack=$(cut -d' ' -f3 "$status")
kept_misses=$(cut -d' ' -f2 "$out/6_eco.$round.status")
kept_slack=$(cut -d' ' -f3 "$out/6_eco.$round.status")
if [ "$misses" -gt "$kept_misses" ] || { [ "$misses" -eq "$kept_misses" ] && \
    awk -v a="$slack" -v b="$kept_slack" 'BEGIN { exit !(a < b) }'; }; then
  cp "$out/6_eco.odb" "$out/6_size.odb"
  echo "eco_size: the sized database reads worse, and the rounds' database is passed on" | tee -a "$summary"
else
  mv "$out/6_size.new.odb" "$out/6_size.odb"
  echo "eco_size: the sized database is passed on" | tee -a "$summary"
fi
