# HIGH-FANOUT NETS SPLIT BEFORE GLOBAL ROUTING
# Global-route estimates do not see the slew that a long routed tree through
# a large group of loads gives. In the ninth full pass, net16626, 113 loads
# of a BUFx10 placement repair buffer, read 327.7 ps at its far inputs at FF
# after detailed routing (the kit's limit is 320 ps), while the estimate at
# global routing put every input of it below 224 ps, and the flow's repair
# aims 20% inside the limit on that estimate. Its routed tree ran on M2 and
# M3 through the whole group.
#
# So every signal net of more than grt_fanout_limit loads whose driver is a
# combinational cell with one output has its driver cloned before global
# routing: the loads are split along the longer side of their box into
# near-equal groups of at most grt_fanout_group, and each group but the one
# nearest the driver gets a copy of the driver, with the driver's inputs,
# placed at the centre of the group. No stage is added to any path; each
# input net of the driver gains one input for each copy. The flow's repair
# after global routing then times the copies with the rest, and its
# legalization places them. A net over the limit with any other driver is
# listed and left as it is.
#
# Sourced inside the flow's procedure: shared names are global.
set ::grt_fanout_limit 100
set ::grt_fanout_group 40

proc grt_fanout_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The net's driver if it may be cloned, else NULL
proc grt_fanout_driver {net} {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    return NULL
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne "NULL"} {
        return NULL
      }
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
      || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]} {
    return NULL
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$outputs == 1 ? $driver : "NULL"}]
}

proc grt_fanout_split {net driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list $iterm {*}[grt_fanout_xy $iterm]]
    }
  }
  set count [llength $loads]
  set groups [expr {($count + $::grt_fanout_group - 1) / $::grt_fanout_group}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]

  set parts {}
  for {set g 0} {$g < $groups} {incr g} {
    set part [lrange $loads [expr {$g * $count / $groups}] [expr {($g + 1) * $count / $groups - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    lappend parts [list $cx $cy $part]
  }
  lassign [grt_fanout_xy $driver] dx dy
  set keep 0
  set best 1e30
  for {set g 0} {$g < $groups} {incr g} {
    lassign [lindex $parts $g] cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance < $best} {
      set best $distance
      set keep $g
    }
  }

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $keep} {
      continue
    }
    lassign [lindex $parts $g] cx cy part
    set index [incr ::grt_fanout_count]
    set clone [odb::dbInst_create $block $master "fanout_split_$index"]
    set clone_net [odb::dbNet_create $block "fanout_split_net_$index"]
    foreach input $inputs {
      lassign $input mterm input_net
      [$clone findITerm $mterm] connect $input_net
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setOrient [$inst getOrient]
    $clone setLocation [expr {round($cx * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($cy * $dbu - [$master getHeight] / 2.0)}]
    $clone setPlacementStatus PLACED
    utl::info FLW 1060 [format "Fanout split: %s copies %s (%s) for %d of the %d loads of %s, centred at (%.1f, %.1f)" \
      fanout_split_$index [$inst getName] [$master getName] [llength $part] $count [$net getName] $cx $cy]
  }
}

proc grt_fanout_repair {} {
  set block [ord::get_db_block]
  set ::grt_fanout_count 0
  set split 0
  set left 0
  set nets {}
  foreach net [$block getNets] {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {[$net getSigType] eq "SIGNAL" && $loads > $::grt_fanout_limit} {
      lappend nets [list [$net getName] $net $loads]
    }
  }
  foreach entry [lsort -index 0 $nets] {
    lassign $entry name net loads
    set driver [grt_fanout_driver $net]
    if {$driver eq "NULL"} {
      incr left
      utl::warn FLW 1061 "Fanout split: net $name has $loads loads and no driver that may be cloned; left as it is."
      continue
    }
    grt_fanout_split $net $driver
    incr split
  }
  if {$::grt_fanout_count > 0} {
    global_connect
  }
  utl::info FLW 1062 "Fanout split: $split nets of more than $::grt_fanout_limit loads split by $::grt_fanout_count\
    driver copies, $left left."
}

grt_fanout_repair
