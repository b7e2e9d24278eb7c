# revision bit cells side by side
# Global placement puts each bit's driving cell beside its load and the other cell of the pair anywhere, since it has
# no net. The loose cell is moved up against its partner, and detailed placement legalizes both.
set block [ord::get_db_block]
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_revision.*)\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  }
}
if {[dict size $pairs] != 8} {
  error "expected 8 revision bits, found [dict size $pairs]"
}

dict for {bit cells} $pairs {
  set driver ""
  set loose ""
  foreach side {high low} {
    set inst [dict get $cells $side]
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set driver $inst
    } else {
      set loose $inst
    }
  }
  if {$driver eq "" || $loose eq ""} {
    error "revision bit $bit has no single driving cell"
  }
  lassign [$driver getLocation] x y
  $loose setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $loose setPlacementStatus PLACED
}
puts "revision bits: [dict size $pairs] loose cells moved beside their partners"
