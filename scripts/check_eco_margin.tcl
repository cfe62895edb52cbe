# Setup slack that the compare and resolve stages keep for the rate-check ECO, at SS on the slice's
# extracted final database. The compare class ends in the compare register (u_lookup.s3_*); the
# resolve class starts in the compare register, a pending-miss entry or the resolve stage and ends
# in an entry (its registers and clock gates), the resolve stage or the miss-list word map.
# MARGIN_DATABASE and MARGIN_SPEF name the inputs, ECO_MARGIN the bound in ps (default 60).
source flow/slice/settings.tcl
source flow/common/checks.tcl
set from_database 1
source flow/common/libraries.tcl

set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 60.0}]
foreach name {MARGIN_DATABASE MARGIN_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL margin: $name is not set or names no file"
    exit 1
  }
}
read_db $::env(MARGIN_DATABASE)
set ::clock_tree_built 1
source flow/common/timing.tcl
read_spef -corner slow $::env(MARGIN_SPEF)

proc registers {pattern {gates 0}} {
  set filter "ref_name =~ SDF* || ref_name =~ DFF*"
  if {$gates} {
    append filter " || ref_name =~ ICG*"
  }
  return [get_cells -quiet -hierarchical -filter $filter $pattern]
}
set compare [registers u_lookup.s3_*]
set from [concat $compare [registers u_pmt.g_entry*] [registers u_resolve.*]]
set to [concat [registers u_pmt.g_entry* 1] [registers u_resolve.*] [registers u_word_map.*]]

set failures 0
foreach {class sources sinks} [list compare {} $compare resolve $from $to] {
  if {![llength $sinks] || ($sources ne "" && ![llength $sources])} {
    puts "FAIL margin: the $class class matches no register"
    incr failures
    continue
  }
  set arguments [list -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 -to $sinks]
  if {[llength $sources]} {
    lappend arguments -from $sources
  }
  set paths [find_timing_paths {*}$arguments]
  if {![llength $paths]} {
    puts "FAIL margin: no timed path in the $class class"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set ok [expr {$slack >= $margin}]
  puts [format "%s margin: %s class %.1f ps at SS (at least %.1f), ending at %s" [expr {$ok ? "PASS" : "FAIL"}] \
    $class $slack $margin [get_full_name [$path pin]]]
  if {!$ok} {
    incr failures
  }
}
report_checks -corner slow -path_delay max -from $from -to $to -digits 1
if {$failures} {
  puts "check_eco_margin: $failures checks failed"
  exit 1
}
puts "check_eco_margin: all checks passed"
