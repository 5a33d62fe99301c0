# Parasitics of the routed database for the ECO
# Extraction changes the wires that it annotates, and the detailed router then
# rejects them, so the ECO reads the parasitics from a session of their own.
read_db $::env(ECO_IN)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
