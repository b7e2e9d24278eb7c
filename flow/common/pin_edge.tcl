# pins in a given order along one die edge
# Positions run west to east on the north and south edges and south to north on the west and east edges. Pins
# take the layers in turn and go on the free track nearest their even share of the span. A track is free when no
# supply strap of its layer lies within two tracks of it and no pin of that layer lies within separation - 1 tracks.

proc edge_is_horizontal {edge} {
  expr {$edge in {north south}}
}

# track positions across the edge, in dbu
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[edge_is_horizontal $edge]} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# extents across the edge of the supply wires of a layer that run into the die from it, in dbu
proc edge_straps {layer edge clearance} {
  set ranges {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[edge_is_horizontal $edge] && [$box getDY] > [$box getDX]} {
          lappend ranges [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } elseif {![edge_is_horizontal $edge] && [$box getDX] > [$box getDY]} {
          lappend ranges [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $ranges
}

proc place_edge_pins {pins edge from to layers separation} {
  set die [[ord::get_db_block] getDieArea]
  set depth 0.2
  set tracks [dict create]
  set blocked [dict create]
  set used [dict create]
  foreach layer $layers {
    set layer_tracks [edge_tracks $layer $edge]
    dict set tracks $layer $layer_tracks
    set pitch [expr {[lindex $layer_tracks 1] - [lindex $layer_tracks 0]}]
    dict set blocked $layer [edge_straps $layer $edge [expr {2 * $pitch}]]
    dict set used $layer [dict create]
  }

  set share [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set layer_tracks [dict get $tracks $layer]
    set wanted [ord::microns_to_dbu [expr {$from + ($index + 0.5) * $share}]]
    set track [free_track $layer_tracks [dict get $blocked $layer] [dict get $used $layer] $separation $wanted]
    dict set used $layer $track 1
    set along [ord::dbu_to_microns [lindex $layer_tracks $track]]
    set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]

    switch $edge {
      south {set location [list $along [expr {$depth / 2}]]}
      north {set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]}
      west {set location [list [expr {$depth / 2}] $along]}
      east {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $along]}
    }
    if {[edge_is_horizontal $edge]} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
}

# index of the free track nearest to position
proc free_track {tracks blocked used separation position} {
  set nearest [expr {max([lsearch -bisect -integer $tracks $position], 0)}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      if {$index < 0 || $index >= [llength $tracks]} {
        continue
      }
      set free 1
      for {set near [expr {$index - $separation + 1}]} {$near < $index + $separation} {incr near} {
        if {[dict exists $used $near]} {
          set free 0
        }
      }
      set track [lindex $tracks $index]
      foreach range $blocked {
        if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
          set free 0
        }
      }
      if {$free} {
        return $index
      }
    }
  }
  error "no free track near [ord::dbu_to_microns $position] um"
}
