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
folder missing_net frx.v frx_fast.spef frx_func.sdc work/frx_func.slack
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

folder unresolved_sdc frx.v frx_slow.spef frx_fast.spef work/frx_func.slack
cp flow/frx_func.sdc "$faults/unresolved_sdc/frx_func.sdc"

folder abstract_lef
cp "$good/work/frx.abstract.lef" "$faults/abstract_lef/frx.lef"

folder missing_lef

folder truncated_gds frx.lef
head -c $(($(wc -c < "$good/frx.gds") / 2)) "$good/frx.gds" > "$faults/truncated_gds/frx.gds"
