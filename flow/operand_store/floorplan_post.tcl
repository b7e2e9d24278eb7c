source [file join [file dirname [info script]] ../common/scan_swap.tcl]

# response merge in pairs
# Synthesis merges the four read-data buses in one OR4 a bit, which the placer puts in the west half, so both east
# buses cross the middle of the arm. Each such OR4 becomes an OR2 of the east pair, which the placer puts beside
# their pins, and an OR3 of its output with the west pair, so that one merged bus crosses the middle instead.
set block [ord::get_db_block]
set db [ord::get_db]

proc partition_driver {net} {
  if {$net eq "NULL"} {
    return -1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] isBlock]
        && [regexp {^u_partition(\d)$} [$inst getName] -> index]
        && [string match rsp_rdata* [[$iterm getMTerm] getName]]} {
      return $index
    }
  }
  return -1
}

set merges {}
foreach inst [$block getInsts] {
  if {[regexp {^OR4x\d+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    lappend merges [list $inst $flavour]
  }
}

set split 0
foreach merge $merges {
  lassign $merge inst flavour
  set east {}
  set west {}
  foreach pin {A B C D} {
    set net [[$inst findITerm $pin] getNet]
    set index [partition_driver $net]
    if {$index < 0} {
      break
    }
    if {$index % 2} {
      lappend east $net
    } else {
      lappend west $net
    }
  }
  if {[llength $east] != 2 || [llength $west] != 2} {
    continue
  }

  set name [$inst getName]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst

  set pair [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_$flavour] "${name}_east"]
  set pair_net [odb::dbNet_create $block "${name}_east_pair"]
  [$pair findITerm A] connect [lindex $east 0]
  [$pair findITerm B] connect [lindex $east 1]
  [$pair findITerm Y] connect $pair_net

  set merged [odb::dbInst_create $block [$db findMaster OR3x1_ASAP7_75t_$flavour] $name]
  [$merged findITerm A] connect [lindex $west 0]
  [$merged findITerm B] connect [lindex $west 1]
  [$merged findITerm C] connect $pair_net
  [$merged findITerm Y] connect $output
  incr split
}
if {$split != 1024} {
  error "expected to split 1024 response merges, split $split"
}
puts "response merge: $split OR4 split into an east OR2 and an OR3"

# control port handshake beside req_ready
# req_ready must leave the west edge within its budget, and the acknowledge and the synchronized request drive it
# through the descriptor-write decode. Placed freely, these flops went to the east end beside the cfg side, 280 um
# from req_ready. The region holds only these three flops, west of the middle of the arm and clear of the
# descriptor SRAMs' pins, so the logic that they drive follows them. The request enters the synchronizer across
# the arm, within the crossing's bound.
set core [$block getCoreArea]
set arm_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set handshake_region [odb::dbRegion_create $block control_handshake]
odb::dbBox_create $handshake_region [expr {[$core xMin] + [ord::microns_to_dbu 60]}] \
  [expr {$arm_middle - [ord::microns_to_dbu 10]}] [expr {[$core xMin] + [ord::microns_to_dbu 110]}] \
  [expr {$arm_middle + [ord::microns_to_dbu 10]}]
$handshake_region setRegionType INCLUSIVE
set handshake_group [odb::dbGroup_create $handshake_region control_handshake]
set handshake_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_control_core.xack$*} $name] || [string match u_control_core.u_xreq_sync.stage* $name]} {
    $handshake_group addInst $inst
    lappend handshake_flops $name
  }
}
if {[llength $handshake_flops] != 3} {
  error "expected xack and two synchronizer stages, found: $handshake_flops"
}
puts "control port handshake: [join $handshake_flops {, }] in the west region"
