# Block top (dsmac) with its four hardened partitions
include = "signoff/dsmac.limits.toml"
design = "design.json"

# Build folder of the run; another one is given with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/dsmac/synth.v"
odb = "$build/dsmac/final.odb"
gds = "$build/dsmac/final.gds"

# Layout decks
# The main rules run flat, partly in tiles. The extra rules are left out at
# the top, as a release leaves them out above 10,000 cells: flat over the
# 11.1 mm2 die they had not finished when the first full run was stopped.
# Each partition runs them in full in its own sign-off.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/dsmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsmac_shift.sdc"]

# Port budgets beyond the specification's limits
# Scan ports in this mode carry only the shift paths that the flow times while scan_en is free.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]

# Partition, hardened once and placed four times
[[macro]]
name = "dsmac_group"
lef = "$build/dsmac_group/views/dsmac_group.lef"
gds = "$build/dsmac_group/views/dsmac_group.gds"
lib = { slow = "$build/dsmac_group/views/dsmac_group_slow.lib", fast = "$build/dsmac_group/views/dsmac_group_fast.lib", typical = "$build/dsmac_group/views/dsmac_group_typ.lib" }

# Kit SRAMs of the top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Kit SRAMs inside the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Resets
# The partitions' reset pins lead into their own reset_sync, inside the macro, which this check does not enter. The
# partition's own crossings check judges those synchronizers and passes.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_group*.core_rst_n"]
modes = ["func"]
reason = "core_rst_n enters each partition at its core_rst_n pin and is released there by the partition's own reset_sync, which the partition's crossings check judges"

[[crossing]]
scheme = "other"
from = ["grp*_rst_n"]
to = ["u_group*.grp_rst_n"]
modes = ["func"]
reason = "each grp reset enters its partition at the grp_rst_n pin and is released there by the partition's own reset_sync in the grp domain, which the partition's crossings check judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync in the core and ctl domains"

[[crossing]]
scheme = "static"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset is held released while the chains shift, and reset_sync passes it straight through"


# Partition scan inputs in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_group*.scan_in"]
modes = ["func"]
reason = "scan inputs, which the functional constraints take as no clock's data: scan_en is held at 0 in func, so no scan flop in the partition selects them ('make scan-func-proof' shows that no register's next state depends on them)"

# Partition read data
[[crossing]]
scheme = "static"
from = ["u_group*.cfg_read_data"]
to = ["u_config_bridge.read_data"]
reason = "bits 18, 19, 21, 23, 27, 28, 29 and 31 of a partition's read data have no register field and are tied low inside it, so they carry no clock; the other bits are timed on core through the partition's view"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so only the layout has chains"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[1]", "m_axis_tuser[2]", "m_axis_tuser[3]",
         "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "the interface fixes tuser[3:1] at 0 and every AXI4-Lite response at OKAY, including unmapped addresses"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]",
         "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]",
         "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are whole 32-bit words, and the interface ignores the protection bits and the byte strobes"
