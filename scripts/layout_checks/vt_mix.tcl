# openroad -exit -no_init scripts/layout_checks/vt_mix.tcl, with FINAL_DB
source scripts/layout_checks/common.tcl
if {![file exists $::env(FINAL_DB)]} {
  stop "$::env(FINAL_DB) does not exist"
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Fill, decap and tap cells carry no function and are counted apart. Fill comes in SLVT too, so counting it
# would move the share with the free area.
foreach group {logic physical} {
  foreach vt {SL L R} {
    set count($group,$vt) 0
    set area($group,$vt) 0.0
  }
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set group [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ? "physical" : "logic"}]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($group,$vt)
  set area($group,$vt) [expr {$area($group,$vt) + [$master getWidth] * [$master getHeight]}]
}
if {[llength $unknown]} {
  stop "[llength $unknown] cells of no known threshold voltage: [lsort -unique $unknown]"
}

set cells [expr {$count(logic,SL) + $count(logic,L) + $count(logic,R)}]
set total_area [expr {$area(logic,SL) + $area(logic,L) + $area(logic,R)}]
if {!$cells} {
  stop "the database holds no standard cells"
}

proc share {group vt} {
  set all [expr {$::count($group,SL) + $::count($group,L) + $::count($group,R)}]
  return [expr {$all ? 100.0 * $::count($group,$vt) / $all : 0}]
}

set slvt [share logic SL]
check slvt_share [expr {$slvt <= 35}] [format "%.3f%% of %d standard cells are SLVT (%d), at most 35%%" $slvt $cells $count(logic,SL)]
record lvt_share [format "%.2f%% LVT (%d), %.2f%% RVT (%d)" [share logic L] $count(logic,L) [share logic R] $count(logic,R)]
record slvt_area [format "%.2f%% of the standard cell area is SLVT" [expr {100 * $area(logic,SL) / $total_area}]]
record physical [format "%d fill, decap and tap cells apart: %.2f%% SLVT, %.2f%% LVT, %.2f%% RVT" \
  [expr {$count(physical,SL) + $count(physical,L) + $count(physical,R)}] \
  [share physical SL] [share physical L] [share physical R]]

finish vt_mix
