# Rows around the macros
# The kit has no tap or endcap cells, so the rows are only cut. The cut leaves
# each macro's keep-out free of rows, which is what holds cells off it. Row
# pieces narrower than 20 um, such as those in the channels between the
# partitions, are dropped: no strap reaches their rails, and cells there would
# sit far from their logic.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT) -row_min_width 20
# cut_rows left two of the top's rows whole across the south SRAM row: any
# row that still overlaps a keep-out is cut here.
source $::env(FLOW_SCRIPTS)/macro_rows.tcl
cut_macro_rows $::env(MACRO_KEEPOUT) 20
