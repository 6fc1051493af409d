define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

# Port budgets count from the clock arrivals on these wires, so the constraints are read again after them.
# That read sets the output loads anew, which the timer takes only with the parasitics read once more.
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
