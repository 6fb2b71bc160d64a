#!/bin/sh
# watch.sh PID LOG: the machine's memory and swap in use every 10 s while PID runs, and the peak at the end.
pid=$1
log=$2
: > "$log"
while kill -0 "$pid" 2>/dev/null; do
  awk -v t="$(date +%s)" '/^MemTotal:/ {total = $2} /^MemAvailable:/ {mem = $2}
       /^SwapTotal:/ {swap_total = $2} /^SwapFree:/ {swap = $2}
       END {printf "%d %.1f %.1f\n", t, (total - mem) / 1048576, (swap_total - swap) / 1048576}' /proc/meminfo >> "$log"
  sleep 10
done
awk '{used = $2 + $3; if (used > peak) {peak = used; ram = $2; swap = $3}}
     END {if (NR == 0) {print "memory: no sample"; exit 1}
          printf "memory: peak %.1f GB in use (%.1f GB memory, %.1f GB swap) over %d samples\n", peak, ram, swap, NR}' "$log"
