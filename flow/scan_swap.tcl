source flow/settings.tcl

# scan_replace fails on ASAP7, so each flop is replaced by its scan twin here, under
# the same name. SDFHxN has the pins of DFFHQNxN plus SE and SI, and its QN inverts the
# scan input, so the chains invert at every stage. SI stays open until the chains are
# stitched after global placement.
read_libraries
read_db $build_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
    set inst_name [$inst getName]
    set nets [lmap term {CLK D QN} { [$inst findITerm $term] getNet }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $inst_name]
    foreach term {CLK D QN} net $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
    lappend other_flops "[$inst getName] $name"
  }
}
if {[llength $other_flops]} {
  error "flops without a scan twin: [lrange $other_flops 0 9]"
}
global_connect
puts "swapped $swapped flops for scan flops"

save_stage 3_scan
