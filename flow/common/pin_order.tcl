# Tile pin order file

# Read a pin order file. The result holds the rows in file order, each as
# {edge order layer name}, and a fault for every line that was not taken.
proc read_pin_order {path} {
  set rows {}
  set faults {}
  if {[catch {open $path r} handle]} {
    return [dict create rows {} faults [list "cannot open $path"]]
  }
  set names [dict create]
  set line_number 0
  set header_seen 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {!$header_seen} {
      set header_seen 1
      if {[regexp -all -inline {\S+} $line] ne {edge order layer name}} {
        lappend faults "line $line_number is no header of edge, order, layer and name"
      }
      continue
    }
    if {![regexp {^(north|south|west|east)\s+([1-9]\d*)\s+(\S+)\s+(\S+)$} $line -> edge order layer name]} {
      lappend faults "line $line_number cannot be read: $line"
      continue
    }
    if {[dict exists $names $name]} {
      lappend faults "line $line_number lists $name a second time"
      continue
    }
    dict set names $name $line_number
    lappend rows [list $edge $order $layer $name]
  }
  close $handle
  if {![llength $rows]} {
    lappend faults "no pins listed"
  }
  return [dict create rows $rows faults $faults]
}

# Sort the rows of each edge by their order. Each edge gets its names and
# layers in that order, and a fault wherever the numbers skip or repeat.
proc pin_order_edges {rows} {
  set edges [dict create]
  foreach edge {north south west east} {
    set names {}
    set layers {}
    set faults {}
    set expected 1
    foreach row [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $rows $edge]] {
      lassign $row - order layer name
      if {$order != $expected} {
        lappend faults "$edge edge has order $order where $expected was due"
        set expected $order
      }
      incr expected
      lappend names $name
      lappend layers $layer
    }
    dict set edges $edge [dict create names $names layers $layers faults $faults]
  }
  return $edges
}
