#!/usr/bin/env bash
set -u
set -m
budget=${CI_CORES:-14}
logs=${CI_LOGS:-build/ci}
mkdir -p "$logs"

# STEPS
# Each argument is STEP:CORES or STEP:CORES:NEEDS, NEEDS being earlier steps (joined by +)
# that build what this step reads
names=()
cores=()
needs=()
for spec in "$@"; do
  IFS=: read -r name count after <<< "$spec"
  if ! [[ $count =~ ^[1-9][0-9]*$ ]]; then
    echo "step $name has no core count: '$spec'"
    exit 2
  fi
  for need in ${after//+/ }; do
    if ! [[ " ${names[*]} " == *" $need "* ]]; then
      echo "step $name needs $need, which is not an earlier step"
      exit 2
    fi
  done
  names+=("$name")
  cores+=("$count")
  needs+=("${after//+/ }")
done

state=()
for name in "${names[@]}"; do
  state+=(pending)
done
declare -A result started step_of
free=$budget
running=0
passed=0
failed=0
failed_steps=()

seconds_of() {
  local minutes=${1%%m*} rest=${1#*m}
  echo $(( minutes * 60 + ${rest%%.*} ))
}

# Returns 0 to start the step, 1 to hold it back, 2 to fail it unrun
ready() {
  local index=$1 need
  for need in ${needs[index]}; do
    case ${result[$need]:-} in
      0) ;;
      "") return 1 ;;
      *) return 2 ;;
    esac
  done
  [ "${cores[index]}" -le "$free" ] || [ "$running" -eq 0 ]
}

launch() {
  local index=$1 name=${names[$1]} count=${cores[$1]}
  state[index]=running
  started[$name]=$(date +%s)
  free=$((free - count))
  running=$((running + 1))
  echo "=== $name started ($count of $budget cores)"
  (
    export OMP_NUM_THREADS=$count
    make --no-print-directory "$name"
    status=$?
    times > "$logs/$name.times"
    exit $status
  ) > "$logs/$name.log" 2>&1 < /dev/null &
  step_of[$!]=$index
}

finish() {
  local index=$1 status=$2 name=${names[$1]}
  local wall=$(( $(date +%s) - started[$name] )) processor="" user system
  if [ -s "$logs/$name.times" ]; then
    { read -r _ _; read -r user system; } < "$logs/$name.times"
    processor=", $(( $(seconds_of "$user") + $(seconds_of "$system") )) s of processor time"
  fi
  result[$name]=$status
  if [ "$status" -eq 0 ]; then
    state[index]=passed
    passed=$((passed + 1))
    echo "=== $name passed in $wall s$processor"
  else
    state[index]=failed
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name FAILED in $wall s$processor, log $logs/$name.log ends:"
    tail -n 40 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Each step runs in a process group of its own, which an interrupt of this script ends
stop() {
  trap - INT TERM
  for pid in "${!step_of[@]}"; do
    [ "${state[step_of[$pid]]}" = running ] && kill -TERM -- "-$pid" 2> /dev/null
  done
  exit 130
}
trap stop INT TERM

# SCHEDULE
# A step that waits for its needs or does not fit holds back the steps after it, so that
# narrow steps cannot keep a wide one waiting
while :; do
  for index in "${!names[@]}"; do
    [ "${state[index]}" = pending ] || continue
    ready "$index"
    case $? in
      0) launch "$index" ;;
      1) break ;;
      2)
        state[index]=failed
        result[${names[index]}]=1
        failed=$((failed + 1))
        failed_steps+=("${names[index]}")
        echo "=== ${names[index]} FAILED, not run because a step it needs failed"
        ;;
    esac
  done
  [ "$running" -eq 0 ] && break
  wait -n -p done_pid
  status=$?
  index=${step_of[$done_pid]}
  free=$((free + cores[index]))
  running=$((running - 1))
  finish "$index" "$status"
done

if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
