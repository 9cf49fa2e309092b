# ============================================================================
# model_router_parasitics.tcl : deliberate test bug, slow model on router RC
# ============================================================================

source flow/setup.tcl

# Model
# The slow model is written from the router's own extraction, as the first
# hand-off was, in place of sign-off's. Its port nets are heavier, so the
# model check must refuse it.
set ::clock_tree_built 1
set func_sdc $build_dir/handoff_work/${block}_model.sdc
load_stage $::env(STAGE) slow
read_spef $build_dir/$::env(STAGE).spef
write_timing_model -library_name ${block}_SS -cell_name $block $::env(FAULT_MODEL)
