# WIRES AS LISTS
# A net's wiring as a list of the database's wire codes, which another
# session of the same design can encode again. Junction numbers refer to
# the points and vias of the same list.
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set code [$decoder next]
    switch $code {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      }
      4 {
        lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        lappend ops [list rect {*}[$decoder getRect]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      12 {
        return $ops
      }
      default {
        error "wire code $code of [[$wire getNet] getName] is not carried over"
      }
    }
  }
}

# Encodes one or more lists into a wire, replacing what it held. Each list
# keeps its own junction numbers.
proc encode_ops {wire args} {
  set block [$wire getBlock]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach ops $args {
    set ids [dict create]
    foreach op $ops {
      switch [lindex $op 0] {
        path {
          lassign $op kind layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        junction {
          lassign $op kind id type
          $encoder newPath [dict get $ids $id] $type
        }
        point {
          lassign $op kind x y id
          dict set ids $id [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $op kind x y ext id
          dict set ids $id [$encoder addPoint $x $y $ext]
        }
        via {
          lassign $op kind name id
          set via [$block findVia $name]
          if {$via eq "NULL"} {
            error "via $name is not in the block"
          }
          dict set ids $id [$encoder addVia $via]
        }
        tech_via {
          lassign $op kind name id
          dict set ids $id [$encoder addTechVia [$tech findVia $name]]
        }
        rect {
          $encoder addRect {*}[lrange $op 1 4]
        }
        iterm {
          lassign $op kind inst pin
          $encoder addITerm [[$block findInst $inst] findITerm $pin]
        }
        bterm {
          $encoder addBTerm [$block findBTerm [lindex $op 1]]
        }
      }
    }
  }
  $encoder end
}

proc shape_count {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr count
  }
  return $count
}
