# placed database against the rules that stop the flow: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies
set failures 0
proc fail {text} {
  global failures
  puts "PLACEMENT CHECK FAIL: $text"
  incr failures
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# constraints that match nothing are reported while the SDC is read
set sdc_log $::env(RESULTS_DIR)/placement_checks_sdc.log
set unmatched 0
if {[catch {log_begin $sdc_log; read_sdc $::env(SDC_FILE); log_end} message]} {
  catch {log_end}
  fail "the SDC does not read: $message"
}
set stream [open $sdc_log]
foreach line [split [read $stream] "\n"] {
  if {[regexp {not found|matches nothing|no matching} $line]} {
    fail "constraint matches nothing: $line"
    incr unmatched
  }
}
close $stream
puts "constraints matching nothing: $unmatched"

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set count 0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne "" && ![string match "Warning*" $line]} {
    incr count
  }
}
if {$count > 0} {
  puts $setup_report
  fail "$count lines of unconstrained endpoints"
}
puts "unconstrained endpoint report lines: $count"

# macros: placed, fixed, inside the core, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# placement legality
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies: every supply pin on its net, and each net in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}
puts "supply pins on no net: $floating"

if {$failures} {
  puts "PLACEMENT CHECKS FAILED: $failures"
  exit 1
}
puts "PLACEMENT CHECKS PASSED"
