source flow/kit.tcl
set files {}
foreach name $argv {
  lappend files {*}$kit($name)
}
puts [join $files " "]
