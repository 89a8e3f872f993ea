#!/bin/bash
# ============================================================================
# run_models.sh : build and check every Murphi model run
# ============================================================================
set -u

build=${FORMAL_BUILD:-build/formal}
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Run table
# ----------------------------------------------------------------------------

# name | source | constants set before the run | expected error (ERE)
# A run with an expected error carries a planted protocol fault and passes
# only when the checker stops on that error. Those runs use one thread, so
# that the trace is the shortest one.
runs="
stream_table           | stream_table |                                        |
rmw_meters             | rmw_pipeline |                                        |
rmw_counters           | rmw_pipeline | CHECK_METERS=false                     |
stream_table_nonatomic | stream_table | BURST_ATOMIC=false                     | torn entry hit
stream_table_nodrain   | stream_table | DRAIN_ON_DONE=false                    | left after done
stream_table_nocopy    | stream_table | COPY_FREE=false                        | chain abandoned at a copy
stream_table_clearcut  | stream_table | CLEAR_HOLDS=false                      | torn entry hit|absent stream hit
rmw_noforward          | rmw_pipeline | FORWARD_BACK=false                     | meter update lost or doubled
rmw_noshadow           | rmw_pipeline | SHADOW_WRITES=false                    | meter update lost or doubled
rmw_nomerge            | rmw_pipeline | CHECK_METERS=false MERGE_PENDING=false | differs from sequential|no waiting entry
"

failed=0
trim() { sed 's/^ *//; s/ *$//' <<< "$1"; }

while IFS='|' read -r name source settings expected; do
  name=$(trim "$name")
  [ -n "$name" ] || continue
  source=$(trim "$source")
  expected=$(trim "$expected")
  model="$build/$name.m"

  # variant source
  cp "formal/$source.m" "$model" || exit 1
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^\(  $constant *:\) *[a-z]*;/\1 $value;/" "$model"
    if ! grep -q "^  $constant *: $value;" "$model"; then
      echo "$name: cannot set $constant"
      failed=1
      continue 2
    fi
  done

  # verifier
  if [ -n "$expected" ]; then run_threads=1; else run_threads=$threads; fi
  if ! rumur --threads "$run_threads" --output "$build/$name.c" "$model" \
     || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: BUILD FAILED"
    failed=1
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "$name: TIMEOUT after $limit s"
    failed=1
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "$name: pass, $states, $seconds s"
    else
      echo "$name: FAIL, see $build/$name.log"
      failed=1
    fi
  elif [ "$status" -ne 0 ] \
       && grep -A2 'error trace for' "$build/$name.log" | grep -Eq "$expected"; then
    echo "$name: planted fault caught ($expected), $states, $seconds s"
  else
    echo "$name: FAIL, planted fault not caught, see $build/$name.log"
    failed=1
  fi
done <<< "$runs"

exit $failed
