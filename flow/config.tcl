# Level settings from flow/config/LEVEL.mk into the array cfg
set cfg(LEVEL_DIR) $::env(LEVEL_DIR)
set handle [open $::env(LEVEL_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    set cfg($key) $value
  }
}
close $handle
