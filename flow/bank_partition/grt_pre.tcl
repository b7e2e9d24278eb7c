source $::env(HOLD_REPAIR_TCL)

# repair keeps each cell's threshold voltage from global route on
# Here the repair gives its setup margin to several thousand cells, and by swaps to SLVT it took the partition from
# 25.8% to 32.7% SLVT cells, against the limit of 28%. Held to their Vt, cells are sized and buffered instead.
set_opt_config -keep_sizing_vt 1
