# Clock sinks far from their leaf, and port registers clocked far from the
# mean register arrival, move to a nearby leaf clocked near the mean.
# Used after the clock tree is built (flow/post_cts.tcl) and again on the
# routed database (flow/eco.tcl).
# CLOCK SINKS
# The tree builder gathers the sparse sinks that its clusters leave over,
# most of them spare flops, into leaves up to 145 um across. In the third
# full pass those leaves drove 80 ps of clock slew at TT (60 allowed) and
# were clocked 80 to 110 ps after the mean register arrival, and one port
# register, u_lookup.ev_write_through, sat on one of them, 77 ps from the
# mean at SS (55.5 allowed). Such sinks move to the nearest leaf of the same
# ungated clock that is clocked near the mean: a sink far from its own leaf
# buffer, and a port register clocked far from the mean.
set ::clock_far_sink 30.0
set ::clock_near_leaf 45.0
set ::clock_port_window 35.0
set ::clock_leaf_window 25.0
set ::clock_leaf_sinks 24
set ::clock_sink_window 60.0
set ::clock_port_reach 90.0
set ::clock_relevel_reach 150.0
# Late leaves are fed anew only where placement parasitics time the tries.
set ::clock_relevel 0

# True when the net is reached from the core_clk port through buffers alone.
proc clock_ungated_core_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "core_clk"}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The input net of a leaf's buffer.
proc clock_leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return $net
      }
      return [$input getNet]
    }
  }
  return $net
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# Registers on port paths, traced through combinational cells: those that
# capture from a data input and those that launch to an output.
proc clock_port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {core_clk reg_clk core_rst_n reg_rst_n scan_en}
        && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set registers [$inst getName] 1
        } elseif {![regexp {^(ICG|fakeram|TIE)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  set seen [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set registers [$inst getName] 1
        } elseif {![regexp {^(ICG|fakeram|TIE)} $master]} {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend next [$in getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

# With dry set, nothing changes: the count of sinks that the sign-off
# check could fail is returned, a port register more than 45 ps from the
# mean or a sink more than 50 um from its leaf buffer.
proc clock_rehome {prefix {dry 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set port_registers [clock_port_registers]

  # Registers and leaves of core_clk
  set sum 0.0
  set count 0
  set leaves [dict create]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [clock_arrival $inst]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      continue
    }
    set name [$net getName]
    if {[string match *reg_clk* $name]} {
      continue
    }
    if {![dict exists $leaves $name]} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set ungated [expr {$driver ne "NULL" && [clock_ungated_core_clock $net]}]
      set xy {0 0}
      if {$ungated} {
        lassign [$driver getAvgXY] found x y
        set xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      dict set leaves $name [dict create net $net ungated $ungated xy $xy sum 0.0 count 0]
    }
    dict set leaves $name sum [expr {[dict get $leaves $name sum] + $arrival}]
    dict set leaves $name count [expr {[dict get $leaves $name count] + 1}]
    set sum [expr {$sum + $arrival}]
    incr count
    lappend sinks [list $inst $name $arrival]
  }
  set mean [expr {$sum / max(1, $count)}]

  # Leaves that can take a sink: ungated and not full. A port register
  # takes a leaf clocked within clock_leaf_window of the mean, up to
  # clock_port_reach away; any other sink a leaf within clock_sink_window,
  # nearer than its own and within clock_near_leaf.
  set targets {}
  dict for {name leaf} $leaves {
    if {![dict get $leaf ungated]} {
      continue
    }
    set leaf_mean [expr {[dict get $leaf sum] / [dict get $leaf count]}]
    dict set leaves $name offset [expr {abs($leaf_mean - $mean)}]
    if {abs($leaf_mean - $mean) <= $::clock_sink_window && [dict get $leaf count] < $::clock_leaf_sinks} {
      lappend targets $name
    }
  }

  set moved 0
  set flagged 0
  set touched [dict create]
  set extra [dict create]

  # LATE LEAVES
  # A leaf that holds a port register clocked outside clock_port_window and
  # is itself outside clock_leaf_window takes its buffer's input from the input
  # net of a nearby leaf clocked nearer the mean, or from the net one buffer
  # above that, up to clock_relevel_reach away, where that times better.
  # In the fourth pass, after the tree, five port registers were 44 to 93 ps
  # from the mean on such leaves, with no leaf near the mean within 90 um of
  # them; with a reach of 80 um one leaf was fed so and four registers stayed
  # 77 to 93 ps off, and with 150 um and no timing of the tries, leaves fed
  # from 49 and 149 um away took their registers to 61 to 107 ps off.
  set releveled [dict create]
  if {!$dry && $::clock_relevel} {
    foreach sink $sinks {
      lassign $sink inst name arrival
      if {![dict get $leaves $name ungated] || [dict exists $releveled $name]
          || ![dict exists $port_registers [$inst getName]] || abs($arrival - $mean) <= $::clock_port_window
          || [dict get $leaves $name offset] <= $::clock_leaf_window} {
        continue
      }
      lassign [dict get $leaves $name xy] lx ly
      # Candidates: the input net of each ungated leaf clocked at least 20 ps
      # nearer the mean, and the net one buffer above it, nearest first.
      set candidates {}
      dict for {target leaf} $leaves {
        if {$target eq $name || ![dict get $leaf ungated] || ![dict exists $leaf offset]
            || [dict get $leaf offset] > [dict get $leaves $name offset] - 20.0} {
          continue
        }
        lassign [dict get $leaf xy] tx ty
        set distance [expr {abs($lx - $tx) + abs($ly - $ty)}]
        if {$distance <= $::clock_relevel_reach} {
          set tap [clock_leaf_input [dict get $leaf net]]
          lappend candidates [list $tap $distance $target]
          set above [clock_leaf_input $tap]
          if {$above ne $tap && [clock_ungated_core_clock $above]} {
            lappend candidates [list $above $distance "the net above $target"]
          }
        }
      }
      set candidates [lrange [lsort -real -index 1 $candidates] 0 7]
      set driver NULL
      foreach iterm [[dict get $leaves $name net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      set old_input [$driver getNet]
      # Each candidate is timed with placement parasitics, and the leaf
      # keeps its input unless one brings the register nearer the mean by
      # 10 ps or more: a long branch on the new input net can make the leaf
      # later still.
      set start [expr {abs($arrival - $mean)}]
      set best {}
      set best_offset [expr {$start - 10.0}]
      foreach candidate $candidates {
        lassign $candidate tap distance target
        if {$tap eq $old_input} {
          continue
        }
        $driver disconnect
        $driver connect $tap
        estimate_parasitics -placement
        set offset [expr {abs([clock_arrival $inst] - $mean)}]
        if {$offset < $best_offset} {
          set best $candidate
          set best_offset $offset
        }
      }
      $driver disconnect
      $driver connect $old_input
      if {$best eq ""} {
        estimate_parasitics -placement
        utl::info FLW 954 [format "Clock sinks: leaf %s (%.0f ps off the mean, port register %s) keeps its input: none of %d leaves within %.0f um is better" \
          $name [dict get $leaves $name offset] [$inst getName] [llength $candidates] $::clock_relevel_reach]
        dict set releveled $name 1
        continue
      }
      lassign $best new_input distance target
      $driver disconnect
      $driver connect $new_input
      estimate_parasitics -placement
      dict set releveled $name 1
      dict set touched $name 1
      dict set extra [$old_input getName] $old_input
      dict set extra [$new_input getName] $new_input
      utl::info FLW 954 [format "Clock sinks: leaf %s (port register %s %.0f ps off the mean) now fed from %s, at %s (%.1f um): %.0f ps off" \
        $name [$inst getName] $start [$new_input getName] $target $distance $best_offset]
    }
  }

  foreach sink $sinks {
    lassign $sink inst name arrival
    set leaf [dict get $leaves $name]
    if {![dict get $leaf ungated] || [dict exists $releveled $name]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set ix [expr {$ix / double($dbu)}]
    set iy [expr {$iy / double($dbu)}]
    lassign [dict get $leaf xy] lx ly
    set own [expr {abs($ix - $lx) + abs($iy - $ly)}]
    set port [dict exists $port_registers [$inst getName]]
    set off [expr {$port && abs($arrival - $mean) > $::clock_port_window}]
    if {$dry} {
      if {($port && abs($arrival - $mean) > 45.0) || $own > 50.0} {
        incr flagged
        utl::info FLW 959 [format "Clock sinks: %s on %s, %.1f um from its leaf buffer, %.0f ps from the mean%s" \
          [$inst getName] $name $own [expr {$arrival - $mean}] [expr {$port ? ", port register" : ""}]]
      }
      continue
    }
    if {$own <= $::clock_far_sink && !$off} {
      continue
    }
    set best {}
    set best_distance 1e18
    set window [expr {$off ? $::clock_leaf_window : $::clock_sink_window}]
    set reach [expr {$off ? $::clock_port_reach : min($::clock_near_leaf, $own)}]
    foreach target $targets {
      if {$target eq $name || [dict get $leaves $target count] >= $::clock_leaf_sinks
          || [dict get $leaves $target offset] > $window} {
        continue
      }
      lassign [dict get $leaves $target xy] tx ty
      set distance [expr {abs($ix - $tx) + abs($iy - $ty)}]
      if {$distance < $best_distance} {
        set best $target
        set best_distance $distance
      }
    }
    set tag [expr {$port ? ", port register" : ""}]
    if {$best ne "" && $best_distance < $reach} {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect [dict get $leaves $best net]
      dict set leaves $best count [expr {[dict get $leaves $best count] + 1}]
      dict set touched $name 1
      dict set touched $best 1
      incr moved
      utl::info FLW 955 [format "Clock sinks: %s from %s (%.1f um, %.0f ps%s) to %s (%.1f um)" [$inst getName] $name $own \
        $arrival $tag $best $best_distance]
    } elseif {$off} {
      utl::warn FLW 958 [format "Clock sinks: port register %s stays %.0f ps from the mean" [$inst getName] [expr {$arrival - $mean}]]
    }
  }
  utl::info FLW 956 [format "Clock sinks: %d port registers, mean register arrival %.1f ps, %d leaves can take sinks, %d sinks moved" \
    [dict size $port_registers] $mean [llength $targets] $moved]
  if {$dry} {
    return $flagged
  }
  set nets [dict values $extra]
  foreach name [dict keys $touched] {
    lappend nets [dict get $leaves $name net]
  }
  return $nets
}


# FAR SINK BUFFERS
# Sinks still more than ::clock_buffer_far from their leaf buffer after the
# moves above have no leaf near enough to take them: in the fourth full pass
# 40 such sinks, all but one of them spare flops 50 to 93 um from their leaf
# buffer, drove the clock pin slew at TT to 72.1 ps (60 allowed) on 24 pins.
# Each group of them within ::clock_buffer_group of its farthest member gets
# a buffer of its own at the group's centre, so that the group's pins are
# driven from a few microns. In the fifth pass those buffers hung on the
# leaf net, which then still ran out to them (leaf 209 spanned 132 um), and
# two spare flops beside the leaf buffer saw 74.0 ps at TT. Fed from the net
# above the leaf instead, the long wires loaded the upper tree: slew at the
# far buffers' inputs reached 421 ps at SS, their sinks came up to 225 ps
# after the mean, and hold repair left -95 ps. So each leaf with far sinks
# now also gets a trunk buffer beside its leaf buffer: the leaf net ends at
# that buffer's input a few microns away, and the trunk buffer alone drives
# the long wires to the group buffers. Far sinks are clocked about two buffer
# delays after the leaf's own; repair after the tree and after global
# routing sees that. Returns the nets that changed.
set ::clock_buffer_far 40.0
set ::clock_buffer_group 30.0
set ::clock_buffer_master BUFx4_ASAP7_75t_SL

proc clock_far_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 975 "$::clock_buffer_master not found."
  }
  # Far sinks by leaf net: register clock pins on ungated core_clk leaves.
  # Leaves behind a clock gate keep their sinks, since their registers are
  # on data paths that the clock would then move (merge and fill lines),
  # and their slew was within the limit in the fourth pass. Port registers
  # keep theirs too: behind a buffer of its own, u_slice_s0.out_from_store
  # was clocked 67 ps after the mean at global routing (55.5 allowed).
  set port_registers [clock_port_registers]
  set far [dict create]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [string match *reg_clk* [$net getName]] || [dict exists $port_registers [$inst getName]]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $drivers $name]} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]
            && [clock_ungated_core_clock $net]} {
          lassign [$iterm getAvgXY] found x y
          set driver [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
      dict set drivers $name $driver
    }
    set driver [dict get $drivers $name]
    if {$driver eq ""} {
      continue
    }
    lassign $driver lx ly
    lassign [$clock getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance > $::clock_buffer_far} {
      dict lappend far $name [list $clock $x $y $distance]
    }
  }

  set count 0
  set trunks 0
  set nets {}
  dict for {name sinks} $far {
    set net [$block findNet $name]
    lassign [dict get $drivers $name] lx ly

    # Trunk buffer beside the leaf buffer
    set trunk [odb::dbInst_create $block $master clkbuf_far_trunk_$trunks]
    set trunk_net [odb::dbNet_create $block clknet_far_trunk_$trunks]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $net
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation [expr {int($lx * $dbu)}] [expr {int($ly * $dbu)}]
    $trunk setPlacementStatus PLACED
    lappend nets $net $trunk_net
    incr trunks

    set sinks [lsort -real -decreasing -index 3 $sinks]
    while {[llength $sinks] > 0} {
      # The farthest sink left and every far sink within the group reach
      # of it form a group.
      lassign [lindex $sinks 0] seed sx sy
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink clock x y
        if {abs($x - $sx) + abs($y - $sy) <= $::clock_buffer_group} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        lassign $sink clock x y
        set cx [expr {$cx + $x / [llength $group]}]
        set cy [expr {$cy + $y / [llength $group]}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_far_$count]
      set out [odb::dbNet_create $block clknet_far_$count]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $trunk_net
      [$buffer findITerm Y] connect $out
      set names {}
      foreach sink $group {
        set clock [lindex $sink 0]
        $clock disconnect
        $clock connect $out
        lappend names [[$clock getInst] getName]
      }
      $buffer setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
      $buffer setPlacementStatus PLACED
      utl::info FLW 976 [format "Clock sinks: %s at (%.1f, %.1f) behind %s on %s drives %d far sinks, up to %.1f um from the leaf buffer: %s" \
        [$buffer getName] $cx $cy [$trunk getName] $name [llength $group] [lindex $group 0 3] [join [lrange $names 0 5] " "]]
      lappend nets $out
      incr count
    }
  }
  utl::info FLW 977 "Clock sinks: $count group buffers behind $trunks trunk buffers for sinks more than $::clock_buffer_far um from their leaf buffer"
  return $nets
}


# SIBLING LEAVES
# A register clock pin far from its leaf buffer moves to the nearest leaf
# that clocks it alike: a sibling, driven from the same net as its own leaf
# buffer (so behind the same clock gate), or for the ungated core clock any
# ungated leaf. The new leaf's buffer must be much nearer and clock its own
# sinks close to the sink's arrival. In the sixth full pass a gated leaf
# buffer of slice 1's fill lines stood 47 to 59 um from its 14 registers,
# with sibling buffers 9 to 21 um from them (61.5 ps at TT after routing,
# 60 allowed), and the port register u_slice_s0.out_from_store sat 98 um
# from its leaf buffer with an ungated leaf clocked 15 ps from it 39 um away
# (66.1 ps). Only sinks whose clock pin slew is min_slew or more move. With
# dry set, nothing changes. Returns the nets whose pins changed.
set ::clock_sibling_far 40.0
set ::clock_sibling_near 40.0
set ::clock_sibling_gain 15.0
set ::clock_sibling_window 20.0

proc clock_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Leaf: a net driven by a buffer whose loads include register clock pins.
# Its record: driver point, input net, register sinks, mean sink arrival.
proc clock_sibling_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver [clock_output_iterm $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        dict set leaves $name {}
        continue
      }
      set input [[[$driver getInst] findITerm A] getNet]
      dict set leaves $name [dict create net $net xy [clock_point $driver] input $input sinks {} sum 0.0]
    }
    if {[dict get $leaves $name] eq {}} {
      continue
    }
    set arrival [clock_arrival $inst]
    dict with leaves $name {
      lappend sinks [list $clock $arrival]
      set sum [expr {$sum + $arrival}]
    }
  }
  dict for {name leaf} $leaves {
    if {$leaf eq {}} {
      dict unset leaves $name
    }
  }
  return $leaves
}

proc clock_sibling_moves {dry min_slew} {
  set leaves [clock_sibling_leaves]
  set by_input [dict create]
  dict for {name leaf} $leaves {
    dict lappend by_input [[dict get $leaf input] getName] $name
  }
  set counts [dict create]
  set ungated {}
  dict for {name leaf} $leaves {
    dict set counts $name [llength [dict get $leaf sinks]]
    if {[clock_ungated_core_clock [dict get $leaf net]]} {
      lappend ungated $name
    }
  }
  set changed [dict create]
  set moved 0
  set kept 0
  dict for {name leaf} $leaves {
    lassign [dict get $leaf xy] lx ly
    foreach sink [dict get $leaf sinks] {
      lassign $sink clock arrival
      lassign [clock_point $clock] x y
      set own [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$own <= $::clock_sibling_far} {
        continue
      }
      set slew [get_property [get_pins "[[$clock getInst] getName]/CLK"] slew_max_rise]
      if {$slew < $min_slew} {
        continue
      }
      # Leaves that clock the sink alike: its leaf's siblings, and for a
      # leaf of the ungated core clock, every other such leaf.
      set candidates [dict get $by_input [[dict get $leaf input] getName]]
      if {[clock_ungated_core_clock [dict get $leaf net]]} {
        set candidates [concat $candidates $ungated]
      }
      set best {}
      set best_distance $::clock_sibling_near
      # The far sink groups' nets are two buffers below a leaf and move
      # with the corner unlike a leaf: a port register moved onto one after
      # the tree of the seventh pass's first try was clocked 71 ps after the
      # mean at global routing (55.5 allowed).
      foreach sibling [lsort -unique $candidates] {
        if {$sibling eq $name || [dict get $counts $sibling] >= $::clock_leaf_sinks
            || [string match clknet_far_* $sibling]} {
          continue
        }
        set other [dict get $leaves $sibling]
        set mean [expr {[dict get $other sum] / [llength [dict get $other sinks]]}]
        lassign [dict get $other xy] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance <= $best_distance && $distance <= $own - $::clock_sibling_gain
            && abs($mean - $arrival) <= $::clock_sibling_window} {
          set best $sibling
          set best_distance $distance
          set best_mean $mean
        }
      }
      set register [[$clock getInst] getName]
      if {$best eq ""} {
        incr kept
        utl::info FLW 1001 [format "Clock siblings: %s stays on %s, %.1f um from its leaf buffer, slew %.1f ps: no leaf within %.0f um clocks near %.0f ps" \
          $register $name $own $slew $::clock_sibling_near $arrival]
        continue
      }
      utl::info FLW 1002 [format "Clock siblings: %s from %s (%.1f um, slew %.1f ps, %.0f ps) to %s (%.1f um, its sinks at %.0f ps)" \
        $register $name $own $slew $arrival $best $best_distance $best_mean]
      incr moved
      if {!$dry} {
        $clock disconnect
        $clock connect [dict get $leaves $best net]
        dict set changed $name [dict get $leaf net]
        dict set changed $best [dict get $leaves $best net]
        dict incr counts $best
        dict incr counts $name -1
      }
    }
  }
  set ::clock_sibling_planned $moved
  utl::info FLW 1003 "Clock siblings: $moved sinks [expr {$dry ? {to move} : {moved}}] to a nearer leaf, $kept far sinks kept"
  return [dict values $changed]
}

# GATED LEAF BUFFERS
# The tree builder places the leaf buffers of a small gated tree on its own
# grid, and a leaf may end up beside its dummy load far from the registers
# that it clocks: in the run of record release_4 a merge line
# leaf drove its six registers from 42 to 53 um away, 69.0 ps at TT (60
# allowed), and neither a sibling leaf nor a far sink buffer may take them.
# Such a leaf buffer, with the dummy loads on its net, moves to the centre of
# its registers' box; legalization follows. Returns the nets that changed.
set ::clock_gated_far 40.0
set ::clock_gated_gain 15.0

proc clock_gated_leaf_moves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  dict for {name leaf} [clock_sibling_leaves] {
    set net [dict get $leaf net]
    if {[clock_ungated_core_clock $net]} {
      continue
    }
    lassign [dict get $leaf xy] lx ly
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    set own 0.0
    foreach sink [dict get $leaf sinks] {
      lassign [clock_point [lindex $sink 0]] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      set own [expr {max($own, abs($x - $lx) + abs($y - $ly))}]
    }
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set moved [expr {($x1 - $x0 + $y1 - $y0) / 2}]
    if {$own <= $::clock_gated_far || $moved > $own - $::clock_gated_gain} {
      continue
    }
    set driver [[clock_output_iterm $net] getInst]
    set loads [list $driver]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clkload* [$inst getName]]} {
        lappend loads $inst
      }
    }
    foreach inst $loads {
      $inst setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 1012 [format "Clock sinks: gated leaf %s moves from (%.1f, %.1f) to (%.1f, %.1f) with %d dummy loads: farthest register %.1f um before, %.1f um after" \
      [$driver getName] $lx $ly $cx $cy [expr {[llength $loads] - 1}] $own $moved]
    lappend nets $net [[$driver findITerm A] getNet]
  }
  utl::info FLW 1013 "Clock sinks: [expr {[llength $nets] / 2}] gated leaf buffers moved to their registers"
  return $nets
}
