# Bad tile constraints for flow/lib/check_flow.tcl: no clock, so the tile's
# own registers go unclocked beside its spare ones. The check must fail.
set_load 0.02 [all_outputs]
