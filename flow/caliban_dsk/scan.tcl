# ============================================================================
# scan.tcl           caliban_dsk scan flop swap
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

load_stage floorplan

# Synchronizer first stages stay plain flops. The sync_cell wrapper names
# its first stage stage1, inside instances whose names end in sync.
set sync_first_stages {*sync.stage1*}

swap_scan_flops scan_en $sync_first_stages

save_stage scan
