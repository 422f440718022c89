#!/bin/bash
# scripts/scan_shift/run.sh DATABASE ORDER_FILE FOLDER, from the project root
set -uo pipefail
database=$1
order_file=$2
folder=$3
threads=${SCAN_THREADS:-4}
flow_vars=${FLOW_VARS:-build/flow/vars.tcl}
models=build/scan_shift/models

fail() {
  echo "SCAN SHIFT FAIL  $1"
  exit 1
}

timed() {
  local step=$1
  shift
  /usr/bin/time -f "$step %e s %M kB" -a -o "$folder/times.txt" "$@"
}

for input in "$database" "$order_file" "$flow_vars"; do
  [[ -f $input ]] || fail "$input is missing"
done
mkdir -p "$folder"
rm -f "$folder"/{times.txt,netlist.log,models.log,shift.log,frx.v,flops.svh,chains.txt,physical_cells.v,cells.v}

# netlist, and the order file against the database
SCAN_DB=$database SCAN_CHAINS=$order_file SCAN_DIR=$folder \
  timed netlist timeout 1200 openroad -exit -no_init -no_splash -threads "$threads" scripts/scan_shift/netlist.tcl \
  > "$folder/netlist.log" 2>&1
status=$?
grep -E "^(FAIL|order file)" "$folder/netlist.log"
[[ $status -eq 0 && -s $folder/chains.txt ]] || fail "netlist step, see $folder/netlist.log"

# cell models from the Liberty files of the flow
FLOW_VARS=$flow_vars SCAN_MODELS=$folder/cells.v timed models timeout 600 yosys -q -c scripts/scan_shift/cell_models.tcl \
  > "$folder/models.log" 2>&1 || fail "cell models, see $folder/models.log"

# The compiled model depends only on the netlist and the sources, so runs on one database share it. Open pins
# are allowed because the dummy loads of the clock tree leave their outputs open, and an open scan pin shows
# in the shift anyway.
sources=(scripts/scan_shift/icg_model.sv "$folder/cells.v" "$folder/physical_cells.v" rtl/model/fakeregfile_128x64.sv
  "$folder/frx.v" scripts/scan_shift/scan_shift_tb.sv)
key=$(cat "${sources[@]}" "$folder/flops.svh" | sha256sum | cut -c1-16)
model=$models/$key
if [[ ! -x $model/Vscan_shift_tb ]]; then
  rm -rf "$model"
  mkdir -p "$model"
  cp "$folder/flops.svh" "$model/"
  timed build timeout 3600 verilator --binary --timing -j "$threads" -Wno-PINMISSING --timescale 1ns/1ps --top-module scan_shift_tb \
    -Mdir "$model/obj" -I"$model" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${sources[@]}" \
    > "$model/build.log" 2>&1 || fail "model build, see $model/build.log"
  mv "$model/obj/Vscan_shift_tb" "$model/"
  rm -rf "$model/obj"
fi
echo "model $model"

# shift
timed shift timeout 600 "$model/Vscan_shift_tb" +chains="$folder/chains.txt" > "$folder/shift.log" 2>&1
status=$?
grep -E "^(chain|SCAN SHIFT)|Error" "$folder/shift.log"
sed 's/^/time /' "$folder/times.txt"
[[ $status -eq 0 ]] && grep -q "^SCAN SHIFT PASS" "$folder/shift.log" || fail "see $folder/shift.log"
