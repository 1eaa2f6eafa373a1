source flow/settings.tcl

load_stage $build_dir/3_scan.odb

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the placer sees the real nets; the placement
# stage buffers again from the cell positions. The placer runs without its timing-driven
# mode: on this netlist every timing iteration rebuffers the whole design (RSZ
# fullyRebuffer) and took over ten minutes. Timing is repaired after legalization.
remove_buffers
global_placement -density 0.60 -routability_driven

# SCAN CHAINS
source flow/scan_stitch.tcl

# A legal copy, so that sign-off can judge the macros and the supply pins here.
detailed_placement
check_placement

save_stage 3_global
