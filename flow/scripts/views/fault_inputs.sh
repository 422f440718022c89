#!/bin/sh
set -e
good=$(realpath "$1")
faults=$2

# folder NAME FILE...: the named good views linked into a fault's folder
folder() {
  name=$1
  shift
  mkdir -p "$faults/$name/work"
  for file in "$@"; do
    ln -sf "$good/$file" "$faults/$name/$file"
  done
}

liberty_work="work/frx_slow.driven.lib work/frx_fast.driven.lib work/frx_slow.model.lib work/frx_fast.model.lib
  work/frx_slow.paths work/frx_fast.paths"

folder truncated_liberty frx_fast.lib $liberty_work
head -n $(($(wc -l < "$good/frx_slow.lib") / 2)) "$good/frx_slow.lib" > "$faults/truncated_liberty/frx_slow.lib"

# a model written with the SDC's drivers
folder driven_liberty frx_slow.lib frx_fast.lib $liberty_work
rm "$faults/driven_liberty/work/frx_slow.model.lib"
cp "$good/work/frx_slow.driven.lib" "$faults/driven_liberty/work/frx_slow.model.lib"

# the slow view handed off as the fast one, as a session with both corners loaded gives it
folder mixed_corners frx_slow.lib $liberty_work
sed 's/^library (frx_slow)/library (frx_fast)/' "$good/frx_slow.lib" > "$faults/mixed_corners/frx_fast.lib"

# the fast view with the clock-to-output of eg_valid from its latest path, as write_timing_model gives it
folder latest_at_fast frx_slow.lib $liberty_work
awk -v model="$good/work/frx_fast.model.lib" '
  BEGIN {
    while ((getline line < model) > 0) {
      if (line ~ /pin\("eg_valid"\)/) found = 1
      if (found && line ~ /^ *values/ && latest == "") latest = line
    }
  }
  /pin\("eg_valid"\)/ { held = 1 }
  held && /^ *values/ { print latest; held = 0; next }
  { print }
' "$good/frx_fast.lib" > "$faults/latest_at_fast/frx_fast.lib"

# the first net with a load left out of the slow parasitics
folder missing_net frx.v frx_func_slow.sdc work/frx_func_slow.flow.sdc work/frx_func_slow.slack
awk '
  /^\*D_NET / { held = 1; block = ""; load = 0 }
  held { block = block $0 "\n"; if ($1 == "*I" && $3 == "I") load = 1 }
  !held { print }
  held && /^\*END/ {
    held = 0
    if (load && !dropped) { dropped = 1; print "dropped " block > "/dev/stderr" } else printf "%s", block
  }
' "$good/frx_slow.spef" > "$faults/missing_net/frx_slow.spef" 2> "$faults/missing_net/dropped.txt"
head -1 "$faults/missing_net/dropped.txt"

func_slow="frx.v frx_slow.spef work/frx_func_slow.flow.sdc work/frx_func_slow.slack"
func_fast="frx.v frx_fast.spef work/frx_func_fast.flow.sdc work/frx_func_fast.slack"

folder unresolved_sdc $func_slow
cp flow/frx_func.sdc "$faults/unresolved_sdc/frx_func_slow.sdc"

# the flow's constraints as write_sdc gives them, with a register of the block as reference pin
folder reference_pin $func_fast
cp "$good/work/frx_func_fast.flow.sdc" "$faults/reference_pin/frx_func_fast.sdc"

# budget PORT SIDE CHANGE: one port delay of a written SDC moved by CHANGE ps
budget() {
  awk -v port="$1" -v side="$2" -v change="$3" '
    !done && /^set_(input|output)_delay / && index($0, " " side " ") && index($0, "[get_ports {" port "}]") {
      $2 = sprintf("%.4f", $2 + change)
      done = 1
    }
    { print }
    END { if (!done) exit 1 }
  '
}

# an output allowed 5 ps more for setup, and an input 5 ps more for hold
folder output_budget $func_slow
budget eg_valid -max -5 < "$good/frx_func_slow.sdc" > "$faults/output_budget/frx_func_slow.sdc"
folder input_budget $func_fast
budget pl3_sos -min 5 < "$good/frx_func_fast.sdc" > "$faults/input_budget/frx_func_fast.sdc"

# one corner's constraints handed off as the other's, with the header changed to match
folder fast_as_slow $func_slow
sed '1s/, fast corner\./, slow corner./' "$good/frx_func_fast.sdc" > "$faults/fast_as_slow/frx_func_slow.sdc"
folder slow_as_fast frx.v frx_fast.spef work/frx_shift_fast.flow.sdc work/frx_shift_fast.slack
sed '1s/, slow corner\./, fast corner./' "$good/frx_shift_slow.sdc" > "$faults/slow_as_fast/frx_shift_fast.sdc"

# the reason above the case analysis left out
folder no_reason frx.v frx_slow.spef work/frx_shift_slow.flow.sdc work/frx_shift_slow.slack
awk 'NR > 1 && !(/^set_case_analysis / && held ~ /^# /) { print held } { held = $0 } END { print held }' \
  "$good/frx_shift_slow.sdc" > "$faults/no_reason/frx_shift_slow.sdc"

folder abstract_lef
cp "$good/work/frx.abstract.lef" "$faults/abstract_lef/frx.lef"

folder missing_lef

folder truncated_gds frx.lef
head -c $(($(wc -c < "$good/frx.gds") / 2)) "$good/frx.gds" > "$faults/truncated_gds/frx.gds"
