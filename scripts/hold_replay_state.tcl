# HOLD PASS REPLAY: THE STATE BEFORE THE PASS
# Release 1.3's route stage hook up to its hold pass, as a variant of the
# route stage on release 1.3's global route: the same detailed routing and
# clock trim, then the database that the pass starts from. The trim writes
# the extraction that the pass times (5_2_route_trim.spef) into the
# variant's results. Run by make GRADE=lp hold-replay (run record sp02).
set lp_dir [file join $::env(REPLAY_FLOW_DIR) lp]
source [file join $lp_dir clock_trim.tcl]
write_db $::env(RESULTS_DIR)/5_2_route_before_hold.odb
utl::info FLW 906 "Replay: the state before the hold pass is written."
