#!/bin/sh
# usage: variant.sh MODEL BUILD_DIR NAME [CONSTANT=VALUE ...]
# Builds MODEL with the given constants replaced, runs it with a 300 s limit
# and leaves NAME.m, NAME.log and the checker in BUILD_DIR. The exit status is
# the checker's: 0 when no error was found. DEADLOCK sets rumur's deadlock
# detection (stuttering unless given), THREADS its threads (4) and TRACE its
# counterexample trace (diff).
set -e
model=$1
dir=$2
name=$3
shift 3

mkdir -p "$dir"
script=""
for pair in "$@"; do
  script="$script
s/^  ${pair%%=*}: .*;/  ${pair%%=*}: ${pair#*=};/"
done
sed -e "$script" "$model" > "$dir/$name.m"
for pair in "$@"; do
  if ! grep -q "^  ${pair%%=*}: ${pair#*=};" "$dir/$name.m"; then
    echo "$name: no constant ${pair%%=*} in $model" >&2
    exit 2
  fi
done

rumur --quiet --threads "${THREADS:-4}" --value-type int32_t \
  --deadlock-detection "${DEADLOCK:-stuttering}" --counterexample-trace "${TRACE:-diff}" --output "$dir/$name.c" "$dir/$name.m"
cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

set +e
start=$(date +%s)
timeout 300 "$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
set -e

awk '/^run |^pix_in_ready|overflow of lane|states, .* rules fired|cover .* not hit|liveness property .* violated/ { print; next }
     /error trace for/ { trace = 1; next }
     trace && NF { print; trace = 0 }' "$dir/$name.log" | sed "s/^[[:space:]]*/$name: /"
if [ $status -eq 124 ]; then
  echo "$name: stopped after 300 s"
fi
echo "$name: exit $status after $seconds s"
exit $status
