# Scan enable back to the repair stage
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
