#!/bin/sh
# Repairs on the routed database, in rounds: each round's database is extracted in a
# session of its own (flow/eco.tcl, step extract), and while it misses, a new session
# repairs on that extraction and routes again only the nets that the repairs touched
# (step repair). extract_parasitics is never run in a session that writes the database,
# since it drops the router's patches (run 024: 4,426 minimum area errors at the top).
#
# usage: FLOW_LEVEL=... FLOW_OUT=... flow/eco.sh openroad-command...
# the last round's database becomes 6_eco.odb, with the summary in 6_eco.rounds.
set -eu
out=$FLOW_OUT
rounds=${FLOW_ECO_ROUNDS:-4}
summary=$out/6_eco.rounds
: > "$summary"

db=$out/6_route.odb
round=0
# the best round so far: fewest misses, then the best setup slack. a round that does not
# improve on it ends the rounds, and the best round's database is passed on (run 029's
# first try: -0.083 ns after round 1, -0.125 and -0.113 ns after rounds 2 and 3).
best_round=
best_misses=
best_slack=
while :; do
  status=$out/6_eco.$round.status
  rm -f "$status"
  if ! FLOW_ECO_STEP=extract FLOW_ECO_DB=$db FLOW_ECO_SPEF=$out/6_eco.$round.spef FLOW_ECO_STATUS=$status \
      "$@" flow/eco.tcl > "$out/6_eco.extract$round.log" 2>&1; then
    tail -20 "$out/6_eco.extract$round.log"
    echo "eco: extraction of round $round failed, log in $out/6_eco.extract$round.log"
    exit 1
  fi
  if [ ! -s "$status" ]; then
    echo "eco: extraction of round $round wrote no status"
    exit 1
  fi
  echo "round $round: $(cat "$status")" | tee -a "$summary"
  # status: met|missed|kept electrical-misses setup-slack hold-slack
  verdict=$(cut -d' ' -f1 "$status")
  misses=$(cut -d' ' -f2 "$status")
  slack=$(cut -d' ' -f3 "$status")
  if [ -z "$best_round" ] || [ "$misses" -lt "$best_misses" ] || \
      { [ "$misses" -eq "$best_misses" ] && awk -v a="$slack" -v b="$best_slack" 'BEGIN { exit !(a > b) }'; }; then
    best_round=$round
    best_misses=$misses
    best_slack=$slack
    best_db=$db
  else
    echo "round $round: no better than round $best_round ($best_misses misses, $best_slack ns), whose database is kept" | tee -a "$summary"
    round=$best_round
    db=$best_db
    break
  fi
  if [ "$verdict" != missed ] || [ "$round" -ge "$rounds" ]; then
    break
  fi
  round=$((round + 1))
  if ! FLOW_ECO_STEP=repair FLOW_ECO_DB=$db FLOW_ECO_SPEF=$out/6_eco.$((round - 1)).spef \
      FLOW_ECO_RESULT=$out/6_eco.r$round.odb FLOW_ECO_ROUND=$round \
      "$@" flow/eco.tcl > "$out/6_eco.repair$round.log" 2>&1; then
    tail -40 "$out/6_eco.repair$round.log"
    echo "eco: repair round $round failed, log in $out/6_eco.repair$round.log"
    exit 1
  fi
  grep '^eco:' "$out/6_eco.repair$round.log" | sed "s/^/round $round: /" | tee -a "$summary"
  # a round that changed no cell leaves the database as it was (run 027's third round)
  if grep -q '^eco: 0 cells new, changed or moved' "$out/6_eco.repair$round.log"; then
    round=$((round - 1))
    echo "round $((round + 1)): nothing changed, round $round's database is kept" | tee -a "$summary"
    break
  fi
  db=$out/6_eco.r$round.odb
done

cp "$db" "$out/6_eco.odb"
cp "$out/6_eco.$round.spef" "$out/6_eco.spef"
echo "eco: $db passed on after $round repair rounds" | tee -a "$summary"
