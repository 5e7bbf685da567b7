# Via stacks from the followpin rails up to the M5 straps where the grid generator left them out, as a scripted
# ECO on the routed database.
#
# pdngen places no connection inside a macro's halo, and a halo that starts on a rail leaves that rail without its
# via stacks: the rows stop a halo short of each macro (cut_rows), so the rail on the edge of the last row lies on
# the halo's boundary. In the ninth pass the VSS rail at y = 224.64 um, under the north write-buffer banks, had no
# stack to the M5 straps from x = 65 to 143 um and was fed along M1 and M2 from its ends alone: sign-off read 18.8 mV
# (2.69%) in its middle, against 3.1 mV on the rail below it. Of the 26,359 VSS and 26,557 VDD crossings of a rail
# and a strap, 40 and 287 had no stack, all on a halo's edge, and every one of them had a signal wire within 0.05 um
# of where the stack goes, since the router had used the track beside the bare rail.
#
# connect_halo_rails NETS CLEARANCE_UM places a stack, copied from one that the generator placed, on every such
# crossing outside the macros, and returns the signal nets with a wire within the clearance of its shapes on M2 to
# M4, whose wires the caller takes off and routes again. A crossing where a clock net's wire lies is left out and
# listed, since the clock nets keep their routes.

proc rail_via_name {box} {
  set tech_via [$box getTechVia]
  if {$tech_via ne "NULL"} {
    return [$tech_via getName]
  }
  return [[$box getBlockVia] getName]
}

# Cut layer of a supply via by its name: VIA23_1_3_36_36 and via2_3_... are both 23
proc rail_via_cut {name} {
  if {![regexp -nocase {^via(\d)_?(\d)} $name -> bottom top]} {
    error "rail vias: no cut layer in the via name $name"
  }
  return $bottom$top
}

# A supply via of the same cut layer within the clearance of one of the stack's vias at cx cy (the grid generator's
# stacks that join the macros' M4 pins to the straps lie beside some of these crossings)
proc rail_stack_meets_via {supply_vias bucket shapes cx cy gap} {
  foreach shape $shapes {
    lassign $shape box dx dy
    if {![$box isVia]} {
      continue
    }
    set cut [rail_via_cut [rail_via_name $box]]
    set half_x [expr {[$box getDX] / 2 + $gap}]
    set half_y [expr {[$box getDY] / 2 + $gap}]
    set x0 [expr {$cx + $dx - $half_x}]
    set y0 [expr {$cy + $dy - $half_y}]
    set x1 [expr {$cx + $dx + $half_x}]
    set y1 [expr {$cy + $dy + $half_y}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $supply_vias "$cut $bx $by"]} {
          continue
        }
        foreach other [dict get $supply_vias "$cut $bx $by"] {
          lassign $other ox0 oy0 ox1 oy1
          if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc connect_halo_rails {nets clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($clearance * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Crossings of each net's M2 rails and M5 straps without a stack, and a stack that the generator placed; the
  # supply vias of the nets by cut layer, in buckets of 2 um
  set bucket [expr {2 * $dbu}]
  set supply_vias [dict create]
  set candidates {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "rail vias: no net $name"
    }
    set rails {}
    set straps {}
    set stacked [dict create]
    set others {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via_name [rail_via_name $box]
          if {[string match VIA45* $via_name]} {
            dict set stacked "$cx $cy" 1
          }
          lappend others [list $box $swire $cx $cy]
          set cut [rail_via_cut $via_name]
          if {$cut ni {23 34 45}} {
            continue
          }
          for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
              dict lappend supply_vias "$cut $bx $by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$layer eq "M5" && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend others [list $box $swire $cx $cy]
        }
      }
    }
    set template {}
    set missing {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set cx [expr {($sx0 + $sx1) / 2}]
      foreach rail $rails {
        lassign $rail rx0 ry0 rx1 ry1
        if {$cx < $rx0 || $cx > $rx1 || $ry0 < $sy0 || $ry1 > $sy1} {
          continue
        }
        set cy [expr {($ry0 + $ry1) / 2}]
        if {[dict exists $stacked "$cx $cy"]} {
          if {$template eq ""} {
            set template [list $cx $cy]
          }
        } else {
          lappend missing [list $cx $cy]
        }
      }
    }
    if {$template eq ""} {
      error "rail vias: $name has no stack to copy"
    }
    # The template: every shape of the net centred within 0.2 by 0.05 um of a placed stack's crossing, apart from
    # the rail and the strap
    lassign $template tx ty
    set shapes {}
    set swire ""
    foreach item $others {
      lassign $item box owner cx cy
      if {abs($cx - $tx) <= 0.2 * $dbu && abs($cy - $ty) <= 0.05 * $dbu} {
        lappend shapes [list $box [expr {$cx - $tx}] [expr {$cy - $ty}]]
        set swire $owner
      }
    }
    set names [lsort [lmap shape $shapes {
      set box [lindex $shape 0]
      expr {[$box isVia] ? [rail_via_name $box] : [[$box getTechLayer] getName]}
    }]]
    puts "rail vias: $name, [llength $missing] crossings without a stack; stack copied from ([expr {$tx / double($dbu)}],\
      [expr {$ty / double($dbu)}]): $names"
    foreach crossing $missing {
      lassign $crossing cx cy
      set inside 0
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$cx > $mx0 && $cx < $mx1 && $cy > $my0 && $cy < $my1} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend candidates [list $name $swire $cx $cy $shapes]
      }
    }
  }

  # A crossing beside a supply via of the same cut layer is left out: on the ninth pass's database, sign-off's deck
  # found V2.S.1 and V4.S.1 (43 markers of each in the fifth of the die that it ran on) at VDD stacks so placed beside
  # the queue macros (x = 402.25 um)
  set kept {}
  foreach candidate $candidates {
    lassign $candidate name swire cx cy shapes
    if {[rail_stack_meets_via $supply_vias $bucket $shapes $cx $cy $gap]} {
      puts "rail vias: $name at ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) left out, a supply via\
        within [format %.3f $clearance] um"
    } else {
      lappend kept $candidate
    }
  }
  set beside_vias [expr {[llength $candidates] - [llength $kept]}]
  set candidates $kept

  # Each candidate's keep-out on M2 to M4: the stack's shapes on those layers (a via on its two metals), grown by
  # the clearance
  # (kept in buckets of 2 um, so that each wire is compared with the candidates near it alone)
  set keep [dict create]
  set index 0
  foreach candidate $candidates {
    lassign $candidate name swire cx cy shapes
    foreach shape $shapes {
      lassign $shape box dx dy
      set half_x [expr {[$box getDX] / 2 + $gap}]
      set half_y [expr {[$box getDY] / 2 + $gap}]
      set area [list $index [expr {$cx + $dx - $half_x}] [expr {$cy + $dy - $half_y}] \
        [expr {$cx + $dx + $half_x}] [expr {$cy + $dy + $half_y}]]
      for {set bx [expr {[lindex $area 1] / $bucket}]} {$bx <= [lindex $area 3] / $bucket} {incr bx} {
        for {set by [expr {[lindex $area 2] / $bucket}]} {$by <= [lindex $area 4] / $bucket} {incr by} {
          dict lappend keep "$bx $by" $area
        }
      }
    }
    incr index
  }

  # Signal and clock wires on M2 to M4 (a via's shape counts on the layer that the decoder names and the next)
  set layers {M2 M3 M4}
  set blocked [dict create]
  if {[llength $candidates] > 0} {
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set touched [expr {$layer in $layers || $layer eq "M1"}]
          } else {
            set touched [expr {$layer in $layers}]
          }
          if {!$touched} {
            continue
          }
          set x0 [$shape xMin]
          set y0 [$shape yMin]
          set x1 [$shape xMax]
          set y1 [$shape yMax]
          for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
              if {![dict exists $keep "$bx $by"]} {
                continue
              }
              foreach area [dict get $keep "$bx $by"] {
                lassign $area index ax0 ay0 ax1 ay1
                if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
                  set net_name [$net getName]
                  if {![dict exists $blocked $index] || $net_name ni [dict get $blocked $index]} {
                    dict lappend blocked $index $net_name
                  }
                }
              }
            }
          }
        }
      }
    }
  }

  # The stacks
  set added 0
  set left_out 0
  set reroute [dict create]
  set index 0
  foreach candidate $candidates {
    lassign $candidate name swire cx cy shapes
    set where "([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])"
    set nets_here [expr {[dict exists $blocked $index] ? [dict get $blocked $index] : {}}]
    set clock_nets [lmap net_name $nets_here {
      expr {[[$block findNet $net_name] getSigType] eq "CLOCK" ? $net_name : [continue]}
    }]
    if {[llength $clock_nets]} {
      puts "rail vias: $name at $where left out, clock net [lindex $clock_nets 0] within [format %.3f $clearance] um"
      incr left_out
    } else {
      foreach shape $shapes {
        lassign $shape box dx dy
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          odb::dbSBox_create $swire $via [expr {$cx + $dx}] [expr {$cy + $dy}] $type
        } else {
          set half_x [expr {[$box getDX] / 2}]
          set half_y [expr {[$box getDY] / 2}]
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$cx + $dx - $half_x}] [expr {$cy + $dy - $half_y}] \
            [expr {$cx + $dx + $half_x}] [expr {$cy + $dy + $half_y}] $type
        }
      }
      foreach net_name $nets_here {
        dict set reroute $net_name 1
      }
      incr added
    }
    incr index
  }
  puts "rail vias: [expr {[llength $candidates] + $beside_vias}] crossings outside the macros without a stack,\
    $added stacks added, $beside_vias left out beside supply vias and $left_out beside clock nets,\
    [dict size $reroute] signal nets to route again"
  return [dict keys $reroute]
}
