#!/bin/bash
# ----------------------------------------------------------------------------
# route_overflow.sh    last overflow line of laypnr's global route
# ----------------------------------------------------------------------------

# laypnr states the overflow of each global route in one of three messages:
# GRT-9010 (over the adjusted capacity, all with free tracks), GRT-9014
# (over the free tracks only) and GRT-9016 (both). The last one in the log
# is the route that the stage saved. The figures are written as key and
# value, so that the reading script holds none of the router's messages.
log=$1

if [ ! -s "$log" ]; then
  echo "route_overflow: $log is missing or empty" >&2
  exit 1
fi

line=$(grep -E '^\[(INFO|WARNING) GRT-90(10|14|16)\] ' "$log" | tail -1)
if [ -z "$line" ]; then
  echo "route_overflow: no GRT-9010, GRT-9014 or GRT-9016 line in $log" >&2
  exit 1
fi

pattern_9010='^\[INFO GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks; all have free tracks\.$'
pattern_9014='^\[WARNING GRT-9014\] ([0-9]+) gcell edges have more wires than free tracks\.'
pattern_9016='^\[WARNING GRT-9016\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks, and ([0-9]+) have more wires than free tracks;'

echo "log $log"
echo "line $line"
if [[ $line =~ $pattern_9010 ]]; then
  echo "edges_over_adjusted ${BASH_REMATCH[1]}"
  echo "tracks_over_adjusted ${BASH_REMATCH[2]}"
  echo "edges_over_free 0"
elif [[ $line =~ $pattern_9014 ]]; then
  echo "edges_over_free ${BASH_REMATCH[1]}"
elif [[ $line =~ $pattern_9016 ]]; then
  echo "edges_over_adjusted ${BASH_REMATCH[1]}"
  echo "tracks_over_adjusted ${BASH_REMATCH[2]}"
  echo "edges_over_free ${BASH_REMATCH[3]}"
else
  echo "route_overflow: cannot read the overflow in: $line" >&2
  exit 1
fi
