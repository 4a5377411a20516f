proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
