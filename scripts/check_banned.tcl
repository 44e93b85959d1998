proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database_file [setting BANNED_ODB build/eco/final/hcb.odb]
set list_file [setting BANNED_LIST build/kit/banned.txt]

proc fail {text} {
  puts [format "FAIL  %-10s %s" banned $text]
  exit 1
}

# BANNED LIST
if {![file exists $list_file]} { fail "$list_file is missing" }
set banned [dict create]
set stream [open $list_file]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {![regexp {^[A-Za-z0-9_]+$} $line]} { fail "$list_file:$number is not a cell name: $line" }
  dict set banned $line 0
}
close $stream
if {[dict size $banned] == 0} { fail "$list_file names no cell" }
puts "banned masters in $list_file: [dict size $banned]"

# DATABASE
if {![file exists $database_file]} { fail "$database_file is missing" }
if {[catch {read_db $database_file} message]} { fail "$database_file cannot be read: $message" }
set block [ord::get_db_block]
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} { dict incr banned $master }
}
if {$instances == 0} { fail "no instance in $database_file" }

# COUNTS
set total 0
set masters 0
foreach master [lsort [dict keys $banned]] {
  set count [dict get $banned $master]
  if {$count == 0} continue
  puts [format "  %-32s %7d" $master $count]
  incr total $count
  incr masters
}
if {$total > 0} {
  fail "$total banned cells of $masters masters among $instances instances of $database_file"
}
puts [format "PASS  %-10s %s" banned "no banned cell among $instances instances of $database_file"]
exit 0
