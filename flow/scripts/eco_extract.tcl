# Parasitics of the routed database for the ECO, as sign-off extracts them
# Extraction changes the wires that it annotates, and the detailed router then
# rejects them, so the ECO reads the parasitics from a session of their own.
#
# Sign-off extracts with the platform's nominal rules and the technology
# LEF's via resistances (20 ohm a cut on Via1 to Via4, 4 and 2.2 on the top
# vias), and then scales every capacitance by 1.12 at the slow corner
# (maximum RC) and 0.88 at the fast one (minimum RC). The flow's own RC
# setting gives the vias 2 ohm, and until the third pass the ECO read one
# nominal extraction for both corners, so that its slow-corner repairs fell
# short by its margins' worth (setup -0.155 ns and a 6% slew miss at sign-off
# after a 0.3 ns setup margin, second pass). This session writes
# ECO_SPEF_SLOW and ECO_SPEF_FAST.
read_db $::env(ECO_IN)

# Cut resistances of the technology LEF, in ohms, as the database holds them
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set text [read $lef]
close $lef
set cuts 0
set layer_name ""
set is_cut 0
set ohms ""
foreach line [split $text "\n"] {
  if { [regexp {^LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer_name $name
    set is_cut 0
    set ohms ""
  } elseif { $layer_name != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set is_cut 1
  } elseif { $layer_name != "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value] } {
    # The last RESISTANCE line that is not a comment
    set ohms $value
  } elseif { $layer_name != "" && [regexp "^END\\s+$layer_name\\s*\$" $line] } {
    set layer [$tech findLayer $layer_name]
    if { $is_cut && $ohms != "" && $layer != "NULL" } {
      $layer setResistance $ohms
      puts "eco_extract: $layer_name $ohms ohm a cut"
      incr cuts
    }
    set layer_name ""
  }
}
if { $cuts < 6 } {
  puts "ERROR: eco_extract: $cuts cut layers with a resistance in $::env(TECH_LEF), six or more expected"
  exit 1
}
puts "eco_extract: $cuts cut layers set to the technology LEF's resistance"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# Corner copies: the capacitance unit carries the corner's spread.
set spef [open $::env(ECO_SPEF)]
set text [read $spef]
close $spef
foreach {corner scale} {SLOW 1.12 FAST 0.88} {
  set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]
  if { $count != 1 } {
    puts "ERROR: eco_extract: no '*C_UNIT 1 PF' line in $::env(ECO_SPEF)"
    exit 1
  }
  set out [open $::env(ECO_SPEF_$corner) w]
  puts -nonewline $out $scaled
  close $out
}
puts "eco_extract: slow (C x 1.12) and fast (C x 0.88) copies written"
