# spares and revision bits kept from repair
# Set once the tree is built: a dont-touch cell earlier would have kept the tree builder off the spare gates' clock
# pins.
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_c* $name] || [string match *u_revision* $name]} {
    $inst setDoNotTouch 1
    incr spare_count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setDoNotTouch 1
      }
    }
  }
}
puts "spare and revision cells made dont-touch: $spare_count"
