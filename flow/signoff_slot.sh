#!/bin/sh
# Runs a command in one of a few slots, so that no more of the top's
# sign-off runs go side by side than memory allows, however many lines of
# a whole sign-off ask for one.
#   signoff_slot.sh DIR SLOTS MIN_GB COMMAND...
# A slot is a lock file in DIR. The command starts in the first free slot
# once at least MIN_GB of memory is available, and holds the slot until it
# ends; until then the caller waits, checking every minute. The exit status
# is the command's.
set -u
dir=$1 slots=$2 min_gb=$3
shift 3
mkdir -p "$dir" || exit 1
announced=0
while :; do
  free_gb=$(awk '/^MemAvailable:/ { print int($2 / 1048576) }' /proc/meminfo)
  if [ -n "$free_gb" ] && [ "$free_gb" -ge "$min_gb" ]; then
    slot=1
    while [ "$slot" -le "$slots" ]; do
      # Exit status 75 means that the slot is taken; anything else is the
      # command's own.
      flock -n -E 75 "$dir/slot$slot" "$@"
      code=$?
      [ "$code" -ne 75 ] && exit "$code"
      slot=$((slot + 1))
    done
  fi
  if [ "$announced" -eq 0 ]; then
    echo "signoff_slot: waiting for one of $slots slots and $min_gb GB of memory: $*"
    announced=1
  fi
  sleep 60
done
