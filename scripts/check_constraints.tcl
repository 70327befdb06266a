source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set failures 0

# UNMATCHED NAMES
# OpenSTA only warns about a name that matches nothing, so catch the reader's own lines.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set read_log [utl::teeStringEnd]
foreach line [split $read_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    puts "FAIL: $line"
    incr failures
  }
}

# UNCONSTRAINED ENDPOINTS
set clean [check_setup -verbose {*}$::env(CHECK_SETUP)]
if {!$clean} {
  puts "FAIL: check_setup lists the problems above"
  incr failures
}

set mode [file rootname [file tail $::env(CHECK_SDC)]]
if {$failures > 0} {
  puts "check_constraints $mode: $failures failures"
  exit 1
}
puts "check_constraints $mode: every name matches, and check_setup $::env(CHECK_SETUP) is clean"
