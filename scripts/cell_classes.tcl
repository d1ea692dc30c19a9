# Fabric cells by class

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl

# inputs
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set final_path [env_or FABRIC_DB build/xbar_fabric/5_finish.odb]
set stage_folder [file dirname $final_path]
set stage_paths [env_or FABRIC_STAGES [lmap stage {1_floorplan 2_place 3_cts 4_route} {file join $stage_folder $stage.odb}]]
set tile_lef [env_or TILE_LEF build/xbar_tile/views/xbar_tile.lef]
set out [env_or CELL_CLASSES_OUT build/xbar_fabric/reports/cell_classes.txt]
puts "cell_classes: fabric $final_path, earlier stages [lmap path $stage_paths {file tail $path}]"

# Stage name of a database file, such as cts for 3_cts.odb
proc stage_name {path} {
  if {![regexp {^\d+_([a-z]+)} [file tail $path] -> name]} {
    error "cell_classes: cannot tell the stage of $path"
  }
  return $name
}

# Read a database and return its block.
# A database of another schema is read from the DEF that its stage wrote
# beside it, because OpenROAD refuses the router's newer .odb files.
proc load_block {path} {
  global tech_lef cell_lefs tile_lef
  if {![file exists $path]} {
    error "cell_classes: $path does not exist"
  }
  if {[file extension $path] eq ".odb"} {
    set db [odb::dbDatabase_create]
    if {![catch {odb::read_db $db $path} message]} {
      return [[$db getChip] getBlock]
    }
    odb::dbDatabase_destroy $db
    set def [file rootname $path].def
    if {![string match *schema* $message] || ![file exists $def]} {
      error "cell_classes: cannot read $path: $message"
    }
    puts "cell_classes: [file tail $path] has another schema ($message), reading [file tail $def]"
    set path $def
  }
  set db [odb::dbDatabase_create]
  foreach lef [concat [list $tech_lef] $cell_lefs [list $tile_lef]] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL" || $chip eq ""} {
    error "cell_classes: cannot read $path"
  }
  return [$chip getBlock]
}

# instance names of the earlier stages, in the order of the flow
set stages {}
set ordered [lsort -integer -index 0 [lmap path $stage_paths {list [scan [file tail $path] %d] $path}]]
foreach path [lmap entry $ordered {lindex $entry 1}] {
  set stage [stage_name $path]
  set block [load_block $path]
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set present($stage) $names
  lappend stages $stage
  puts "cell_classes: $stage has [dict size $names] instances"
  odb::dbDatabase_destroy [[$block getChip] getDb]
}
set final_stage [stage_name $final_path]
if {$final_stage in $stages} {
  error "cell_classes: $final_stage is listed among the earlier stages"
}

# Stage that added an instance: the first of the unbroken run of stages
# that holds its name up to the final one. A name that a stage dropped and
# a later one made again counts as the later one's.
proc added_at {name} {
  global stages present final_stage
  set added $final_stage
  foreach stage [lreverse $stages] {
    if {![dict exists $present($stage) $name]} {
      break
    }
    set added $stage
  }
  return $added
}

# classes
# Each row is a key, a label, a name pattern and the stages that may add
# such a cell. Rows with a stage list of several entries are counted per
# stage. The flow's own names come first, then the tools' names, and the
# cells of synthesis last.
set rows {
  tap          {taps and end caps}           {^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)}                          {floorplan}
  fill         {fill and decap}              {^FILLER_}                                                   {finish}
  corridor     {corridor buffers}            {^broadcast_\d+_buffer$}                                     {place}
  far          {far buffers}                 {^broadcast_\d+(_down)?_far_buffer$}                         {place}
  relay        {relay buffers}               {^broadcast_\d+(_down)?_relay_far_buffer$}                   {place}
  end          {end buffers}                 {^broadcast_\d+_end_buffer$}                                 {place}
  port_input   {port buffers, inputs}        {^input\d+$}                                                 {place}
  port_output  {port buffers, outputs}       {^output\d+$}                                                {place}
  lockup       {scan lockup latches}         {^scan_lockup_\d+$}                                          {place}
  clock_htree  {clock trunk and H-tree}      {^clock_(trunk_(top|middle|centre)|branch_(north|south)|tap_\d+)$} {cts}
  clock_offset {clock offset buffers}        {^clock_(offset(_tile_)?|balance|tile_delay|skid_loop)\d*$}                   {cts}
  clock_tree   {clock tree cells}            {^clk(buf|inv|load|gate)_}                                   {cts}
  hold         {hold cells}                  {^(hold(_eco)?|[a-z_]+_eco_hold)\d+$}                             {cts route eco}
  repair       {repair buffers}              {^(load_slew|max_length|max_cap|fanout|rebuffer|split|wire|clone|gate_clone)\d+$} {place cts route eco}
  eco_logic    {functional ECO logic}        {^[a-z_]+_eco_cell\d+$}                                      {eco}
}
set physical_masters {
  tap  {^TAPCELL_}
  fill {^(FILLER|DECAP)}
}

# Class and stage of one instance; logic is what synthesis wrote, so it
# must stand in the floorplan under its own name.
proc classify {inst} {
  global rows physical_masters tie_low_cell tie_high_cell
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [list tile floorplan]
  }
  set stage [added_at $name]
  foreach {key label pattern allowed} $rows {
    if {![regexp $pattern $name]} {
      continue
    }
    if {$stage ni $allowed} {
      return [list unattributed $stage "$label added at $stage"]
    }
    if {[dict exists $physical_masters $key] && ![regexp [dict get $physical_masters $key] $master]} {
      return [list unattributed $stage "$label name on $master"]
    }
    return [list $key $stage]
  }
  if {$master in [list $tie_low_cell $tie_high_cell] || [regexp {^TIE(HI|LO)} $master]} {
    return [list tie $stage]
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return [list unattributed $stage "$master under the name of no step"]
  }
  if {$stage eq "eco" && [regexp {^SDFH} $master]} {
    return [list eco_register $stage]
  }
  if {$stage ne "floorplan"} {
    return [list unattributed $stage "added at $stage under the name of no step"]
  }
  if {[regexp {^ICG} $master]} {
    return [list clock_gate $stage]
  }
  return [list logic $stage]
}

# classify the final database
set block [load_block $final_path]
set dbu [$block getDefUnits]
set count [dict create]
set area [dict create]
set delay_cells [dict create]
set masters [dict create]
set strays {}
set total 0
set placed 0
foreach inst [$block getInsts] {
  incr total
  if {[$inst isPlaced]} {
    incr placed
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_area($master_name)]} {
    set master_area($master_name) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set verdict [classify $inst]
  lassign $verdict class stage
  if {$class eq "unattributed"} {
    lappend strays "[$inst getName] ($master_name, [lindex $verdict 2])"
  }
  if {$class in {hold repair unattributed}} {
    set key [list $class $stage]
  } else {
    set key [list $class]
  }
  dict incr count $key
  dict set area $key [expr {[dict exists $area $key] ? [dict get $area $key] + $master_area($master_name) : $master_area($master_name)}]
  if {[string match HB* $master_name]} {
    dict incr delay_cells $key
  }
  dict incr masters [list $key [regsub {_ASAP7_75t_} $master_name { }]]
}
puts "cell_classes: [file tail $final_path] has $total instances, $placed placed"

# Cells of one class, 0 where it has none
proc counted {key} {
  global count
  return [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
}

# Area of one class in um2, 0 where it has none
proc summed {key} {
  global area
  return [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
}

# table
# Classes with stage rows list every stage that may add them, so that an
# empty one shows as 0.
set table {}
proc table_row {label stage key} {
  global count area delay_cells table
  set cells [counted $key]
  set sum [summed $key]
  set delays [expr {[dict exists $delay_cells $key] ? [dict get $delay_cells $key] : 0}]
  lappend table [format {%-28s %-10s %8d %12.2f %8d} $label $stage $cells $sum $delays]
  return [list $cells $sum]
}
lappend table [format {%-28s %-10s %8s %12s %8s} class {added at} cells {area um2} {on HB}]
set fabric_cells 0
set fabric_area 0.0
set listed_keys {}
# A functional ECO adds its own stage, whose rows show only where it ran
set eco_stage [expr {"eco" in $stages ? {eco} : {}}]
foreach {key label stage_list} [list \
    tap {taps and end caps} floorplan \
    tie {tie cells} floorplan \
    fill {fill and decap} finish \
    corridor {corridor buffers} place \
    far {far buffers} place \
    relay {relay buffers} place \
    end {end buffers} place \
    port_input {port buffers, inputs} place \
    port_output {port buffers, outputs} place \
    clock_htree {clock trunk and H-tree} cts \
    clock_tree {clock tree cells} cts \
    clock_offset {clock offset buffers} cts \
    clock_gate {clock gates} floorplan \
    repair {repair buffers} [concat {place cts route} $eco_stage] \
    hold {hold cells} [concat {cts route} $eco_stage] \
    lockup {scan lockup latches} place \
    logic {logic} floorplan \
    {*}[expr {[llength $eco_stage] ? {eco_register {ECO registers} eco eco_logic {ECO logic} eco} : {}}]] {
  foreach stage $stage_list {
    set row_key [expr {[llength $stage_list] > 1 ? [list $key $stage] : [list $key]}]
    lassign [table_row $label $stage $row_key] cells sum
    incr fabric_cells $cells
    set fabric_area [expr {$fabric_area + $sum}]
    lappend listed_keys $row_key
  }
}
set stray_cells 0
dict for {key cells} $count {
  if {[lindex $key 0] eq "unattributed"} {
    lassign [table_row unattributed [lindex $key 1] $key] cells sum
    incr stray_cells $cells
    incr fabric_cells $cells
    set fabric_area [expr {$fabric_area + $sum}]
    lappend listed_keys $key
  }
}
lappend table [format {%-28s %-10s %8d %12.2f} {fabric cells} {} $fabric_cells $fabric_area]
set working_cells [expr {$fabric_cells - [counted tap] - [counted fill]}]
set working_area [expr {$fabric_area - [summed tap] - [summed fill]}]
lappend table [format {%-28s %-10s %8d %12.2f} {  without taps and fill} {} $working_cells $working_area]
lassign [table_row {tile instances} floorplan tile] tile_cells tile_area
lappend listed_keys tile
set classified [expr {$fabric_cells + $tile_cells}]
lappend table [format {%-28s %-10s %8d} {all instances} {} $classified]
lappend table "" "on HB: cells of the class that stand on a hold delay cell (HB*)"

# masters of each class
lappend table "" "masters by class"
foreach key $listed_keys {
  set mix {}
  dict for {entry cells} $masters {
    if {[lindex $entry 0] eq $key} {
      lappend mix [list [lindex $entry 1] $cells]
    }
  }
  if {![llength $mix]} {
    continue
  }
  set mix [lsort -integer -decreasing -index 1 $mix]
  set shown [lmap entry [lrange $mix 0 5] {format "%s %d" [lindex $entry 0] [lindex $entry 1]}]
  if {[llength $mix] > 6} {
    lappend shown "and [expr {[llength $mix] - 6}] more"
  }
  lappend table "  [join $key { at }]: [join $shown {, }]"
}

# checks
set faults {}
foreach key [dict keys $count] {
  if {$key ni $listed_keys} {
    lappend faults "class $key has no row"
  }
}
if {$stray_cells} {
  lappend faults "$stray_cells cells fall in no class, such as [join [lrange $strays 0 4] {; }]"
}
if {$classified != $placed || $placed != $total} {
  lappend faults "classes hold $classified cells, the database $total instances of which $placed placed"
}
if {![counted logic] || ![counted tap]} {
  lappend faults "no logic or no taps, so this is not a fabric layout"
}
if {$tile_cells != 8} {
  lappend faults "$tile_cells tile instances, not 8"
}

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "# Cells of [file tail $final_path] by class and by the stage that added them"
foreach line $table {
  puts $handle $line
}
foreach fault $faults {
  puts $handle "FAIL: $fault"
}
if {![llength $faults]} {
  puts $handle "PASS: every one of $placed placed instances falls in exactly one class"
}
close $handle
foreach line $table {
  puts "cell_classes: $line"
}
puts "cell_classes: wrote $out"
if {[llength $faults]} {
  foreach fault $faults {
    puts "cell_classes: FAIL, $fault"
  }
  exit 1
}
puts "cell_classes: PASS, every one of $placed placed instances falls in exactly one class"
