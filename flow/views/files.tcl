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
