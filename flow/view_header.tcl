# Generator line ahead of a written view, the same on every run, which the
# committed copies under views/ carry as well
proc add_generator_line {path line} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle $line
  puts -nonewline $handle $text
  close $handle
}
