#!/bin/bash
# scripts/scan_shift/faults.sh DATABASE ORDER_FILE FOLDER, from the project root
set -uo pipefail
database=$1
order_file=$2
folder=$3
threads=${SCAN_THREADS:-4}
missed=0

verdict() {
  if [[ $2 == caught ]]; then
    echo "fault $1: caught"
  else
    echo "fault $1: MISSED, $2"
    missed=$((missed + 1))
  fi
}

failing_chains() {
  grep -E "^chain .* FAIL" "$1" | awk '{print $2}' | sort -n | xargs
}

mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/faulty.* "$folder"/*.chains
SCAN_DB=$database SCAN_CHAINS=$order_file FAULT_DIR=$folder \
  timeout 1200 openroad -exit -no_init -no_splash -threads "$threads" scripts/scan_shift/inject_faults.tcl \
  > "$folder/inject.log" 2>&1
status=$?
grep -E "^(reorder|crossing|closed gate|order files)" "$folder/inject.log"
if [[ $status -ne 0 || ! -s $folder/faulty.expected ]]; then
  echo "SCAN SHIFT FAULT TEST FAIL  faults not injected, see $folder/inject.log"
  exit 1
fi

# faults in the database, against the true order file
bash scripts/scan_shift/run.sh "$folder/faulty.odb" "$order_file" "$folder/faulty" > "$folder/faulty.log" 2>&1
status=$?
sed 's/^/  /' "$folder/faulty.log"
expected=$(cat "$folder/faulty.expected")
found=$(failing_chains "$folder/faulty.log")
if [[ $status -eq 0 ]]; then
  verdict database "the check passed"
elif [[ $found != "$expected" ]]; then
  verdict database "chains $found failed where chains $expected were due"
elif ! grep -qE "^chain  2 .* FAIL  0 scan_out misses, [1-9][0-9]* flop misses" "$folder/faulty.log"; then
  verdict database "the reorder in chain 2 was not caught by the flop comparison alone"
else
  verdict database caught
fi

# a reorder in the order file, against the true database
bash scripts/scan_shift/run.sh "$database" "$folder/swapped.chains" "$folder/swapped" > "$folder/swapped.log" 2>&1
status=$?
sed 's/^/  /' "$folder/swapped.log"
found=$(failing_chains "$folder/swapped.log")
if [[ $status -eq 0 ]]; then
  verdict "order file reorder" "the check passed"
elif [[ $found != 7 ]] || ! grep -qE "^chain  7 .* FAIL  0 scan_out misses, .* at position 30[01] " "$folder/swapped.log"; then
  verdict "order file reorder" "chains $found failed where chain 7 at position 300 was due"
else
  verdict "order file reorder" caught
fi

# a flop listed twice in the order file
bash scripts/scan_shift/run.sh "$database" "$folder/duplicated.chains" "$folder/duplicated" > "$folder/duplicated.log" 2>&1
status=$?
sed 's/^/  /' "$folder/duplicated.log"
if [[ $status -eq 0 ]]; then
  verdict "order file duplicate" "the check passed"
elif ! grep -q "is listed in more than one place" "$folder/duplicated.log" || ! grep -q "is in no chain" "$folder/duplicated.log"; then
  verdict "order file duplicate" "the check failed without naming the duplicate and the missing flop"
else
  verdict "order file duplicate" caught
fi

if [[ $missed -eq 0 ]]; then
  echo "SCAN SHIFT FAULT TEST PASS  every fault made the check fail as expected"
else
  echo "SCAN SHIFT FAULT TEST FAIL  $missed fault cases not caught as expected"
  exit 1
fi
