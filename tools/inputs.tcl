# Settings of the flow as ORFS resolves them, one "NAME: value" a line
proc read_settings {file} {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $channel
  return $settings
}

# Paths of a file list, relative to the project root
proc read_file_list {file} {
  set files {}
  set includes {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
      lappend includes {*}[split [string trimright $folder +] +]
    } else {
      lappend files $line
    }
  }
  close $channel
  return [list $files $includes]
}
