# ==========================================================================
# handoff_spef.tcl : extraction of a level's final DEF for the hand-off
# ==========================================================================

# The layout flow's own extraction reads 1.7% (top) to 5.4% (partition)
# more net capacitance than OpenROAD's from the same rules, and the
# hand-off carries the parasitics that the delivered timing was signed
# off with. OpenROAD extracts the final DEF here at nominal capacitance.
set_thread_count $::env(HANDOFF_THREADS)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF_OUT)
