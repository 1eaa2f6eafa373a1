# Writes the base layers of a database as one line a cell (name, master, place and
# orientation, macros, taps, fillers and spare cells included) and their SHA-256
# digest, and compares the digest with a committed one where BASE_DIGEST names it.
# A metal-only change must leave every line as it is.

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# CELLS
# Grouped by kind, so that a difference says where the base drifted.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match FILLER* [$master getName]]} {
    return filler
  } elseif {[string match TAPCELL* [$master getName]]} {
    return tap
  } elseif {[string match spare_* $name]} {
    return spare
  } elseif {[regexp {u_version[./]g_bit} $name]} {
    return version
  }
  return logic
}

set lines {}
foreach kind {macro logic spare version tap filler} {
  set count($kind) 0
  set kind_lines($kind) {}
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set line [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  set kind [cell_kind $inst]
  lappend kind_lines($kind) $line
  incr count($kind)
}

set output $::env(BASE_OUTPUT)
set file [open $output.txt w]
set total 0
foreach kind {macro logic spare version tap filler} {
  set kind_lines($kind) [lsort $kind_lines($kind)]
  puts $file [join $kind_lines($kind) \n]
  incr total $count($kind)
}
close $file
set digest [lindex [exec sha256sum $output.txt] 0]

set file [open $output.sha256 w]
puts $file "all $total $digest"
foreach kind {macro logic spare version tap filler} {
  set part [open $output.$kind.txt w]
  puts $part [join $kind_lines($kind) \n]
  close $part
  set kind_digest [lindex [exec sha256sum $output.$kind.txt] 0]
  file delete $output.$kind.txt
  puts $file "$kind $count($kind) $kind_digest"
}
close $file
puts [exec cat $output.sha256]

# COMPARISON
if {[info exists ::env(BASE_DIGEST)]} {
  set file [open $::env(BASE_DIGEST)]
  set committed [split [string trim [read $file]] \n]
  close $file
  set file [open $output.sha256]
  set written [split [string trim [read $file]] \n]
  close $file
  set differences 0
  foreach expected $committed {
    set kind [lindex $expected 0]
    set found [lsearch -inline -index 0 $written $kind]
    if {$found ne $expected} {
      puts "FAIL: base layers differ in $kind: released \"$expected\", this database \"$found\""
      incr differences
    }
  }
  if {[llength $committed] != 7} {
    puts "FAIL: $::env(BASE_DIGEST) holds [llength $committed] lines, 7 expected"
    incr differences
  }
  if {$differences} {
    error "base layers: $differences differences against $::env(BASE_DIGEST)"
  }
  puts "PASS: base layers equal to $::env(BASE_DIGEST)"
}
