# Constraints that match nothing
# The flow keeps only a rewritten SDC after this step, in which a pattern that
# matched nothing has vanished, so the raw file is read once more in a
# session of its own and any warning stops the flow.
exec $::env(OPENROAD_EXE) -no_splash -exit $::env(FLOW_SCRIPTS)/check_sdc.tcl >@ stdout 2>@ stderr
