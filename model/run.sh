#!/usr/bin/env bash
# Check the protocol models with Rumur
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
models=${*:-migration accum}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the apt package rumur)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out"
echo "model: $(rumur --version)"

passed=0
failed=0
for name in $models; do
  log=$out/$name.log
  verdict=fail

  # Deadlock is a state with no enabled rule, because every model runs forever
  # when it is healthy.
  if ! rumur --threads "$threads" --deadlock-detection stuck \
      --output "$out/$name.c" "$here/$name.m" > "$out/$name.gen.log" 2>&1; then
    cat "$out/$name.gen.log"
    verdict="fail (generation)"
  elif ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      > "$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log"
    verdict="fail (compile)"
  else
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '[0-9]+ states' "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
      verdict="fail (time-out after ${limit} s)"
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
      verdict="fail (exit $status)"
      grep -A 2 "error trace for the error" "$log" | tail -n 1
      grep -E "not hit|deadlock" "$log"
    else
      verdict="pass"
    fi
    verdict="$verdict, ${states:-no states reported}, ${seconds} s"
  fi

  echo "model: $name: $verdict (log $log)"
  case $verdict in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
