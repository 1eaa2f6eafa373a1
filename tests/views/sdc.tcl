set platform_dir /opt/orfs/flow/platforms/asap7
source flow/corners.tcl
set views $::env(VIEWS)

foreach file [corner_libraries slow] {
  read_liberty $file
}
read_verilog $views/avellino_fps.v
link_design avellino_fps
puts "SDC READ BEGIN"
read_sdc $::env(VIEW_SDC)
puts "SDC READ END"
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"
