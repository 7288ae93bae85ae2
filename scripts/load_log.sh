#!/usr/bin/env bash
# Machine load during a command

set -uo pipefail
log=$1
shift
mkdir -p "$(dirname "$log")"

# Sample the load average every ten seconds while the command runs
{
  echo "start $(date -u +%FT%TZ) cores $(nproc)"
  while sleep 10; do
    echo "load $(date -u +%T) $(cut -d' ' -f1-3 /proc/loadavg)"
  done
} > "$log" &
sampler=$!
"$@"
status=$?
kill "$sampler" 2> /dev/null
wait "$sampler" 2> /dev/null

# Summarize the one-minute load
awk -v status=$status '$1 == "load" { sum += $3; count++; if ($3 > high) high = $3 }
  END { if (count) printf "end status %d, one-minute load mean %.1f, highest %.1f over %d samples\n", status, sum / count, high, count;
        else printf "end status %d, no load sample\n", status }' "$log" >> "$log"
tail -1 "$log"
exit $status
