#!/bin/bash
set -u

dir=$RELEASE_DIR
limit=$RELEASE_LIMIT
period=${RELEASE_MEMORY_PERIOD:-30}

# one revision's own checks, each step run even when one before it failed
if [ "${1:-}" = checks ]; then
  shift
  status=0
  for step in "$@"; do
    if $RELEASE_STEP "$step"; then
      echo "release step $step: passed"
    else
      echo "release step $step: FAILED"
      status=1
    fi
  done
  exit $status
fi

mkdir -p "$dir"
rm -f "$dir"/*.log "$dir"/*.time "$dir"/*.status "$dir"/summary.txt

# time, used and available MiB, and load, until this script ends
log_memory() {
  local pause=
  trap 'kill $pause 2>/dev/null; exit 0' TERM
  while kill -0 $$ 2>/dev/null; do
    echo "$(date +%T) $(free -m | awk '/^Mem:/ {print $3, $7}') $(cut -d ' ' -f 1 /proc/loadavg)"
    sleep "$period" &
    pause=$!
    wait $pause
  done
}
log_memory > "$dir/memory.log" &
logger=$!

# Each part runs in the background and is waited for, so that a signal reaches the trap at
# once. timeout puts the part in a process group of its own, which it ends when it is
# signalled itself.
stop() {
  trap - INT TERM
  kill $logger 2>/dev/null
  for pid in $(jobs -p); do
    kill -TERM $(ps -o pid= --ppid "$pid") 2>/dev/null
  done
  wait
  exit "$1"
}
trap 'stop 130' INT
trap 'stop 143' TERM
trap 'kill $logger 2>/dev/null' EXIT

# GNU time ignores TERM, because killed it would leave timeout and the part running
part() {
  local name=$1
  shift
  trap '' TERM
  exec /usr/bin/time -v -o "$dir/$name.time" timeout -k 60 "$limit" "$@" > "$dir/$name.log" 2>&1
}

finish() {
  wait "$2"
  echo $? > "$dir/$1.status"
}

# layouts, then the own checks side by side, then one sign-off run at a time
part layouts $RELEASE_LAYOUTS &
finish layouts $!
if [ "$(cat "$dir/layouts.status")" -eq 0 ]; then
  part base-checks "$0" checks $RELEASE_BASE_STEPS &
  base_checks=$!
  part eco-checks "$0" checks $RELEASE_ECO_STEPS &
  eco_checks=$!
  finish base-checks $base_checks
  finish eco-checks $eco_checks

  part base-signoff $RELEASE_BASE_SIGNOFF &
  finish base-signoff $!
  part eco-signoff $RELEASE_ECO_SIGNOFF &
  finish eco-signoff $!
fi
kill $logger 2>/dev/null
wait $logger

# verdict lines
ending() {
  case $1 in
    124) echo "status 124, timed out after $limit" ;;
    137) echo "status 137, killed" ;;
    129 | 1[3-9][0-9]) echo "status $1, killed by signal $(($1 - 128))" ;;
    *) echo "status $1" ;;
  esac
}

own_checks() {
  local name=$1-checks total=$2 passed failed status
  if [ ! -f "$dir/$name.status" ]; then
    echo "own checks not run"
    return 1
  fi
  status=$(cat "$dir/$name.status")
  passed=$(grep -c '^release step .*: passed$' "$dir/$name.log")
  failed=$(sed -n 's/^release step \(.*\): FAILED$/\1/p' "$dir/$name.log" | paste -sd ' ')
  if [ "$status" -eq 0 ] && [ "$passed" -eq "$total" ]; then
    echo "own checks passed ($passed of $total, $dir/$name.log)"
    return 0
  fi
  if [ -n "$failed" ]; then
    echo -n "own checks FAILED ($failed; $passed of $total passed"
  else
    echo -n "own checks: no result ($passed of $total passed"
  fi
  if [ "$status" -gt 1 ]; then
    echo -n "; the part ended with $(ending "$status")"
  fi
  echo ", $dir/$name.log)"
  return 1
}

sign_off() {
  local name=$1-signoff verdict status
  if [ ! -f "$dir/$name.status" ]; then
    echo "sign-off not run"
    return 1
  fi
  status=$(cat "$dir/$name.status")
  verdict=$(grep -h '^SIGNOFF ' "$dir/$name.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    echo "sign-off: no verdict (the run ended with $(ending "$status")) ($dir/$name.log)"
    return 1
  fi
  case $verdict in
    "SIGNOFF PASS"*)
      if [ "$status" -ne 0 ]; then
        echo "sign-off: $verdict, but the run ended with $(ending "$status") ($dir/$name.log)"
        return 1
      fi
      echo "sign-off: $verdict ($dir/$name.log)"
      ;;
    *)
      echo "sign-off: $verdict ($dir/$name.log)"
      return 1
      ;;
  esac
}

time_field() {
  sed -n "s/^\t$2: //p" "$dir/$1.time" 2>/dev/null
}

# GNU time gives the largest resident set of any one process of a part, not their sum
{
  printf '%-14s %-7s %-10s %s\n' part status wall "largest process (GiB)"
  for name in layouts base-checks eco-checks base-signoff eco-signoff; do
    if [ -f "$dir/$name.status" ]; then
      rss=$(time_field $name 'Maximum resident set size (kbytes)')
      printf '%-14s %-7s %-10s %s\n' $name "$(cat "$dir/$name.status")" \
        "$(time_field $name 'Elapsed (wall clock) time (h:mm:ss or m:ss)')" \
        "$(awk -v kb="${rss:-0}" 'BEGIN {printf "%.1f", kb / 1048576}')"
    else
      printf '%-14s %s\n' $name "not run"
    fi
  done
  awk -v period="$period" -v total="$(free -m | awk '/^Mem:/ {print $2}')" -v file="$dir/memory.log" \
    '$2 > peak {peak = $2; at = $1}
     END {printf "machine memory used, every %s s: peak %.1f GiB at %s, of %.1f GiB (%s)\n", period, peak / 1024, at, total / 1024, file}' \
    "$dir/memory.log"
} | tee "$dir/summary.txt"

status=0
if [ "$(cat "$dir/layouts.status")" -ne 0 ]; then
  echo "release: the layouts or their shared inputs failed ($dir/layouts.log)" | tee -a "$dir/summary.txt"
  status=1
fi
for revision in base eco; do
  if [ $revision = base ]; then steps=$RELEASE_BASE_STEPS; else steps=$RELEASE_ECO_STEPS; fi
  checks=$(own_checks $revision $(echo $steps | wc -w)) || status=1
  verdict=$(sign_off $revision) || status=1
  echo "release $revision: $checks; $verdict" | tee -a "$dir/summary.txt"
done
exit $status
