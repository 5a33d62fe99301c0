# Block top (dsmac), the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 22000        # ceiling: twice the planned 11,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.5    # half of the 3% per rail, since the partitions' own drop adds to the top's

[timing]
max_delay_ns = 6.0   # no crossing or asynchronous input is bounded looser than the Gray pointers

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
name = "ctl"
modes = ["func"]
period_ns = 16.667   # core divided by two
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "grp*"
modes = ["func"]
period_ns = 17.98    # 55.6 MHz, eight times the symbol rate
uncertainty_ns = [0.05, 0.5]

# Scan ports and every other port that toggles in shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Demodulator inputs: 3.5 ns min and 8.0 ns max after the demodulator's clock,
# which arrives at the 5.1 ns insertion cap. Counted from the group clock pin.
[[timing.port]]
name = "demod*"
modes = ["func"]
input_ns = [8.6, 13.1]
against = "pin"

# Core and ctl ports count from the mean arrival at our port registers. Those
# registers are clocked no earlier than 4.3 ns at the slow corner, so a neighbour
# at the 5.1 ns cap is at most 0.8 ns later: inputs get 0.8 ns more delay and
# outputs must hold 0.8 ns longer.
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [-0.8, 4.2]

[[timing.port]]
name = "ctl_phase"
modes = ["func"]
output_ns = [-0.8, 4.2]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [-0.8, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# 64-bit words per core cycle on the AXI4-Stream output while released frames wait and tready is high.
[[goal]]
figure = "bench_stream_words_per_cycle"
min = 1.0

# Outline at RTL freeze: four partitions in a row with 30 um channels, about 3.5:1, die 6225.60 x 1784.16 um.
[[goal]]
figure = "die_area_um2"
max = 11140000

# Power on the bench's workload, the four partitions included (typical corner,
# sign-off's power). Release 1.0.1 drew 119.26 mW, of which the clock networks
# of the four partitions and of the top took 63.3 mW.
[[goal]]
figure = "power_mw"
max = 92.0
