source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

# only the named corners' libraries, so that no view mixes two corners
set corners $::env(VIEWS_CORNERS)
if {[llength $corners]} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# the SDC's helper propagates the clocks once the tree is built
set ::clock_tree_built 1
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work
