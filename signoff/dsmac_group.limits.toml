# Channel-group partition (dsmac_group), the specification's limits.
# One hardened block serves all four groups, so its clocks are named core and grp.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000        # ceiling: twice the planned 18,000 placed cells

[limits]
ir_drop_pct = 1.5    # half of the 3% per rail, since the top's drop adds to the partition's

[timing]
max_delay_ns = 6.0   # Gray pointer bit to its first synchronizer flop

# Scan shift runs every root from the 25 MHz scan clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "grp"
modes = ["func"]
period_ns = 17.98    # 55.6 MHz, eight times the symbol rate
uncertainty_ns = [0.05, 0.5]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core cycles per 16-byte block through the decryption engine, from the workload run.
[[goal]]
figure = "bench_decrypt_cycles_per_block"
max = 44

# Outline at RTL freeze: 1.2:1 with the core at 52% utilization gives a die of 1526.40 x 1273.86 um.
[[goal]]
figure = "die_area_um2"
max = 1950000

# Power on the bench's workload (typical corner, sign-off's power). Release 1.0.1 drew
# 25.15 mW, of which the clock tree and its delay pads took 13.07 mW: the clock
# network is sized well beyond its loads.
[[goal]]
figure = "power_mw"
max = 19.0
