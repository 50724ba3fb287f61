# REGISTERS
# Taps are found by register name. Yosys names each flop after its register
# (u_tracker.permit$_SDFF_PN1_), and the scan swap and the flow keep those
# names, while abc and the repair steps rename combinational nets. Every
# flop is an SDFH, whose only output QN is the inverse of the state, and
# synthesis feeds D with the next state itself.

# Register name without escapes and without the yosys cell suffix
proc a1_register_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# The one flop of a register bit, or an error
proc a1_flop {name} {
  if {![dict exists $::a1_flops $name]} {
    error "a1_rewire: no flop for register $name"
  }
  set insts [dict get $::a1_flops $name]
  if {[llength $insts] != 1} {
    error "a1_rewire: [llength $insts] flops for register $name"
  }
  return [lindex $insts 0]
}

proc a1_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "a1_rewire: [$inst getName] $pin is not connected"
  }
  return $net
}

# GEOMETRY
proc a1_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::a1_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::a1_dbu}]]
}

proc a1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc a1_net_point {net} {
  set driver [a1_driver $net]
  if {$driver eq "NULL"} {
    error "a1_rewire: net [$net getName] has no driver"
  }
  return [a1_centre [$driver getInst]]
}

# Nets that carry the same value as net, through the buffers that repair put
# on it. A tap then takes the copy nearest its spare.
proc a1_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies] && $index < 2000} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          || [string match spare_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
        lappend copies $output
      }
    }
  }
  return $copies
}

# Net ahead of the repair buffers that drive net, or net itself
proc a1_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [a1_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [a1_pin_net [$driver getInst] A]
  }
  error "a1_rewire: no source of net [$net getName] within 64 buffers"
}

proc a1_nearest_copy {net x y} {
  set best $net
  set best_distance 1e18
  foreach copy [a1_copies $net] {
    lassign [a1_net_point $copy] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# Clock port behind a spare flop, through clock buffers only
proc a1_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [a1_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SPARES
# A spare is free while its output has no net (a flop: while D is tied) and
# all its inputs sit on its cluster's tie net.
proc a1_free_spares {block} {
  set pool [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+)$} [$inst getName] - role] || $role eq "tie"} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {CLK SE SI QN}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        set free [expr {$free && $net eq "NULL"}]
      } elseif {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
        set free 0
      }
    }
    if {$role eq "flop" && [a1_clock_root $inst] ne "core_clk"} {
      set free 0
    }
    if {$free} {
      dict lappend pool $role $inst
    }
  }
  return $pool
}

# Free spare of a role nearest (x, y). A buffer on the way from one point to
# another also pays for the detour it makes.
proc a1_take_spare {role x y {from {}} {to {}}} {
  set best NULL
  set best_cost 1e18
  if {[dict exists $::a1_pool $role]} {
    foreach inst [dict get $::a1_pool $role] {
      lassign [a1_centre $inst] sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y)}]
      if {[llength $from] == 2} {
        lassign $from fx fy
        lassign $to tx ty
        set cost [expr {$cost + abs($sx - $fx) + abs($sy - $fy) + abs($tx - $sx) + abs($ty - $sy) \
          - abs($tx - $fx) - abs($ty - $fy)}]
      }
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
  }
  if {$best eq "NULL"} {
    error "a1_rewire: no free spare $role left"
  }
  dict set ::a1_pool $role [lsearch -all -inline -not -exact [dict get $::a1_pool $role] $best]
  return $best
}

# CONNECTIONS
# Spare gates are dont_touch, which odb enforces on every connect, so the
# flag is lifted for the move and put back after it.
proc a1_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::a1_changed [$old getName] $old
  }
  dict set ::a1_changed [$net getName] $net
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $keep
}

proc a1_new_net {name} {
  set net [odb::dbNet_create $::a1_block $name]
  if {$net eq "NULL"} {
    error "a1_rewire: cannot create net $name"
  }
  $net setSigType SIGNAL
  return $net
}

# Net that carries source's value to (x, y). A source more than ::a1_near
# um away is carried by spare buffers, the first beside the source and the
# others spaced along the way at most ::a1_reach um apart, since a long wire
# on an x1 output is slow and can break the slew limit.
proc a1_carry {change label source x y} {
  lassign [a1_net_point $source] sx sy
  set distance [expr {abs($x - $sx) + abs($y - $sy)}]
  if {$distance <= $::a1_near} {
    return $source
  }
  set buffers [expr {int(ceil($distance / $::a1_reach))}]
  set net $source
  set from [list $sx $sy]
  for {set step 0} {$step < $buffers} {incr step} {
    set bx [expr {$sx + ($x - $sx) * $step / double($buffers)}]
    set by [expr {$sy + ($y - $sy) * $step / double($buffers)}]
    set buffer [a1_take_spare buf $bx $by $from [list $x $y]]
    set from [a1_centre $buffer]
    a1_connect [$buffer findITerm A] $net
    set net [a1_new_net a1_${change}_${label}_[expr {$step + 1}]]
    a1_connect [$buffer findITerm Y] $net
    a1_log $change "$label/[expr {$step + 1}]" $buffer
  }
  return $net
}

proc a1_log {change name inst} {
  dict lappend ::a1_spares $change $inst
  puts [format "a1_rewire: %-7s %-14s %-20s %-20s at (%.1f, %.1f)" $change $name [$inst getName] \
    [[$inst getMaster] getName] {*}[a1_centre $inst]]
}

# Gates of one change, in order of their inputs. Each gate is {name role
# pins at ?output?}. pins maps a pin to {net NET} (that net itself), {tap
# NET} (the nearest buffered copy of NET), {far NET} (the same, for a net
# buffered all over the block, whose source does not steer the choice of
# spare) or {gate NAME} (an earlier gate's output). A pin left out stays on
# the tie net. The spare is the one nearest the mean of the points in at,
# or else of the gate's sources. output names the net that the gate drives,
# a new one by default. Returns gate name -> output net.
proc a1_build {change gates} {
  set outputs [dict create]
  set places [dict create]
  foreach gate $gates {
    lassign $gate name role pins at output
    set points $at
    if {[llength $points] == 0} {
      dict for {pin source} $pins {
        lassign $source kind value
        if {$kind eq "gate"} {
          lappend points [dict get $places $value]
        } elseif {$kind ne "far"} {
          lappend points [a1_net_point $value]
        }
      }
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $points]
    set spare [a1_take_spare $role [expr {$sx / $count}] [expr {$sy / $count}]]
    set place [a1_centre $spare]
    dict set places $name $place
    a1_log $change $name $spare

    # A source on several pins is carried once.
    set carried [dict create]
    dict for {pin source} $pins {
      if {![dict exists $carried $source]} {
        lassign $source kind value
        switch $kind {
          net { set net $value }
          tap - far { set net [a1_carry $change ${name}_$pin [a1_nearest_copy $value {*}$place] {*}$place] }
          gate { set net [a1_carry $change ${name}_$pin [dict get $outputs $value] {*}$place] }
        }
        dict set carried $source $net
      }
      a1_connect [$spare findITerm $pin] [dict get $carried $source]
    }
    if {$output eq ""} {
      set output [a1_new_net a1_${change}_$name]
    }
    a1_connect [$spare findITerm Y] $output
    dict set outputs $name $output
  }
  return $outputs
}

# Loads of a net that serve only the scan chain: SI pins, and buffers whose
# whole fan-out is such loads (hold buffers on a chain hop).
proc a1_scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set below [a1_scan_loads $output]
        set sinks 0
        foreach other [$output getITerms] {
          incr sinks [expr {![$other isOutputSignal]}]
        }
        if {$sinks > 0 && [llength $below] == $sinks} {
          lappend loads $iterm
        }
      }
    }
  }
  return $loads
}

# Both A1 changes on the loaded A0 database, on spare cells only: no cell
# is added, removed, moved or resized. Returns the dbNet of every net whose
# pins changed, the used spares' tie nets included, for the routing round.
# The spares used stay in ::a1_spares (change -> instances) and, when
# spares_file is given, are written there as "change instance master" lines.
proc a1_rewire {{spares_file ""}} {
  set ::a1_block [ord::get_db_block]
  set ::a1_dbu [$::a1_block getDbUnitsPerMicron]
  set ::a1_changed [dict create]
  set ::a1_spares [dict create]

  set ::a1_flops [dict create]
  foreach inst [$::a1_block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      dict lappend ::a1_flops [a1_register_name [$inst getName]] $inst
    }
  }
  set ::a1_pool [a1_free_spares $::a1_block]
  set ::a1_reach 140.0
  set ::a1_near 60.0
  foreach role {buf inv nand2 nor2 aoi22 mux flop} {
    if {![dict exists $::a1_pool $role]} {
      error "a1_rewire: no free spare $role"
    }
  }

  # ALLOCATION RESERVE
  # A spare flop holds the reserve, loaded from the next-state count like the
  # permit, and every load of the permit takes allocate_permit instead:
  #   !allocate_permit = !permit | (reserve & c_tc != 3)
  # The permit flop's QN moves to a net of its own, with its scan hop.
  set permit [a1_flop u_tracker.permit]
  set permit_loads [a1_pin_net $permit QN]
  foreach bit {0 1 2 3 4 5} {
    set free_n($bit) [a1_pin_net [a1_flop u_tracker.free_entries\[$bit\]] QN]
  }
  set install_n [a1_pin_net [a1_flop u_lookup.c_install] QN]
  set core_reset [a1_pin_net [a1_flop u_core_reset.last_n] QN]
  foreach bit {0 1} {
    set class_n($bit) [a1_pin_net [a1_flop u_lookup.c_tc\[$bit\]] QN]
  }
  set permit_n [a1_new_net a1_reserve_permit_n]
  set scan_hop [a1_scan_loads $permit_loads]
  a1_connect [$permit findITerm QN] $permit_n
  foreach iterm $scan_hop {
    a1_connect $iterm $permit_n
  }

  # The count's flops may sit far from the permit flop, on a later clock,
  # while the allocate decision comes late in the cycle. Both outcomes are
  # therefore decoded beside the count, reset folded in, from the count plus
  # the install without wrap:
  #   kept = !core_rst & count + install < 4
  #   taken = !core_rst & count + install < 5
  # The allocate selects one beside the source of the allocate event
  # register's D (!core_rst & allocate), where the reserve flop is taken.
  set at_count [list [a1_centre [a1_flop u_tracker.free_entries\[0\]]]]
  set allocate [a1_source [a1_pin_net [a1_flop u_tracker.ev_allocate] D]]
  set at_allocate [list [a1_net_point $allocate]]
  set flop [a1_take_spare flop {*}[lindex $at_allocate 0]]
  set reserve_n [a1_pin_net $flop QN]
  a1_log reserve flop $flop
  set reserve [a1_build reserve [list \
    [list high_n nand2 [dict create A [list tap $free_n(5)] B [list tap $free_n(4)]] {}] \
    [list high_live nor2 [dict create A [list gate high_n] B [list far $core_reset]] {}] \
    [list upper_n nand2 [dict create A [list gate high_live] B [list tap $free_n(3)]] {}] \
    [list install inv [dict create A [list tap $install_n]] $at_count] \
    [list low_n nand2 [dict create A [list tap $free_n(1)] B [list tap $free_n(0)]] {}] \
    [list low_clear nor2 [dict create A [list gate low_n] B [list gate install]] {}] \
    [list taken_n nor2 [dict create A [list tap $free_n(2)] B [list gate low_clear]] {}] \
    [list taken nor2 [dict create A [list gate upper_n] B [list gate taken_n]] {}] \
    [list low_three nor2 [dict create A [list tap $free_n(1)] B [list tap $free_n(0)]] {}] \
    [list kept_room nand2 [dict create A [list gate low_three] B [list gate install]] {}] \
    [list kept_n nand2 [dict create A [list tap $free_n(2)] B [list gate kept_room]] {}] \
    [list kept nor2 [dict create A [list gate upper_n] B [list gate kept_n]] {}] \
    [list allocate_n inv [dict create A [list tap $allocate]] $at_allocate] \
    [list next mux [dict create A1 [list tap $allocate] A2 [list gate taken] \
      B1 [list gate allocate_n] B2 [list gate kept]] $at_allocate]]]
  a1_connect [$flop findITerm D] [dict get $reserve next]

  # The reserve and the class meet the permit beside the permit flop, so
  # only registers feed the gate that drives the permit's loads.
  set at_permit [list [a1_centre $permit]]
  a1_build reserve [list \
    [list reserve inv [dict create A [list net $reserve_n]] $at_permit] \
    [list other_class mux [dict create A1 [list tap $class_n(1)] A2 [list tap $class_n(1)] \
      B1 [list tap $class_n(0)] B2 [list tap $class_n(0)]] {}] \
    [list refuse mux [dict create A1 [list net $permit_n] A2 [list net $permit_n] \
      B1 [list gate reserve] B2 [list gate other_class]] $at_permit $permit_loads]]

  # STICKY POISONED-FILL FLAG
  # A spare flop holds the flag, set by the poisoned-discard event register
  # and cleared by the core reset (QN of the reset synchronizer's last stage):
  #   D = !core_rst & (ev_poisoned_discarded | flag)
  # STATUS bit 16 joins the read hold register's bit 16, which exists in A0
  # because ID and the counters drive that bit:
  #   read_word[16] | (word_held == STATUS & flag)
  # The flag and its read logic sit beside the read hold register, so the
  # event is the one signal carried from the tracker.
  set event_n [a1_pin_net [a1_flop u_tracker.ev_poisoned_discarded] QN]
  set core_reset [a1_pin_net [a1_flop u_core_reset.last_n] QN]
  foreach bit {0 1 2 3 4 5} {
    set word_n($bit) [a1_pin_net [a1_flop u_regs.word_held\[$bit\]] QN]
  }
  set hold [a1_flop u_regs.read_hold\[16\]]
  set read_word [a1_pin_net $hold D]
  set hold_point [a1_centre $hold]

  set flop [a1_take_spare flop {*}$hold_point]
  set flag_n [a1_pin_net $flop QN]
  a1_log flag flag $flop
  set flag [a1_build flag [list \
    [list next aoi22 [dict create A1 [list far $core_reset] A2 [list far $core_reset] \
      B1 [list tap $event_n] B2 [list net $flag_n]] [list [a1_centre $flop]]] \
    [list word_32 nand2 [dict create A [list tap $word_n(2)] B [list tap $word_n(3)]] {}] \
    [list word_54 nand2 [dict create A [list tap $word_n(4)] B [list tap $word_n(5)]] {}] \
    [list upper nor2 [dict create A [list gate word_32] B [list gate word_54]] {}] \
    [list low_n mux [dict create A1 [list tap $word_n(1)] A2 [list tap $word_n(1)] \
      B1 [list net $flag_n] B2 [list net $flag_n]] {}] \
    [list lower nor2 [dict create A [list tap $word_n(0)] B [list gate low_n]] {}] \
    [list read mux [dict create A1 [list net $read_word] A2 [list net $read_word] \
      B1 [list gate upper] B2 [list gate lower]] [list $hold_point]]]]
  a1_connect [$flop findITerm D] [dict get $flag next]
  a1_connect [$hold findITerm D] [dict get $flag read]

  # REPORT
  set lines {}
  dict for {change insts} $::a1_spares {
    set gates 0
    foreach inst $insts {
      incr gates [expr {![string match *_flop [$inst getName]]}]
      lappend lines "$change [$inst getName] [[$inst getMaster] getName]"
    }
    puts "a1_rewire: $change uses $gates spare gates and [expr {[llength $insts] - $gates}] spare flops"
  }
  if {$spares_file ne ""} {
    set channel [open $spares_file w]
    puts $channel [join $lines \n]
    close $channel
  }
  set nets [dict values $::a1_changed]
  puts "a1_rewire: [llength $nets] nets changed: [lsort [dict keys $::a1_changed]]"
  return $nets
}
