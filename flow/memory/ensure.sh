#!/bin/sh
# ensure.sh NEED_GB SWAP_FILE: free memory and swap for a run that needs NEED_GB, adding swap if root.
set -u
need=$1
swap_file=$2

free_gb() {
  awk '/^MemAvailable:/ {mem = $2} /^SwapFree:/ {swap = $2}
       END {if (mem == "") exit 1; print int((mem + swap) / 1048576)}' /proc/meminfo
}

have=$(free_gb) || { echo "memory: /proc/meminfo gives no MemAvailable"; exit 1; }
if [ "$have" -ge "$need" ]; then
  echo "memory: $have GB of memory and swap free, $need GB needed"
  exit 0
fi

# ADD SWAP
# Only where we may and have not already: a second file would hide a machine that is short for other reasons.
short=$((need - have + 1))
if [ "${SCE_ADD_SWAP:-1}" = 0 ] || [ "$(id -u)" != 0 ] || [ -e "$swap_file" ]; then
  echo "memory: only $have GB of memory and swap free, and this run needs $need GB."
  echo "memory: stop other jobs or add $short GB of swap (as root: fallocate, mkswap, swapon), then run again."
  exit 1
fi
echo "memory: $have GB free, $need GB needed: adding $short GB of swap in $swap_file"
mkdir -p "$(dirname "$swap_file")"
if ! { fallocate -l "${short}G" "$swap_file" && chmod 600 "$swap_file" && mkswap -q "$swap_file" && swapon "$swap_file"; }; then
  rm -f "$swap_file"
  echo "memory: could not add swap in $swap_file; add $short GB by hand and run again."
  exit 1
fi

have=$(free_gb)
if [ "$have" -lt "$need" ]; then
  echo "memory: still only $have GB free after adding swap, $need GB needed"
  exit 1
fi
echo "memory: $have GB of memory and swap free, $need GB needed"
