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

folder truncated_liberty frx_fast.lib work/frx_slow.driven.lib work/frx_fast.driven.lib
head -n $(($(wc -l < "$good/frx_slow.lib") / 2)) "$good/frx_slow.lib" > "$faults/truncated_liberty/frx_slow.lib"

folder driven_liberty frx_fast.lib work/frx_slow.driven.lib work/frx_fast.driven.lib
cp "$good/work/frx_slow.driven.lib" "$faults/driven_liberty/frx_slow.lib"

# the slow view handed off as the fast one, as a session with both corners loaded gives it
folder mixed_corners frx_slow.lib work/frx_slow.driven.lib work/frx_fast.driven.lib
sed 's/^library (frx_slow)/library (frx_fast)/' "$good/frx_slow.lib" > "$faults/mixed_corners/frx_fast.lib"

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
