# Synthesis of reseq alone, in the steps of flow/scripts/synth.tcl
yosys -import

set top reseq
set contexts $::env(RESEQ_CONTEXTS)
set out $::env(RESEQ_OUT)
set stdcell_lib $::env(RESEQ_STDCELL_LIB)
set sram_lib $::env(RESEQ_SRAM_LIB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The SRAM enters as a black box from its own Liberty, as in the flow.
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib $sram_lib

read_slang --threads 1 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $top -G CONTEXTS=$contexts \
  --blackboxed-module RM_IHPSG13_1P_512x16_c2_bm_bist \
  {*}$::env(RESEQ_FILES)
setattr -unset init
hierarchy -check -top $top

# Coarse synthesis
# The unit is flattened, where the top keeps reseq's own submodules apart.
synth -run :fine
synth -flatten -run coarse:fine
synth -top $top -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Flops and latches
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
              sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
  lappend dont_use -dont_use $cell
}
techmap -map $platform/cells_latch.v
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt
setundef -zero

# Logic mapping
# The speed script and the constraints that ORFS writes for ABC, with the
# core clock period in ps.
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $stdcell_lib {*}$dont_use \
  -constr $out/abc.constr -D 8333
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports
tee -o $out/synth_stat.txt stat -liberty $stdcell_lib -liberty $sram_lib
check -assert -mapped

write_verilog -nohex -nodec $out/reseq.v
