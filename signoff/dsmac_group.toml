# Channel-group partition (dsmac_group), hardened once for all four groups
include = "signoff/dsmac_group.limits.toml"
design = "designs/dsmac_group.json"

# Build folder of the run; another one is given with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/dsmac_group/synth.v"
odb = "$build/dsmac_group/final.odb"
gds = "$build/dsmac_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsmac_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsmac_group_shift.sdc"]

# Port budgets, derived from the top's clock plan in the specification (Clocks, Partition port budgets)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [-0.3, 20.0]

[[timing.port]]
name = "demod*"
modes = ["func"]
input_ns = [8.2, 13.5]
against = "pin"

[[timing.port]]
name = "frm_ready"
modes = ["func"]
input_ns = [0.0, 5.333]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.333]
output_ns = [-0.3, 6.0]

[[timing.port]]
name = "frm_*"
modes = ["func"]
output_ns = [-0.3, 6.0]

# Scan ports in this mode carry only the shift paths that the flow times while scan_en is free.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Kit SRAMs, with the kit's views and models
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's SRAMs, which the partition's bench simulates around its instance
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Crossings between core and grp
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray", "*read_gray"]
reason = "Gray pointers of the channel buffer (u_buffer_writer write_gray, u_buffer_reader read_gray), four channels each way, every bit through its own sync_2ff"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "grp_rst_n"]
modes = ["func"]
reason = "asynchronous assertion; release through reset_sync in each domain, and through sync_2ff into the other domain for the channel buffer"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "grp_rst_n"]
modes = ["shift"]
reason = "resets are held released while the chains shift, and reset_sync passes them straight through"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, so only the layout has chains"

[[allow]]
what = "constant_output"
names = ["cfg_read_data[18]", "cfg_read_data[19]", "cfg_read_data[21]", "cfg_read_data[23]",
         "cfg_read_data[27]", "cfg_read_data[28]", "cfg_read_data[29]", "cfg_read_data[31]"]
reason = "no readable configuration word has these bits set: SAID entries end at bit 16, counters at bit 15, and GROUP_ID (0x47525030) is 0 there"
