set stamp [lindex $argv 0]
set files {}
set words {}
set target files
foreach item [lrange $argv 1 end] {
  if {$item eq "--"} {
    set target words
    continue
  }
  lappend $target $item
}

set text ""
if {[llength $files]} {
  append text [exec sha256sum {*}$files]\n
}
append text "words [lindex [exec sha256sum << [join $words \n]] 0]\n"

# the stamp is rewritten only when a sum changed, so that make follows content, not dates
set old ""
if {[file exists $stamp]} {
  set channel [open $stamp r]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts -nonewline $channel $text
  close $channel
}
