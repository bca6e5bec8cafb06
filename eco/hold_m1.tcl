# Holding M1 through a change's detailed route: V1 blockages over the M1
# shapes of the pins around the change, each with an opening at the via that
# the base layout gave the pin. Sourced by both layout changes after their
# via snapshot (vias_before) is taken; it uses their procs pin_via, pin_on_m2,
# pin_name and subtract_box.

# The V1 vias of each net in the start layout
set via_points [dict create]
dict for {point names} $vias_before {
  foreach name $names {
    dict lappend via_points $name $point
  }
}

# Every via of the pin's net whose M1 landing (18 by 22 nm) overlaps one of
# the pin's M1 shapes
proc pin_vias {iterm} {
  set name [[$iterm getNet] getName]
  set points {}
  if {[dict exists $::via_points $name]} {
    foreach point [dict get $::via_points $name] {
      lassign $point x y
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {$layer eq $::m1 && $x + 9 > [$box xMin] && $x - 9 < [$box xMax]
            && $y + 11 > [$box yMin] && $y - 11 < [$box yMax]} {
          lappend points $point
          break
        }
      }
    }
  }
  return $points
}

# Pins to hold, read before any pin moves, as {iterm {via points}}: every pin
# of the touched nets, and every other pin of a cell within reach of their
# cells' span, since the detailed router reroutes nets beside the change too
# and would move their vias. A pin with its own M2 shape keeps only the V1
# vias it had (usually none), so the router reaches it on M2 again.
proc hold_windows {touched reach_um} {
  set reach [expr {round($reach_um * $::dbu)}]
  set windows {}
  set held [dict create]
  set boxes {}
  dict for {name net} $touched {
    set span {}
    foreach iterm [$net getITerms] {
      if {[pin_on_m2 $iterm]} {
        lappend windows [list $iterm [pin_vias $iterm]]
      } else {
        lappend windows [list $iterm [list [pin_via $iterm]]]
      }
      dict set held [pin_name $iterm] 1
      set box [[$iterm getInst] getBBox]
      if {$span eq ""} {
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $span x0 y0 x1 y1
      set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    lassign $span x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  set neighbours 0
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach span $boxes {
      lassign $span x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $held [pin_name $iterm]]} {
        continue
      }
      lappend windows [list $iterm [pin_vias $iterm]]
      dict set held [pin_name $iterm] 1
      incr neighbours
    }
  }
  puts "eco: [llength $windows] pins held, $neighbours of them on cells within $reach_um um of the change"
  return $windows
}

# V1 blockages over the held pins' M1 shapes, each less a 54 nm opening at
# every via the pin had
proc hold_blockages {windows} {
  set half 27
  set v1 [$::tech findLayer V1]
  set blockages {}
  foreach entry $windows {
    lassign $entry iterm points
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer ne $::m1} {
        continue
      }
      set rects [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      foreach point $points {
        lassign $point x y
        set open [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        set rects [concat {*}[lmap rect $rects {subtract_box $rect $open}]]
      }
      foreach rect $rects {
        lappend blockages [odb::dbObstruction_create $::block $v1 {*}$rect]
      }
    }
  }
  puts "eco: [llength $windows] pins held by [llength $blockages] V1 blockages"
  return $blockages
}
