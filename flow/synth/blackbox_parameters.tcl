# Port-only black boxes of the partitions. slang keeps the partitions'
# localparams as parameters of the black-box modules, Yosys then writes them on
# every instance, and OpenSTA can't read a netlist that passes parameters to a
# cell. Each black box is rebuilt from its ports alone.
# Black boxes are selected with '=', since Yosys leaves them out of a plain selection.
foreach module {nre_lane nre_estimator} {
  set ports {}
  set parameters {}
  foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
    if {[regexp {^\s*parameter (?:\S+ )*\\(\S+)} $line -> name] && $name ni $parameters} {
      lappend parameters $name
    }
  }
  foreach line [split [tee -q -s result.string dump =$module] "\n"] {
    if {[regexp {^\s*wire (?:width (\d+) )?(input|output|inout) \d+ \\(\S+)} $line -> width direction name]} {
      set range [expr {$width ne "" && $width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
      lappend ports "$direction $range$name"
    }
  }
  if {![llength $ports]} {
    error "no ports found for the black box $module"
  }
  set stub $::env(OBJECTS_DIR)/${module}_ports.v
  set file [open $stub w]
  puts $file "(* blackbox *)\nmodule $module (\n  [join $ports ",\n  "]\n);\nendmodule"
  close $file
  foreach name $parameters {
    setparam -unset $name t:$module
  }
  delete =$module
  read_verilog -overwrite $stub
}
