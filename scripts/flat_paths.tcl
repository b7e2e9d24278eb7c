# every setup end of the flat design below a slack, with its worst path's pins and arrivals, for the path groups
set flat_load_only 1
source scripts/flat_timing.tcl

set slack_limit $::env(PATHS_SLACK_PS)
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]

# Points of the clock network have no pin of their own in a path end, so only data pins are listed.
set out [open $::env(PATHS_REPORT).tsv w]
foreach path_end $ends {
  set points {}
  foreach point [get_property $path_end points] {
    if {[catch {get_property $point pin} pin]} {
      continue
    }
    lappend points "[get_full_name $pin]@[format %.1f [get_property $point arrival]]"
  }
  puts $out [join [list [format %.2f [get_property $path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [join $points " "]] \t]
}
close $out
puts "flat paths: [llength $ends] ends below $slack_limit ps at $corner in $mode"

# worst path through each pin group of each partition, with the arrival at the group's first or last cell inside
# the partition (its port buffer), since one path an end hides the ones that share it, req_stall's into req_ready
set outputs {req_stall rsp_valid rsp_rdata scan_out}
set pin_groups {req_valid req_write req_lane_mask req_bank req_row req_wdata rsp_pop core_rst_n scan_in
  req_stall rsp_valid rsp_rdata scan_out}
set out [open $::env(PATHS_REPORT).pins.tsv w]
foreach partition $partitions {
  foreach pin_group $pin_groups {
    set pins [get_pins -quiet $partition/${pin_group}*]
    if {$pins eq ""} {
      error "no pins $partition/$pin_group"
    }
    foreach path_end [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1] {
      set inside {}
      foreach point [get_property $path_end points] {
        if {[catch {get_property $point pin} pin]} {
          continue
        }
        set name [get_full_name $pin]
        if {[string match $partition/* $name]} {
          lappend inside [list $name [format %.1f [get_property $point arrival]]]
        }
      }
      set at [expr {$pin_group in $outputs ? [lindex $inside end] : [lindex $inside 0]}]
      puts $out [join [list $partition $pin_group [format %.2f [get_property $path_end slack]] {*}$at \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
    }
  }
}
close $out
