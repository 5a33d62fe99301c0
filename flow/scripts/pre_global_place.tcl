# Scan enable out of the virtual repair
# The timing-driven placer buffers nets virtually while it spreads cells. On
# the scan enable, with thousands of loads, that repair stopped the top in the
# resizer (RSZ-2008), so the net is left untouched until global placement
# ends and is buffered by the repair stage after it.
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
