#!/usr/bin/env bash
# Synthesis and timing of reseq alone for each number of DSID contexts
# usage: scripts/reseq_synth.sh OUT_DIR [CONTEXTS ...]
set -euo pipefail

out=${1:?usage: scripts/reseq_synth.sh OUT_DIR [CONTEXTS ...]}
shift
sizes=("$@")
if [ ${#sizes[@]} -eq 0 ]; then
  sizes=(8 16 24)
fi

fail() {
  echo "reseq_synth: error: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Inputs
# The standard cells come from the kit at the slow corner (1.08 V, 125 C).
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
export RESEQ_STDCELL_LIB=${RESEQ_STDCELL_LIB:-$stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
export RESEQ_SRAM_LIB=${RESEQ_SRAM_LIB:-$sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib}
export RESEQ_TECH_LEF=$stdcell/lef/sg13g2_tech.lef
export RESEQ_STDCELL_LEF=$stdcell/lef/sg13g2_stdcell.lef
export RESEQ_SRAM_LEF=$sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
export RESEQ_FILES="$root/rtl/top/reseq.sv $root/rtl/top/reseq_lookup.sv $root/rtl/top/reseq_timebase.sv
  $root/rtl/common/sram_1p_512x16.sv"
export FLOW_HOME
for file in $RESEQ_STDCELL_LIB $RESEQ_SRAM_LIB $RESEQ_TECH_LEF $RESEQ_STDCELL_LEF $RESEQ_SRAM_LEF $RESEQ_FILES \
    "$FLOW_HOME/scripts/abc_speed.script"; do
  [ -f "$file" ] || fail "missing input $file"
done
for contexts in "${sizes[@]}"; do
  [[ $contexts =~ ^[0-9]+$ ]] || fail "CONTEXTS value '$contexts' is not a number"
done

mkdir -p "$out"
csv=$out/reseq_synth.csv
table=$out/reseq_synth.txt
rm -f "$csv" "$table"

# Figures of one report
# Each must be found exactly once, or the run fails.
field() {
  local report=$1 pattern=$2 what=$3 found
  found=$(sed -nE "s/$pattern/\1/p" "$report")
  [ -n "$found" ] || fail "no $what in $report"
  [ "$(wc -l <<< "$found")" -eq 1 ] || fail "more than one $what in $report"
  echo "$found"
}
figure() {
  field "$1/figures.txt" "^$2 ([0-9]+)\$" "$2"
}
slack_of() {
  field "$1" '^ +(-?[0-9]+\.[0-9]+) +slack \((MET|VIOLATED)\)$' "slack"
}
arrival_of() {
  field "$1" '^ +([0-9]+\.[0-9]+) +data arrival time$' "data arrival time"
}
startpoint_of() {
  field "$1" '^Startpoint: ([^ ]+).*$' "startpoint"
}
endpoint_of() {
  field "$1" '^Endpoint: ([^ ]+).*$' "endpoint"
}

echo "CONTEXTS,cells,flops,worst slack (ns),worst slack without SRAM (ns),context loop (ns),context loop slack (ns),loop start,loop end,buffers added,seconds" > "$csv"
for contexts in "${sizes[@]}"; do
  run=$out/contexts_$contexts
  rm -rf "$run"
  mkdir -p "$run"
  export RESEQ_CONTEXTS=$contexts RESEQ_OUT=$run
  start=$(date +%s)

  echo "reseq_synth: CONTEXTS=$contexts, synthesis"
  yosys -q -l "$run/yosys.log" -c "$root/scripts/reseq_synth_yosys.tcl" > "$run/yosys.out" 2>&1 \
    || { tail -n 20 "$run/yosys.log" >&2; fail "yosys failed for CONTEXTS=$contexts, see $run/yosys.log"; }
  [ -s "$run/reseq.v" ] || fail "yosys wrote no netlist for CONTEXTS=$contexts"

  echo "reseq_synth: CONTEXTS=$contexts, buffering and timing"
  openroad -no_init -no_splash -threads 1 -exit "$root/scripts/reseq_synth_timing.tcl" > "$run/openroad.log" 2>&1 \
    || { tail -n 20 "$run/openroad.log" >&2; fail "openroad failed for CONTEXTS=$contexts, see $run/openroad.log"; }
  if grep -E '^\[ERROR' "$run/openroad.log" >&2; then
    fail "openroad reported an error for CONTEXTS=$contexts"
  fi
  seconds=$(( $(date +%s) - start ))

  cells=$(figure "$run" unbuffered_cells)
  synth_cells=$(figure "$run" synth_cells)
  synth_buffers=$(figure "$run" synth_buffers)
  [ "$cells" -eq $(( synth_cells - synth_buffers )) ] \
    || fail "cells after buffer removal ($cells) differ from the synthesized cells without buffers"
  flops=$(figure "$run" flops)
  added=$(figure "$run" repair_buffers)
  worst=$(field "$run/worst_slack.rpt" '^worst slack max (-?[0-9]+\.[0-9]+)$' "worst slack")
  [ "$worst" = "$(slack_of "$run/worst_path.rpt")" ] || fail "worst slack and worst path differ in $run"
  logic=$(slack_of "$run/register_path.rpt")
  loop=$(arrival_of "$run/context_loop.rpt")
  loop_slack=$(slack_of "$run/context_loop.rpt")
  loop_start=$(startpoint_of "$run/context_loop.rpt")
  loop_end=$(endpoint_of "$run/context_loop.rpt")
  [[ $loop_start == decide_entry_q* ]] || fail "context loop starts at $loop_start"
  [[ $loop_end == decide_entry_q* || $loop_end == table_q* ]] || fail "context loop ends at $loop_end"

  echo "$contexts,$cells,$flops,$worst,$logic,$loop,$loop_slack,$loop_start,$loop_end,$added,$seconds" >> "$csv"
done

# Text table
{
  echo "reseq alone, slow corner (1.08 V, 125 C), 8.333 ns with 0.25 ns setup uncertainty, no placement"
  echo "cells: synthesized netlist without sg13g2_buf_* buffers and without the SRAM; tie cells and clock gates counted"
  echo "context loop: data arrival at the end register, from a decide_entry_q flop to the D pin of a table_q or decide_entry_q flop"
  echo
  column -s, -t < "$csv"
} > "$table"
cat "$table"
