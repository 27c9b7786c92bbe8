# ==============================================================================
# files.tcl
# Input and output file checks for the view scripts
# ==============================================================================

proc need_file { path } {
  if { ![file isfile $path] || ![file readable $path] } {
    error "missing input file $path"
  }
}

proc written_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "$path was not written"
  }
  puts "wrote $path ([file size $path] bytes)"
}

# A cell without a Liberty model would drop out of a timing model unseen,
# so every cell in use other than the physical-only ones must have one
proc need_models { block corner } {
  set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP* COVER* RING PAD_SPACER}
  set modelled [dict create]
  set missing  [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $modelled $name] } {
      set needed 1
      foreach pattern $physical_types {
        if { [string match $pattern [$master getType]] } {
          set needed 0
          break
        }
      }
      dict set modelled $name [expr {!$needed || [llength [get_lib_cells -quiet */$name]] > 0}]
    }
    if { ![dict get $modelled $name] } {
      dict incr missing $name
    }
  }
  if { [dict size $missing] > 0 } {
    error "[tcl::mathop::+ {*}[dict values $missing]] cells of [dict size $missing] masters have\
      no Liberty model at $corner, such as [join [lrange [lsort [dict keys $missing]] 0 4] {, }]"
  }
}
