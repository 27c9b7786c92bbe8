# ==============================================================================
# check_lef.tcl
# Abstract LEF against the technology and the block's ports
# ==============================================================================

source [file join [file dirname [info script]] files.tcl]

set lef_file $::env(VIEWS_LEF)
set odb_file $::env(VIEWS_ODB)
set design   $::env(DESIGN_NAME)
need_file $lef_file
need_file $odb_file
need_file $::env(TECH_LEF)

# ------------------------------------------------------------------------------
# Abstract as the top reads it
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $lef_file

set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  error "$lef_file has no macro $design"
}

# The reader drops a shape on an unknown layer with a warning, so the layer
# names are taken from the text.
set top_number [[$tech findLayer M7] getNumber]
set stream [open $lef_file]
set text [read $stream]
set layer_names {}
foreach {line name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $text] {
  lappend layer_names $name
}
close $stream
set layer_names [lsort -unique $layer_names]
if { [regexp {\mVIA9Pad_ROUTER\M} $text] } {
  error "$lef_file carries the router's stand-in via VIA9Pad_ROUTER"
}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    error "$lef_file names layer $name, which the technology does not have"
  }
  if { [$layer getNumber] > $top_number } {
    error "$lef_file has shapes on $name, above M7"
  }
}
puts "layers: $layer_names"

# ------------------------------------------------------------------------------
# Pins against the database ports
# ------------------------------------------------------------------------------

set design_db [odb::dbDatabase_create]
odb::read_db $design_db $odb_file
set block [[$design_db getChip] getBlock]

set die [$block getDieArea]
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  error "macro size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
}

# A pin is matched by direction, use and the layers of its shapes
proc pin_layers { pins method } {
  set layers {}
  foreach pin $pins {
    foreach box [$pin $method] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [pin_layers [$bterm getBPins] getBoxes]]
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [pin_layers [$mterm getMPins] getGeometry]]
}
set mismatches 0
dict for {name port} $ports {
  if { ![dict exists $pins $name] } {
    puts "port $name has no pin"
    incr mismatches
  } elseif { [dict get $pins $name] ne $port } {
    puts "pin $name is [dict get $pins $name], port is $port"
    incr mismatches
  }
}
foreach name [dict keys $pins] {
  if { ![dict exists $ports $name] } {
    puts "pin $name has no port"
    incr mismatches
  }
}
if { $mismatches > 0 } {
  error "$mismatches pin mismatches between $lef_file and $odb_file"
}
set signal_pins 0
dict for {name pin} $pins {
  if { [lindex $pin 1] eq "SIGNAL" } {
    incr signal_pins
    if { [lindex $pin 2] ne "M5" } {
      error "signal pin $name is on [lindex $pin 2], not M5"
    }
  }
}
puts "[dict size $pins] pins match the [dict size $ports] ports, $signal_pins signal pins all on M5"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The chip grid feeds the block on M7 at the north and south edges only
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { $layer ne "M7" } {
        error "$name has a pin shape on $layer"
      }
      if { [$box yMin] == 0 } {
        dict incr edges south
      } elseif { [$box yMax] == [$master getHeight] } {
        dict incr edges north
      } else {
        error "$name has a pin shape away from the north and south edges"
      }
    }
  }
  if { ![dict exists $edges north] || ![dict exists $edges south] } {
    error "$name is not pinned on both the north and the south edge"
  }
  puts "$name: [dict get $edges north] shapes north, [dict get $edges south] south, all on M7"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Every routing layer up to M7 is blocked over the whole outline, so the top
# has no route across the block.
set covered {}
foreach box [$master getObstructions] {
  if { [$box xMin] <= 0 && [$box yMin] <= 0 &&
       [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight] } {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel] &&
       [$layer getName] ni $covered } {
    error "[$layer getName] has no obstruction over the whole outline"
  }
}
puts "obstructions over the whole outline on [join [lsort -unique $covered] {, }]"

# ------------------------------------------------------------------------------
# Router via
# ------------------------------------------------------------------------------

# The database keeps the detailed router's stand-in via on V9, which no view
# may carry. The text was searched above.
if { [[$design_db getTech] findVia VIA9Pad_ROUTER] ne "NULL" } {
  puts "VIA9Pad_ROUTER is defined in $odb_file and absent from $lef_file"
}

puts "LEF check passed: $lef_file"
